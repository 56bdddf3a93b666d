# ----------------------------------------------------------------------------
# pdn.tcl  Power grid: rails, straps, SRAM grids, M8/M9 mesh
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

set block_dir $::env(BLOCK_DIR)
set stage_dir $block_dir/pdn
file mkdir $stage_dir

read_db $block_dir/floorplan/rdoq_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 5.4
# M7 at 10.8 um, so that every SRAM column of 16.7 um has a strap of each
# net across it; at 21.6 um the range tables dropped 3.0% on VSS
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 5.4

# Mesh
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules: V6 needs a cut
# pitch of 0.078 um and V8 one of 0.114 um
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAM grids
# ============================================================================

# Every SRAM has its supply pins as M4 bars across its width. M5 straps over
# the macro pick them up, and M6 straps at half the core grid's pitch carry
# them to the M7 straps; the core grid's M5 and M6 stop at the macro's own
# halo. The range tables, the smallest macros, set the pitch: with the core
# grid's M6 alone they had two straps of each net.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.120 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid sram -layer M6 -width 0.288 -pitch 5.4 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen

# ============================================================================
# Checks
# ============================================================================

# The kit's LEF gives M8 and M9 no resistance, which the grid analysis refuses
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Results
# ============================================================================

write_db  $stage_dir/rdoq_pdn.odb
write_def $stage_dir/rdoq_pdn.def
