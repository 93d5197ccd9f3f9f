# ==============================================================================
# views_pin_missing.sed  One fig_data bit left out of the abstract
# ==============================================================================

# expect: fig_data[5] is missing

/^  PIN fig_data\[5\]$/,/^  END fig_data\[5\]$/d
