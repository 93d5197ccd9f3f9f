# ==============================================================================
# targets_sdc_loop_group_outputs.sed  accum_loop group ends at register outputs
# ==============================================================================

# expect: accum_loop             the group holds no path

s/^(group_path -name accum_loop -to \[get_pins \{u_accum\.acc_q\*\/)D\}/\1QN}/
