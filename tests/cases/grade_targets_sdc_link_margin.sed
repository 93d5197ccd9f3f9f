# ==============================================================================
# grade_targets_sdc_link_margin.sed  Link outputs 40 ps later than the budget
# ==============================================================================

# The grade's link outputs keep about 50 ps of setup slack at SS, so 40 ps
# more output delay leaves them above release 1.2's margin of 0 ps and below
# the grade's 20 ps. A layout that moves that slack by more than 10 ps needs
# another delay here.

# expect: link_outputs

s/^(set_output_delay .* -max )650( +\$link_outputs)$/\1690\2/
