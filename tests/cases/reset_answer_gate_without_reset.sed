# ==============================================================================
# reset_answer_gate_without_reset.sed  Read-data gate on reg_clk loses reg_rst
# ==============================================================================

# expect: u_regs.u_answer_gate.u_icg.u_gate gives an unknown clock

s/assign answer_enable = reg_rst \| finish;/assign answer_enable = finish;/
