# ==============================================================================
# spares_cluster_moved.sed  One cluster moved to the core's corner
# ==============================================================================

# expect: from a cluster cell, at most 20 um

/^ +- spare_c14_/ s/\( [0-9]+ [0-9]+ \)/( 2160 2160 )/
