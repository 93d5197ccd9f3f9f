# ==============================================================================
# reset_gate_enable_without_reset.sed  Reorder read gate enable loses its reset
# ==============================================================================

# expect: u_read_clock_gate

s/^(  assign read_enable = )rst$/\11'b0/
