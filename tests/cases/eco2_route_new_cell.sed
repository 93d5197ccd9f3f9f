# ==============================================================================
# eco2_route_new_cell.sed  An inverter added to the edits
# ==============================================================================

# A new cell would change the base's cells, and the routing stage must refuse it
# expect: cell is not a metal-only edit

$a cell       eco2_extra_inverter INVx1_ASAP7_75t_L
