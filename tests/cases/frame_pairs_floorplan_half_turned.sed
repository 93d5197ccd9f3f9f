# ==============================================================================
# frame_pairs_floorplan_half_turned.sed  A frame half faces east
# ==============================================================================

# The high half of pass frame 1 is mirrored, so that its pins face the link
# strip instead of the transposer

/^    - [^ ]+u_macro_hi fakeram_256x64 \+ FIXED \( 157/ s/\) N ;$/) FN ;/
