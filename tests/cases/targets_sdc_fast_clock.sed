# ==============================================================================
# targets_sdc_fast_clock.sed  clk period cut below the accumulate loop
# ==============================================================================

# expect: accum_loop

s/^(create_clock -name clk +-period )1000 /\1500  /
