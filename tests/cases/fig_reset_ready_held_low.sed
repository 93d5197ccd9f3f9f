# ==============================================================================
# fig_reset_ready_held_low.sed  fig_ready never rises
# ==============================================================================

# expect: not a single record accepted in the run

s/^(  assign fig_ready = )ready_q;/\11'b0;/
