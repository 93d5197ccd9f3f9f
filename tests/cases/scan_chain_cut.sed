# ==============================================================================
# scan_chain_cut.sed  One scan flop takes a constant instead of its chain
# ==============================================================================

# expect: compared shifts wrong

0,/\.SI\([^)]+\)/ s/\.SI\([^)]+\)/.SI(1'b0)/
