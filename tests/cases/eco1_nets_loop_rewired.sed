# ==============================================================================
# eco1_nets_loop_rewired.sed  An accumulator register's input is rewired
# ==============================================================================

# expect: of a protected cone changed its pins

/u_accum\.acc_q\[0\]\$_DFF_P_ /,/;/s/\.D\(([^)]*)\)/.D(\1_cut)/
