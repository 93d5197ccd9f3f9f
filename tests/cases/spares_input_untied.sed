# ==============================================================================
# spares_input_untied.sed  A NAND2 input moved off its tie net
# ==============================================================================

# expect: spare_c33_nand2/B is on spare_c33_chain, not spare_c33_lo

s/ \( spare_c33_nand2 B \)//
s/^( +- spare_c33_chain )/\1( spare_c33_nand2 B ) /
