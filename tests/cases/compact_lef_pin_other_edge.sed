# ==============================================================================
# compact_lef_pin_other_edge.sed  link_credit moved to the west edge
# ==============================================================================

# expect: pin link_credit is on the west edge, not the east

/^  PIN link_credit$/,/^  END link_credit$/ s/RECT +[0-9.]+ ([0-9.]+) [0-9.]+ ([0-9.]+) ;/RECT  0 \1 0.084 \2 ;/
