# ==============================================================================
# frame_pairs_lef_outline_wider.sed  The derivative's abstract is one macro
#                                    grid step wider than release 1.5's
# ==============================================================================

# expect: outline

s/^  SIZE 182\.736 BY/  SIZE 183.168 BY/
