# ==============================================================================
# frame_pair_wrapper_enable_held.sed  The low half's chip enable held high
# ==============================================================================

# expect: ce low: bits 63:0 differ

/u_macro_lo/,/\);/s/(\.ce_in +)\(ce\)/\1(1'b1)/
