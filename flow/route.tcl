# ==============================================================================
# route.tcl  Global and detailed routing, fill and extraction
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/summary.tcl

set ::clock_tree_built 1
open_corners $::env(FLOW_RESULTS)/7_cts.odb

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
foreach layer $horizontal_layers {
  set_global_routing_layer_adjustment $layer $routing_adjustment_horizontal
}
set_global_routing_layer_adjustment $over_macro_layer $routing_adjustment_over_macro
set_dont_use $dont_use_cells

set reports $::env(FLOW_REPORTS)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Detailed routing starts only from global routes within the reserve, but for
# at most a few edges. West of the first dose-plane macro and over it, where
# the lanes' wires cross it, the router ends with one or two edges a track over
# the reserve with their tracks still free, and stops there. The router lists
# each such edge in its congestion report, and detailed routing must then
# leave no marker.
proc check_overflow {report} {
  global reserve_overflow_edges
  set overflow 0
  if {[file exists $report]} {
    set file [open $report]
    set overflow [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  if {$overflow > $reserve_overflow_edges} {
    error "route: $overflow gcell edges overflow, more than $reserve_overflow_edges, listed in [file tail $report]"
  }
  puts "route: $overflow gcell edges over the reserve, at most $reserve_overflow_edges"
}

set congestion $reports/8_congestion.rpt
file delete -force $congestion
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose
check_overflow $congestion

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

# Hold was repaired after the tree, so only the ends that the routes push under
# the margin get cells here. Padding every end near it took 865 cells. The
# repairs go through an incremental route, since a second full route of the
# resized cells overflowed by one or two edges south of the west planes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_missed_only
detailed_placement
global_connect
check_placement -verbose
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion

estimate_parasitics -global_routing
write_summary 8_global

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rules, so the check must come out
# empty and no diode is inserted
set antennas [check_antennas -report_file $reports/8_antennas.txt]
puts "route: $antennas antenna violations on global routes"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
  -output_drc $reports/8_route_drc.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros
check_supplies

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the router's
# patches from the database
save_stage 8_routed
write_verilog -remove_cells [concat $tap_master $filler_cells] $::env(FLOW_RESULTS)/8_routed.v

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(FLOW_RESULTS)/8_routed.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $::env(FLOW_RESULTS)/8_routed.spef
}

report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew capacitance fanout} -digits 1 \
  > $reports/8_routed_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew capacitance fanout} -digits 1 \
  > $reports/8_routed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/8_routed_limits.txt
write_clock_report 8_routed
write_summary 8_routed
