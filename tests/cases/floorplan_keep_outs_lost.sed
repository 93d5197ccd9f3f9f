# ==============================================================================
# floorplan_keep_outs_lost.sed  The macro keep-outs dropped from the layout
# ==============================================================================

/^BLOCKAGES/,/^END BLOCKAGES/d
