# ==============================================================================
# power_stream_empty.sed  Streaming window closes where it opens
# ==============================================================================

# expect: stream: configured end 32036.500 ns is before the point's end
# expect points: streaming: the window 32036.5 to 32036.5 ns holds no time

/^\[power\]$/,/^\[/s/^(to_ns *= *)[0-9.]+/\132036.5/
