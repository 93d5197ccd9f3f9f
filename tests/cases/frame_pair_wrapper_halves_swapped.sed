# ==============================================================================
# frame_pair_wrapper_halves_swapped.sed  The two halves' read data swapped
# ==============================================================================

# expect: halves swapped

/u_macro_lo/,/\);/s/rdata\[63:0\]/rdata[127:64]/
/u_macro_hi/,/\);/s/rdata\[127:64\]/rdata[63:0]/
