# ----------------------------------------------------------------------------
# libraries.tcl  Kit views, slow corner and wire values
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
# Timing views, slow corner
# ============================================================================

# Scripts that only look at a DEF set physical_only and stop here
if {[info exists ::physical_only] && $::physical_only} {
    return
}

foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
}

# Same bans as synthesis, but scan flops are allowed: the scan stage swaps
# them in and repair sizes them
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_*}

# ============================================================================
# Wires
# ============================================================================

source $platform_dir/setRC.tcl
