# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the final layout, one corner a session
# ----------------------------------------------------------------------------

# VIEW_CORNER names the corner whose Liberty is written; with several
# corners loaded, every view would take the slow corner's clock-to-output.
# VIEW_SDC is the functional constraints without set_driving_cell, which
# the timing model would otherwise count into every arc.
set timing_corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] libraries.tcl]

set block_dir $::env(BLOCK_DIR)
set view_dir  $block_dir/handoff
file mkdir $view_dir

read_db $block_dir/final/rdoq_final.odb
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $block_dir/final/rdoq_final.spef

set corner $::env(VIEW_CORNER)
write_timing_model -library_name rdoq_$corner -cell_name rdoq $view_dir/rdoq_$corner.lib

# The abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/rdoq.lef
}
