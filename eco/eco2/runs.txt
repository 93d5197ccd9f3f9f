# ==============================================================================
# runs.txt  Grade bench runs that carry the stall-flag tests
# ==============================================================================

+test=credits +seed=1       => +then=credit_stall +then_seed=1
+test=credit_margin +seed=1 => +then=credit_stall +then_seed=2 +reg_period_ns=7.3
+test=registers +seed=1     => +then=fig_stall +then_seed=1 +reg_period_ns=12.7
+test=tile_gain +seed=1     => +then=fig_stall +then_seed=2 +reg_period_ns=8.9
+test=core_reset +seed=1    => +then=stall_reset +then_seed=1 +reg_period_ns=11.3
+test=reg_reset +seed=1     => +then=stall_reset +then_seed=2 +reg_period_ns=9.7
