# ----------------------------------------------------------------------------
# place.tcl  Timing-driven placement, repair and legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

set block_dir $::env(BLOCK_DIR)
set stage_dir $block_dir/place
file mkdir $stage_dir

read_db $block_dir/scan/rdoq_scan.odb
read_sdc $::env(FUNC_SDC)
level_repair_settings

# Room for the kit update at every legalization
source [file join [file dirname [info script]] padding.tcl]

# ============================================================================
# Global placement
# ============================================================================

# Cells keep the threshold voltage that synthesis gave them until the last
# repairs below. Repair with free voltages met timing with 36% of the cells
# SLVT, over the limit of 25%.
set_opt_config -keep_sizing_vt 1

# The logic fills about a third of the free rows. The level sets the
# density (PLACE_DENSITY): 0.6 keeps each unit compact between its macros
# without crowding the exchange wiring at six survivors.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Ports under case analysis get no buffer from buffer_ports; scan_en gets its
# tree from repair_design below
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en   -buffer_name scan_en_buffer   -net_name scan_en_buffered

# Every port that switches keeps a buffer of its own, next to it. Repairs
# took out or turned into inverters up to nine scan_in buffers, so the port
# buffers and their port nets are fixed; the nets behind them are repaired.
set port_cells {}
set port_nets  {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend port_cells [get_cells [$inst getName]]
            lappend port_nets  [get_nets [$net getName]]
        }
    }
}
set_dont_touch $port_cells
set_dont_touch $port_nets

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement

# scan_en and scan_mode are constant here but still need a buffer tree
repair_design -case_ports

# Slow corner, with the 5% derate of the constraints: first by size, buffers
# and logic alone, then by threshold voltage on the paths that still miss.
# The survivor loop lost 75 ps from these estimates to global routes (+38 ps
# here, -37 ps there), so the repairs keep a margin of 60 ps; that held +13 ps
# at global route with 20% of the cells SLVT.
set setup_margin 60

repair_timing -setup -skip_vt_swap -setup_margin $setup_margin
set_opt_config -keep_sizing_vt 0
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
check_placement -verbose

# Legalization moves cells by up to 20 um and takes back up to 10 ps; a
# threshold voltage swap keeps each cell's footprint and place
estimate_parasitics -placement
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin

# ============================================================================
# Reports
# ============================================================================

report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $stage_dir/place_paths.txt
report_checks -path_delay max -format end -group_path_count 200                        > $stage_dir/place_ends.txt
report_worst_slack -max                                                                 > $stage_dir/place_slack.txt
report_wns                                                                             >> $stage_dir/place_slack.txt
report_tns                                                                             >> $stage_dir/place_slack.txt
report_design_area                                                                     >> $stage_dir/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators                     > $stage_dir/place_electrical.txt

# ============================================================================
# Results
# ============================================================================

write_db  $stage_dir/rdoq_place.odb
write_def $stage_dir/rdoq_place.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $stage_dir/rdoq_place.v
