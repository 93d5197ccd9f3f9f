# ==============================================================================
# views.tcl  Timing views, abstract, netlist and constraints for hand-off
# ==============================================================================

source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
set views    $::env(FLOW_VIEWS)
set database $::env(FLOW_RESULTS)/9_eco.odb

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# Written out by the timer, so that every port delay names its reference pin
# and the file sources nothing of the flow. The slow parasitics go in first,
# so that the reference register is chosen on extracted wires.
if {[info exists ::env(FLOW_MODE)]} {
  read_libraries SS
  read_db $database
  read_spef $views/pdr_slice_slow.spef
  constrain
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/pdr_slice_$::env(FLOW_MODE).sdc
  return
}

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

set corner  $::env(FLOW_CORNER)
set process [dict get {slow SS fast FF} $corner]

read_libraries $process
read_db $database
constrain
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $extraction_rules
write_spef $views/pdr_slice_$corner.spef
read_spef $views/pdr_slice_$corner.spef

write_timing_model -library_name pdr_slice_$corner $views/pdr_slice_$corner.lib
report_checks -path_delay min_max -group_path_count 3 -digits 1 > $::env(FLOW_REPORTS)/views_$corner.txt

if {$corner eq "slow"} {
  write_abstract_lef $views/pdr_slice.lef
  write_verilog -remove_cells [concat $tap_master $filler_cells] $views/pdr_slice.v
}
