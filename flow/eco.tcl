# ==============================================================================
# eco.tcl  Last repair round on the routed database
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/summary.tcl

set ::clock_tree_built 1
open_corners $::env(FLOW_RESULTS)/8_routed.odb
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $::env(FLOW_RESULTS)/8_routed.spef
}

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
foreach layer $horizontal_layers {
  set_global_routing_layer_adjustment $layer $routing_adjustment_horizontal
}
set_global_routing_layer_adjustment $over_macro_layer $routing_adjustment_over_macro
set_dont_use $dont_use_cells

set reports $::env(FLOW_REPORTS)

# ------------------------------------------------------------------------------
# What is left
# ------------------------------------------------------------------------------

# Ends under either margin count as misses here too: the hold margin is what
# the chip level's flat timing takes from the block, and the setup margin
# holds the release target of sign-off's setup slack
set setup_misses [llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1]]
set hold_misses  [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]]
if {[info exists macro_hold_margin]} {
  incr hold_misses [llength [macro_hold_ends]]
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_misses [regexp -all -line {VIOLATED} $limits]

# The test enables are constant in both modes, so the timer judges no limit on
# their nets, while sign-off does. A layout that names them has their limits
# counted and repaired with the case analysis lifted.
proc lift_case_analysis {ports} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $ports]
  }
  set_mode func
}

set lifted_misses 0
if {[info exists constant_limit_ports]} {
  lift_case_analysis $constant_limit_ports
  with_output_to_variable lifted { report_check_types -max_slew -max_capacitance -violators }
  set lifted_misses [regexp -all -line {VIOLATED} $lifted]
  constrain_modes
  puts "eco: $lifted_misses limit misses on the nets of $constant_limit_ports"
}

detailed_route -check_only -output_drc $reports/9_eco_drc_before.rpt
set file [open $reports/9_eco_drc_before.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
puts "eco: $setup_misses setup, $hold_misses hold, $limit_misses limit misses, $markers router markers"

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

# Fillers leave, the edits go through an incremental global route, and only
# their own nets are routed again
if {$setup_misses || $hold_misses || $limit_misses || $lifted_misses || $markers} {
  remove_fillers
  global_route -start_incremental
  repair_design
  if {$lifted_misses} {
    lift_case_analysis $constant_limit_ports
    repair_design
    constrain_modes
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_hold -hold_missed_only
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $reports/9_eco_drc.rpt
  filler_placement $filler_cells
  global_connect
}

check_placement -verbose
check_macros
check_supplies

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

save_stage 9_eco
write_verilog -remove_cells [concat $tap_master $filler_cells] $::env(FLOW_RESULTS)/9_eco.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(FLOW_RESULTS)/9_eco.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $::env(FLOW_RESULTS)/9_eco.spef
}

report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew capacitance fanout} -digits 1 \
  > $reports/9_eco_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew capacitance fanout} -digits 1 \
  > $reports/9_eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/9_eco_limits.txt
write_clock_report 9_eco
write_summary 9_eco
