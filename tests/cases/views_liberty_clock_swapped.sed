# ==============================================================================
# views_liberty_clock_swapped.sed  reg_ack launched by clk in the timing view
# ==============================================================================

# expect: reg_outputs

/^    pin\("reg_ack"\) \{$/,/^    pin\(/ s/related_pin : "reg_clk"/related_pin : "clk"/
