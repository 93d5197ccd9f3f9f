# ==============================================================================
# targets_sdc_link_delays_lost.sed  Link outputs without output delays
# ==============================================================================

# expect: link_outputs           no setup path

/^set_output_delay .*\$link_outputs$/d
