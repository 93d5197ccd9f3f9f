# ==============================================================================
# targets.tcl  Timing targets of the compact derivative
# ==============================================================================

# Margins in ps over release 1.2's targets, as {setup hold} where a pair is
# given. Setup is judged at SS and hold at FF, in both modes.

dict set targets block       {20 0}
dict set targets accum_loop  100
dict set targets clock_skew  45
dict set targets port_skew   45

dict set targets ports link_outputs {20 0}
dict set targets ports link_credit  {20 0}
dict set targets ports fig_inputs   {0 0}
dict set targets ports fig_ready    {0 0}
dict set targets ports reg_inputs   {0 0}
dict set targets ports reg_outputs  {0 0}
