# ----------------------------------------------------------------------------
# banned_cell.sed  Cells that the kit update bans
# ----------------------------------------------------------------------------
# The floorplan of rdoq, on the installed kit, holds cells that the update
# bans, so it fails as it stands; the edit also swaps BUFx3 for BUFx2.
# checks: banned
# expect check: instances of banned cells

s/ BUFx3_ASAP7_75t_L / BUFx2_ASAP7_75t_L /
