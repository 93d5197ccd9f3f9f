# ==============================================================================
# hold_netlist_cut.sed  The netlist loses its hold cells' outputs
# ==============================================================================

# expect: feeds no pin and no port

/^ *BUFx[0-9]*_ASAP7_75t_[LS]L? hold[0-9]+ /{n;s/\.Y\([^)]*\)/.Y(cut_net)/}
