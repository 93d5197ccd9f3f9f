# ==============================================================================
# views_liberty_pin_renamed.sed  link_credit named otherwise in the timing view
# ==============================================================================

# expect: link_credit

s/pin\("link_credit"\)/pin("link_credit_in")/
