# ==============================================================================
# gates_split_enable_held.sed  The splitter's gate takes pix_valid as always high
# ==============================================================================

# expect: u_split.u_clock_gate.u_icg pulses in an idle window

s/^( +\| )pix_valid$/\11'b1/
