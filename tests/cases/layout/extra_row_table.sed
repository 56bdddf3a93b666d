# ----------------------------------------------------------------------------
# extra_row_table.sed  Table row for a port the design lacks
# ----------------------------------------------------------------------------
# expect check: the table's coef_spare is no port
# expect floorplan: coef_spare is no port of the design

/^north,131,/a north,132,coef_spare,M5,78.000,,0.024,0.084
