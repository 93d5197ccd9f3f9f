# ==============================================================================
# compact_lef_direction_changed.sed  link_valid turned into an input
# ==============================================================================

# expect: pin link_valid has direction INPUT, not OUTPUT

/^  PIN link_valid$/,/^  END link_valid$/ s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/
