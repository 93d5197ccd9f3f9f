# ==============================================================================
# eco2_edits_read_polarity.sed  STATUS[5] loads its read term's complement
# ==============================================================================

# expect: u_regs.read_word_q[5]$_DFFE_PP_/D differs from the new netlist

s/^(connect +u_regs\.read_word_q\[5\]\S* D) eco2_read5$/\1 eco2_read5_n/
