# ==============================================================================
# eco2_routed_read5_cut.sed  STATUS[5]'s read net cut on M5
# ==============================================================================

# The M5 wire and both of its vias go, so the spare inverter's output no longer
# reaches the STATUS[5] flop
# expect: 1 pins left unconnected: eco2_read5 at u_regs.read_word_q\[5\]$_DFFE_PP_/D

/^    - eco2_read5 /,/;$/{
  /^      NEW M5 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$/d
  /^      NEW M4 \( [0-9]+ [0-9]+ \) VIA45$/d
}
