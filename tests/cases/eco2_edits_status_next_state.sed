# ==============================================================================
# eco2_edits_status_next_state.sed  STATUS[5] reads the flag's inverted next state
# ==============================================================================

# The fault shows only in the cycles that load STATUS, which uniform random
# patterns never reach
# expect: u_regs.read_word_q[5]$_DFFE_PP_/D differs from the new netlist with buses at small values

0,/^(connect +spare_c[0-9]+_aoi21 A2) spare_c[0-9]+_chain$/s//\1 eco2_credit_next_n/
