# ==============================================================================
# compact_pins_same_track.sed  scan_en drawn on the track of clk
# ==============================================================================

# expect: two M5 pins on the south edge come closer than a track

s/^scan_en M5 90384 0 90408 84$/scan_en M5 90288 0 90312 84/
