# ==============================================================================
# power_stream_start_late.sed  Streaming window opens four cycles late
# ==============================================================================

# expect: stream: configured start 32040.500 ns is after the point's start

/^\[power\]$/,/^\[/s/^(from_ns *= *)[0-9.]+/\132040.5/
