# ----------------------------------------------------------------------------
# libraries.tcl  Kit views, timing corners and wire values
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set macro_names  {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256}

set_thread_count 8

# ============================================================================
# Physical views
# ============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
}

# ============================================================================
# Timing views
# ============================================================================

# Scripts that only look at a DEF set physical_only and stop here
if {[info exists ::physical_only] && $::physical_only} {
    return
}

# The slow corner alone until the clock tree. From the tree on, a stage sets
# timing_corners to {slow fast} before sourcing this file, for hold at FF.
# The SRAMs have one view, read in both corners.
if {![info exists ::timing_corners]} {
    set ::timing_corners slow
}
set process_of [dict create slow SS fast FF]

proc read_corner_liberty {corner file} {
    if {[llength $::timing_corners] > 1} {
        read_liberty -corner $corner $file
    } else {
        read_liberty $file
    }
}

if {[llength $::timing_corners] > 1} {
    define_corners {*}$::timing_corners
}
# Releases of each family as the platform names them; the kit also holds a
# later RVT FF release of SIMPLE, which is not used
set release_of [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120]

foreach corner $::timing_corners {
    set process [dict get $process_of $corner]
    foreach vt {LVT RVT SLVT} {
        dict for {family release} $release_of {
            read_corner_liberty $corner $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release.lib.gz
        }
        read_corner_liberty $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $macro_names {
        read_corner_liberty $corner $lib_dir/$macro.lib
    }
}

# Same bans as synthesis, but scan flops are allowed: the scan stage swaps
# them in and repair sizes them
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_*}

# SLVT gates of three or more inputs, as in synthesis; the late kit update
# bans them
set handle [open $::env(SLVT_WIDE_CELLS)]
set_dont_use [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*(#|$)}]
close $handle

# A level on the updated kit also keeps out every cell that the update bans
if {$::env(LEVEL_KIT) eq "updated"} {
    set handle [open $::env(BANNED_CELLS)]
    set banned_cells {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lappend banned_cells [lindex $line 0]
    }
    close $handle
    if {![llength $banned_cells]} {
        error "no banned cells in $::env(BANNED_CELLS)"
    }
    set_dont_use $banned_cells
}

# Repair settings that a level asks for, kept by the tool layer; called by
# the placement stage once it has its design
proc level_repair_settings {} {
    if {[info exists ::env(REPAIR_SETTINGS)] && $::env(REPAIR_SETTINGS) ne ""} {
        uplevel #0 [list source $::env(REPAIR_SETTINGS)]
    }
}

# ============================================================================
# Wires
# ============================================================================

# The update raises the capacitance of M2 to M7, in the layer values and in
# the extraction rules alike
switch -- $::env(LEVEL_KIT) {
    installed {
        source $platform_dir/setRC.tcl
        set ::extraction_rules $platform_dir/rcx_patterns.rules
    }
    updated {
        source $::env(KIT_UPDATE_DIR)/setRC_update.tcl
        set ::extraction_rules $::env(KIT_UPDATE_DIR)/rcx_patterns_update.rules
    }
    default {
        error "unknown kit '$::env(LEVEL_KIT)'"
    }
}

# A level may scale the layers' capacitance for global-route estimates to
# what the sign-off extraction reads (WIRE_CAP_SCALE): on the routed layout
# of rdoq_s8 in release 1.1.2 the kit's values read 8.3% more capacitance
# than the sign-off extraction. Placement estimates keep the average wire.
if {[info exists ::env(WIRE_CAP_SCALE)] && $::env(WIRE_CAP_SCALE) ne ""} {
    set rc_file [expr {$::env(LEVEL_KIT) eq "updated" ? "$::env(KIT_UPDATE_DIR)/setRC_update.tcl" : "$platform_dir/setRC.tcl"}]
    set handle [open $rc_file]
    set scaled 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[2-9])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $::env(WIRE_CAP_SCALE)}]
            incr scaled
        }
    }
    close $handle
    if {!$scaled} {
        error "no layer values to scale in $rc_file"
    }
}
