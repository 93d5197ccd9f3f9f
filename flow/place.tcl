# ==============================================================================
# place.tcl  Design repair and detailed placement
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl

open_stage $::env(FLOW_RESULTS)/4_global.odb

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports -buffer_cell $port_buffer

# test_mode is held by case analysis in both modes, which buffer_ports passes
# over, but it switches between them, so it gets a buffer of its own
set test_mode_net [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -net [$test_mode_net getName] -buffer_cell $scan_buffer \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
save_stage 5_repair

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
global_connect
check_placement -verbose
check_macros
check_supplies
save_stage 6_placed
write_verilog -remove_cells [list $tap_master] $::env(FLOW_RESULTS)/6_placed.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $reports/6_placed_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/6_placed_endpoints.txt

# Worst and total negative slack of each path group
set summary [open $reports/6_placed_slack.txt w]
puts $summary [format "%-12s %10s %10s %8s" group wns_ps tns_ps failing]
foreach group {clk reg_clk accum_loop} {
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-12s %10.1f %10.1f %8d" $group $worst $total $failing]
}
close $summary
puts [read [set file [open $reports/6_placed_slack.txt]]]
close $file
