# ==============================================================================
# compact_pins_layer_m3.sed  link_credit on M3, which carries no pins
# ==============================================================================

# expect: link_credit is on M3, which is no pin layer

s/^link_credit M4 /link_credit M3 /
