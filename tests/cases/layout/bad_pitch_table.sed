# ----------------------------------------------------------------------------
# bad_pitch_table.sed  Pitch column out of step with the offsets
# ----------------------------------------------------------------------------
# expect doc: coef_data\[100\] has pitch 0\.192, the next pin on M5 is 0\.096

s/^north,1,coef_data\[100\],M5,48\.300,0\.096,/north,1,coef_data[100],M5,48.300,0.192,/
