# ==============================================================================
# grade_targets_sdc_credit_margin.sed  link_credit 30 ps later than its budget
# ==============================================================================

# The grade's link_credit keeps 35 to 45 ps of setup slack at SS, on wires
# estimated from placement or extracted, so 30 ps more input delay leaves it
# above release 1.2's margin of 0 ps and below the grade's 20 ps. A layout
# that moves that slack by more than 5 ps needs another delay here.

# expect: link_credit

s/^(set_input_delay .* -max )650( +\[get_ports link_credit\])$/\1680\2/
