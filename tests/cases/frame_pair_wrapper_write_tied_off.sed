# ==============================================================================
# frame_pair_wrapper_write_tied_off.sed  The high half's write enable tied to 0
# ==============================================================================

# expect: every address: bits 127:64 unknown

/u_macro_hi/,/\);/s/(\.we_in +)\(we\)/\1(1'b0)/
