# ==============================================================================
# compact_pins_west_window_narrow.sed  A west window too narrow for the fig_ pins
# ==============================================================================

# The table stays as it is. The 66 west pins need 4.8 um in their order and
# spacing, and a window of 2 um either side of the middle gives them 4 um.
# windows: --window west=2 --window east=20 --window north=25
# expect: cannot be pushed into the west window of 2.0 um
