# ----------------------------------------------------------------------------
# missing_row_table.sed  Port lvl_valid left out of the table
# ----------------------------------------------------------------------------
# expect check: lvl_valid has no row in the table
# expect floorplan: no row for 1 ports, such as lvl_valid

/^south,[0-9]*,lvl_valid,/d
