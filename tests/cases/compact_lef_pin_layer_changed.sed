# ==============================================================================
# compact_lef_pin_layer_changed.sed  fig_data[0] moved from M4 to M6
# ==============================================================================

# expect: pin fig_data[0] is on M6, not M4

/^  PIN fig_data\[0\]$/,/^  END fig_data\[0\]$/ s/LAYER M4 ;/LAYER M6 ;/
