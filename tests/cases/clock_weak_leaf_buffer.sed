# ==============================================================================
# clock_weak_leaf_buffer.sed  One clk leaf buffer becomes a delay cell
# ==============================================================================

# expect: clk skew

0,/^( *- clkbuf_leaf_[0-9]+_clk )BUFx[0-9]+f?_ASAP7_75t_L/ s//\1HB4xp67_ASAP7_75t_L/
