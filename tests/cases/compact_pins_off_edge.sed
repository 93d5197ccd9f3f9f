# ==============================================================================
# compact_pins_off_edge.sed  fig_data[0] drawn on the core edge, off the die's
# ==============================================================================

# expect: fig_data[0] touches no edge of the 196560 x 142560 outline

s/^fig_data\[0\] M4 0 70032 84 70056$/fig_data[0] M4 2160 70032 2244 70056/
