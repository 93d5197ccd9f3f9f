# ==============================================================================
# hold_repair_doubled.sed  Every buffer of the timing repair counts as a hold cell
# ==============================================================================

# expect: hold-repair cells, more than

s/^( *BUFx[0-9a-z]*_ASAP7_75t_[LS]L? )(rebuffer|split|wire)/\1hold\2/
