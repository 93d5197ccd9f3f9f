# ==============================================================================
# spares_flop_unchained.sed  A spare flop's scan input cut from its chain
# ==============================================================================

# expect: spare_c05_sdfh is on no chain

s/ \( spare_c05_sdfh SI \)//
