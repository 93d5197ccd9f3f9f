# ==============================================================================
# fig_reset_ready_on_core_reset.sed  fig_ready cleared by the core reset
# ==============================================================================

# expect: accepted at E + 3 while the figure input is in reset

s/^(    \.port_rst +)\(port_rst\)/\1(rst)/
