# ==============================================================================
# eco1_route.tcl  Repair and routing of the functional edits
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/summary.tcl

set start_time [clock seconds]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

set ::clock_tree_built 1
open_corners $results/10_eco1_place.odb

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
foreach layer $horizontal_layers {
  set_global_routing_layer_adjustment $layer $routing_adjustment_horizontal
}
set_global_routing_layer_adjustment $over_macro_layer $routing_adjustment_over_macro
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Gcell edges over the reserve that a round may leave, as in the placement
# stage
set eco_overflow_edges 32

proc read_list {path} {
  set file [open $path]
  set lines {}
  foreach line [split [read $file] \n] {
    if {$line ne "" && ![string match #* $line]} { lappend lines $line }
  }
  close $file
  return $lines
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

set start_cells [dict create]
foreach entry [read_list $results/10_eco1_start.txt] {
  dict set start_cells [lindex $entry 0] [lrange $entry 1 end]
}
set changed_nets [read_list $results/10_eco1_nets.txt]
set edited [dict create]
foreach entry [read_list $results/10_eco1_cells.txt] {
  dict set edited [lindex $entry 1] [lindex $entry 0]
}

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------

# Start cells, and every net outside a round's own, are held as they are, so
# that repair works on the new logic and its nets alone. The marks come off
# before detailed routing, which may move held wires to make way.
proc hold_start {free} {
  global start_cells
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  foreach net [$block getNets] {
    if {[dict exists $free [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

# Start cells are locked while the repair cells are legalized
proc lock_start {} {
  global start_cells
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc legalize {} {
  global start_cells
  set locked [lock_start]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 3]
  }
}

set rerouted [dict create]
proc clear_wire {net} {
  if {$net eq "NULL"} return
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  dict set ::rerouted [$net getName] 1
}

# Routing may stop on a pin without an access point (DRT-1231) on a net that
# the edits did not touch. That net loses its wires too, and routing starts again.
proc route_changed {attempts} {
  global signal_layer_bottom signal_layer_top reports
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    if {![catch {detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
                   -output_drc $reports/11_eco1_route_drc.rpt} message]} {
      return
    }
    if {![string match *DRT-1231* $message]} { error $message }
    set cleared 0
    foreach word [regexp -all -inline {[^\s'",:()]+} $message] {
      set net [[ord::get_db_block] findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> name pin]} {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} { set net [[$inst findITerm $pin] getNet] }
      }
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      clear_wire $net
      incr cleared
    }
    if {!$cleared} { error "eco1: no net found in: $message" }
    puts "eco1: route attempt $attempt stopped on a pin without access, $cleared nets cleared"
  }
  error "eco1: detailed route did not finish in $attempts attempts"
}

# One round: the repairs on the free nets inside an incremental global route,
# then the detailed route of the free nets and of the repair cells' nets
proc repair_round {round free repairs} {
  global reports eco_overflow_edges
  set block [ord::get_db_block]
  set held [hold_start $free]
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

  # The repairs legalize what they size or insert, so the start cells are
  # locked for them too
  global_route -start_incremental
  lock_start
  foreach repair $repairs { {*}$repair }
  legalize
  global_connect
  check_placement -verbose
  set congestion $reports/11_eco1_congestion_$round.rpt
  file delete -force $congestion
  global_route -end_incremental -congestion_report_file $congestion
  set overflow 0
  if {[file exists $congestion]} {
    set file [open $congestion]
    set overflow [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  if {$overflow > $eco_overflow_edges} { error "eco1: $overflow gcell edges overflow, more than $eco_overflow_edges" }

  foreach object $held { $object setDoNotTouch 0 }
  set repair_cells 0
  foreach name [dict keys $free] { clear_wire [$block findNet $name] }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr repair_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { clear_wire $net }
    }
  }
  puts "eco1: round $round held [llength $held] cells and nets, added $repair_cells repair cells, left $overflow gcell edges over the reserve"
  route_changed 3
}

# Between rounds the timer takes the extraction directly. A full extraction
# drops the router's patches from the database, so it follows the save.
proc extract {} {
  extract_parasitics -for_timing -ext_model_file $::extraction_rules
}

# The first round repairs the new paths on global routes
set free [dict create]
foreach name $changed_nets { dict set free $name 1 }
estimate_parasitics -global_routing
repair_round 1 $free [list repair_design [list repair_timing -setup -setup_margin $setup_margin] repair_hold]
extract

# The router moves wires of untouched nets to make way, clock leaves among
# them, so an old path can come out under the hold margin. Later rounds free
# the nets at such ends, and hold repair pads them on extracted wires.
for {set round 2} {$round <= 3} {incr round} {
  set free [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set net [get_nets -of_objects [get_property $path endpoint]]
    dict set free [get_full_name $net] 1
  }
  if {![dict size $free]} break
  puts "eco1: [dict size $free] ends under the hold margin after round [expr {$round - 1}]"
  repair_round $round $free {repair_hold}
  extract
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros
check_supplies

# ------------------------------------------------------------------------------
# Changes against the start
# ------------------------------------------------------------------------------

set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    set reason [expr {[dict exists $edited $name] ? "edit" : "repair"}]
    lappend added [list $name [$master getName] $reason]
    continue
  }
  lassign [dict get $start_cells $name] old_master x y
  if {[$master getName] ne $old_master} { lappend resized [list $name $old_master [$master getName]] }
  if {[$inst getLocation] ne [list $x $y]} { lappend moved $name }
}
set removed {}
dict for {name entry} $start_cells {
  if {![dict exists $present $name]} { lappend removed [list $name [lindex $entry 0]] }
}

set file [open $reports/11_eco1_changes.txt w]
puts $file [format "cells_added    %6d" [llength $added]]
puts $file [format "cells_removed  %6d" [llength $removed]]
puts $file [format "cells_resized  %6d" [llength $resized]]
puts $file [format "cells_moved    %6d" [llength $moved]]
puts $file [format "nets_rerouted  %6d" [dict size $rerouted]]
puts $file ""
foreach entry $added   { puts $file [format "added    %-48s %-24s %s" {*}$entry] }
foreach entry $removed { puts $file [format "removed  %-48s %s" {*}$entry] }
foreach entry $resized { puts $file [format "resized  %-48s %s -> %s" {*}$entry] }
foreach name $moved    { puts $file [format "moved    %s" $name] }
foreach name [lsort [dict keys $rerouted]] { puts $file [format "rerouted %s" $name] }
close $file
if {[llength $moved] || [llength $resized]} {
  error "eco1: [llength $moved] start cells moved and [llength $resized] resized"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# Router markers left in the final layout
detailed_route -check_only -output_drc $reports/11_eco1_drc.rpt
set file [open $reports/11_eco1_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
puts "eco1: $markers router markers"

save_stage 11_eco1
write_verilog -remove_cells [concat $tap_master $filler_cells] $results/11_eco1.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/11_eco1.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $results/11_eco1.spef
}


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew capacitance fanout} -digits 1 \
  > $reports/11_eco1_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew capacitance fanout} -digits 1 \
  > $reports/11_eco1_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/11_eco1_limits.txt
write_clock_report 11_eco1
write_summary 11_eco1

# New paths are those through a changed or new net, clock nets aside
set through [dict create]
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set pins {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} { set clock 1 }
    if {[$iterm isInputSignal]} { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  if {!$clock} { foreach pin $pins { dict set through $pin 1 } }
}
set file [open $reports/11_eco1_new_paths.txt w]
puts $file [format "%-10s %-6s %10s %8s" scene check wns_ps paths]
foreach scene {slow fast shift_slow shift_fast} {
  foreach check {setup hold} delay {max min} {
    set worst ""
    set count 0
    foreach path [find_timing_paths -through [get_pins [dict keys $through]] -scenes $scene -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      incr count
    }
    puts $file [format "%-10s %-6s %10s %8d" $scene $check [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $count]
  }
}
close $file

puts [format "eco1: routing took %d s" [expr {[clock seconds] - $start_time}]]
if {$markers} { error "eco1: $markers router markers left" }
