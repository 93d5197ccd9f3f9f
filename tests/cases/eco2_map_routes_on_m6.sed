# ==============================================================================
# eco2_map_routes_on_m6.sed  Every wire of the base moved up to M6
# ==============================================================================

# No net can then be tapped without changing a frozen layer
# expect: no base net routed below V5

s/^( +)(\+ ROUTED|NEW) M[1-5] /\1\2 M6 /
