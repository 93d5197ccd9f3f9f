# ==============================================================================
# views_pin_wrong_layer.sed  clk pin drawn on M4 on the south edge
# ==============================================================================

# expect: clk is on M4, not M5 or M7

/^  PIN clk$/,/^  END clk$/ s/LAYER M[57] ;/LAYER M4 ;/
