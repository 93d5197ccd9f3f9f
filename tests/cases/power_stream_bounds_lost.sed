# ==============================================================================
# power_stream_bounds_lost.sed  Sign-off window without its end
# ==============================================================================

# expect: gives no [power] from_ns and to_ns

/^\[power\]$/,/^\[/{/^to_ns *=/d}
