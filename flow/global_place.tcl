# ==============================================================================
# global_place.tcl  Timing-driven global placement
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl

open_stage $::env(FLOW_RESULTS)/3_scan.odb

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------

# Cells are not on rows yet, so the grid is checked without them
global_connect
check_macros
check_supplies -floorplanning

save_stage 4_global
write_verilog -remove_cells [list $tap_master] $::env(FLOW_RESULTS)/4_global.v

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/4_global_paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
