# ==============================================================================
# eco1_lef_pin_moved.sed  The clock pin of the ECO's abstract moves by 12 nm
# ==============================================================================

# expect: pin clk has other shapes or direction

/^  PIN clk$/,/^  END clk$/s/RECT +90\.288 /RECT  90.300 /
