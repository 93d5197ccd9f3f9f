# ==============================================================================
# frame_pair_wrapper_address_bit_lost.sed  The high half's address loses bit 0
# ==============================================================================

# expect: every address: bits 127:64 differ

/u_macro_hi/,/\);/s/(\.addr_in +)\(addr\)/\1({addr[7:1], 1'b0})/
