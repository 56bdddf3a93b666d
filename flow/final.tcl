# ----------------------------------------------------------------------------
# final.tcl  Final database, extraction and timing at both corners
# ----------------------------------------------------------------------------

set timing_corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reports.tcl]

set block_dir $::env(BLOCK_DIR)
set stage_dir $block_dir/final
file mkdir $stage_dir

set source [expr {[info exists ::env(FINAL_SOURCE)] && $::env(FINAL_SOURCE) ne "" ? $::env(FINAL_SOURCE) : "route"}]
read_db $block_dir/$source/rdoq_$source.odb
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# ============================================================================
# Results
# ============================================================================

# Written ahead of the extraction, which drops the router's patches. The
# netlist leaves out taps and fill, which have no function.
set physical_cells {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical_cells $master
    }
}

write_db      $stage_dir/rdoq_final.odb
write_def     $stage_dir/rdoq_final.def
write_verilog -remove_cells $physical_cells $stage_dir/rdoq_final.v
write_sdc     -map_hpins $stage_dir/rdoq_final.sdc

# ============================================================================
# Extraction
# ============================================================================

# The kit has one set of extraction rules, so both corners read one file.
# A level that recovers leakage takes the sign-off extraction of the routes,
# which the swaps of threshold voltage leave as they are.
if {[info exists ::env(FINAL_SPEF)] && $::env(FINAL_SPEF) ne ""} {
    file copy -force $::env(FINAL_SPEF) $stage_dir/rdoq_final.spef
} else {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $stage_dir/rdoq_final.spef
}
foreach corner $timing_corners {
    read_spef -corner $corner $stage_dir/rdoq_final.spef
}

# ============================================================================
# Reports
# ============================================================================

stage_reports $stage_dir final
report_checks -path_delay max -corner slow -format end -group_path_count 200 > $stage_dir/final_ends_slow.txt
report_checks -path_delay min -corner fast -format end -group_path_count 200 > $stage_dir/final_ends_fast.txt
