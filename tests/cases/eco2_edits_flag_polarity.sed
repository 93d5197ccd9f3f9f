# ==============================================================================
# eco2_edits_flag_polarity.sed  The credit flag's spare taken as holding its value
# ==============================================================================

# expect: u_regs.credit_stall_q$_SDFF_PP0_/D differs from the new netlist

s/^(reuse +\S+ u_regs\.credit_stall_q\S*) inverted$/\1 same/
