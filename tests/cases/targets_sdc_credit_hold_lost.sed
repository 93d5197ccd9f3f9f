# ==============================================================================
# targets_sdc_credit_hold_lost.sed  link_credit without its minimum input delay
# ==============================================================================

# corner: FF
# expect: link_credit            no hold path

/^set_input_delay .* -min .*link_credit/d
