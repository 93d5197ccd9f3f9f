# ==============================================================================
# compact_lef_neighbours_swapped.sed  Two neighbouring west pins trade places
# ==============================================================================

# expect: order along the west edge differs

# fig_data[33] and fig_data[25] are adjacent M4 pins of the west edge, so
# trading their names swaps them in the order and changes nothing else
/^  (PIN|END) fig_data\[33\]$/ {
  s/\[33\]/[25]/
  b
}
/^  (PIN|END) fig_data\[25\]$/ s/\[25\]/[33]/
