# ==============================================================================
# views_obstruction_lost.sed  Block leaves M8 open to the chip's wires
# ==============================================================================

# expect: M8 is not obstructed

/^    LAYER M8 ;$/,/^    LAYER |^  END$/ { /^    LAYER M8 ;$/d; /^ +RECT /d; }
