# ==============================================================================
# eco2_base_tie_nets_on_m6.sed  The spares' tie nets routed on M6
# ==============================================================================

# Only wires move up, since a via must stay on its own layers. The routing
# stage must refuse to route again a net with shapes on V5 or above.
# expect: changed nets with base routes on V5 or above

/^    - spare_c[0-9]+_lo /,/;$/s/^( +)(\+ ROUTED|NEW) M[23] (\( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \))( ;)?$/\1\2 M6 \3\4/
