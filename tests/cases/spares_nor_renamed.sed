# ==============================================================================
# spares_nor_renamed.sed  A NOR2 renamed out of the spare prefix
# ==============================================================================

# expect: spare_c47 lacks nor2

s/spare_c47_nor2/extra_c47_nor2/g
