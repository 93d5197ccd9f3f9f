# ==============================================================================
# views_lef_cut_short.sed  Abstract file ends inside the obstructions
# ==============================================================================

# expect: the file ends inside obs

/^    LAYER M5 ;$/,$d
