# ==============================================================================
# frame_pairs_lef_pin_moved.sed  The clock pin of the derivative's abstract
#                                moves by 12 nm
# ==============================================================================

# expect: pin clk has other shapes or direction

/^  PIN clk$/,/^  END clk$/s/RECT +83\.952 /RECT  83.964 /
