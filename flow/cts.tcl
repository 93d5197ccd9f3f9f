# ==============================================================================
# cts.tcl  Clock trees, SRAM clock taps and timing repair
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/summary.tcl

open_corners $::env(FLOW_RESULTS)/6_placed.odb

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_layer_bottom

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $clock_net} continue
    $iterm disconnect
    dict lappend macro_clock_pins $inst $iterm
  }
}
foreach inst $macros {
  if {![dict exists $macro_clock_pins $inst]} { error "cts: [$inst getName] has no clock pin on clk" }
}
puts "cts: [llength $macros] macros taken off the tree"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc macro_clock_pin {inst} {
  global macro_clock_pins
  return [$inst getName]/[[[lindex [dict get $macro_clock_pins $inst] 0] getMTerm] getName]
}

# Every net of the tree that a clock buffer drives, short of the clock gates
# and the macros' own drivers, with its driver's arrival and the places of its
# loads
proc tree_taps {} {
  global clock_net clock_buffers clock_root_buffer drivers
  set own [dict values $drivers]
  set taps {}
  set pending [list $clock_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} continue
      if {$inst in $own} continue
      set tap_net [[$inst findITerm Y] getNet]
      set places {}
      foreach load [$tap_net getITerms] {
        if {[$load getIoType] eq "INPUT"} { lappend places [[$load getInst] getLocation] }
      }
      lappend taps [list $tap_net [rising_arrival [$inst getName]/Y slow] $places]
      lappend pending $tap_net
    }
  }
  return $taps
}

# Each macro's driver tries, in each size, the few tree nets within reach whose
# arrival comes nearest the target, and keeps the pair that lands nearest. The
# taps load the tree and move the registers' mean, so a second pass aims again.
proc tune_macro_taps {passes} {
  global macros drivers macro_clock_lead macro_clock_reach macro_clock_drivers dbu
  set db [ord::get_db]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set target [expr {[mean_clock_arrival clk slow] - $macro_clock_lead}]
    set taps [tree_taps]
    foreach inst $macros {
      set driver [dict get $drivers $inst]
      set input  [$driver findITerm A]
      lassign [$driver getLocation] x y
      # A driver with its wires takes about 60 ps at the slow corner, which
      # ranks the taps for the trials below
      set near {}
      foreach tap $taps {
        lassign $tap net arrival places
        set distance 1e9
        foreach place $places {
          lassign $place px py
          set distance [expr {min($distance, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
        }
        if {$distance <= $macro_clock_reach} { lappend near [list [expr {abs($arrival + 60.0 - $target)}] $net] }
      }
      if {![llength $near]} { error "cts: no tree net within $macro_clock_reach um of [$inst getName]" }
      set best ""
      set best_miss 1e9
      foreach candidate [lrange [lsort -real -index 0 $near] 0 2] {
        set net [lindex $candidate 1]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        foreach master $macro_clock_drivers {
          $driver swapMaster [$db findMaster $master]
          estimate_parasitics -placement
          set miss [expr {abs([rising_arrival [macro_clock_pin $inst] slow] - $target)}]
          if {$miss < $best_miss} {
            set best [list $net $master]
            set best_miss $miss
          }
        }
      }
      lassign $best net master
      $input disconnect
      $input connect $net
      $driver swapMaster [$db findMaster $master]
    }
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set worst 0.0
    foreach inst $macros {
      set lead [expr {$mean - [rising_arrival [macro_clock_pin $inst] slow]}]
      set worst [expr {max($worst, abs($lead - $macro_clock_lead))}]
    }
    puts [format "cts: macro clock pass %d, registers' mean %.1f ps, worst lead %.1f ps off" $pass $mean $worst]
  }
}

set ::clock_tree_built 1
set master [[ord::get_db] findMaster [lindex $macro_clock_drivers end]]
set drivers [dict create]
foreach inst $macros {
  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
  set driver [odb::dbInst_create $block $master ${name}_clock_driver]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach iterm [dict get $macro_clock_pins $inst] { $iterm connect $net }
  lassign [center [[lindex [dict get $macro_clock_pins $inst] 0] getBBox]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  dict set drivers $inst $driver
}
tune_macro_taps 1

# ------------------------------------------------------------------------------
# Port budgets from the tree
# ------------------------------------------------------------------------------

# The platform's wire values come back with the constraints, so the clock
# wires are set to M5 again
constrain_modes
set_wire_rc -clock -layer $clock_layer_bottom
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin

# Setup repair moves the registers' arrivals a little, so the taps follow
# before hold is repaired
tune_macro_taps 2

set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} { lappend hold_cells $inst }
}
puts "cts: [llength $hold_cells] hold cells"

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
global_connect
check_placement -verbose
check_macros
check_supplies
save_stage 7_cts

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

write_clock_report 7_cts
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $reports/7_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew capacitance fanout} -digits 1 \
  > $reports/7_cts_hold_paths.txt

# Macro clock offsets, hold at the macro inputs at the fast corner, hold cells
# and their density in the plane channel
set register_mean [mean_clock_arrival clk slow]
set file [open $reports/7_cts_macros.txt w]
puts $file [format "registers' mean clock arrival at slow: %.1f ps" $register_mean]
puts $file ""
puts $file [format "%-44s %10s %10s" macro arrival_ps lead_ps]
foreach inst $macros {
  set arrival [rising_arrival [macro_clock_pin $inst] slow]
  puts $file [format "%-44s %10.1f %10.1f" [$inst getName] $arrival [expr {$register_mean - $arrival}]]
}

set macro_inputs {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    lappend macro_inputs [$inst getName]/[[$iterm getMTerm] getName]
  }
}
set worst 1e9
set failing 0
foreach path [find_timing_paths -to [get_pins $macro_inputs] -scenes fast -path_delay min \
                -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} { incr failing }
}

set plane_boxes {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend plane_boxes [$inst getBBox] }
}
set west  [tcl::mathfunc::min {*}[lmap box $plane_boxes { $box xMax }]]
set east  [tcl::mathfunc::max {*}[lmap box $plane_boxes { $box xMin }]]
set south [tcl::mathfunc::min {*}[lmap box $plane_boxes { $box yMin }]]
set north [tcl::mathfunc::max {*}[lmap box $plane_boxes { $box yMax }]]
set channel_cells 0.0
set channel_hold  0
set hold_names [dict create]
foreach inst $hold_cells { dict set hold_names [$inst getName] 1 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  if {$x < $west || $x >= $east || $y < $south || $y >= $north} continue
  set channel_cells [expr {$channel_cells + [$master getWidth] * [$master getHeight]}]
  if {[dict exists $hold_names [$inst getName]]} { incr channel_hold }
}
set channel_area [expr {double($east - $west) * ($north - $south)}]

puts $file ""
puts $file [format "macro inputs timed              %d" [llength $macro_inputs]]
puts $file [format "worst hold slack at fast        %.1f ps" $worst]
puts $file [format "macro inputs failing hold       %d" $failing]
puts $file [format "hold cells inserted             %d" [llength $hold_cells]]
puts $file [format "hold cells in the plane channel %d" $channel_hold]
puts $file [format "plane channel                   %.3f x %.3f um" [expr {($east - $west) / double($dbu)}] [expr {($north - $south) / double($dbu)}]]
puts $file [format "plane channel density           %.1f %%" [expr {100.0 * $channel_cells / $channel_area}]]
close $file
report_checks -path_delay min -to [get_pins $macro_inputs] -scenes fast -group_path_count 3 -digits 1 \
  >> $reports/7_cts_macros.txt

write_summary 7_cts
