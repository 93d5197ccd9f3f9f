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
# Scan chains by tree leaf
# ------------------------------------------------------------------------------

# The scan flop that a net reaches, directly or through the buffers and
# inverters of placement repair, and those cells
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list [$iterm getInst] {}] }
  }
  if {$depth == 0} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV|HB|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set found [scan_successor $output [expr {$depth - 1}]]
    if {[llength $found]} { return [list [lindex $found 0] [concat $inst [lindex $found 1]]] }
  }
  return {}
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [[$iterm getInst] getName] }
  }
  return [$net getName]
}

# The chains were stitched by placement before the tree was built. Each chain
# keeps its flops and both ends, and is ordered again so that it passes the
# flops of each leaf buffer in one run, since a hop between two leaves needs
# hold cells for the clock skew and path pessimism between them. Each leaf is
# taken up where the old chain first reached it, with its flops in their old
# order, and a synchronizer's two stages stay together. A mean place would put
# a leaf that the chain passes on its way north and again on its way south in
# the middle of the chain, at its far end.
set chain_count [expr {$core_chains + 1}]
set repeaters {}
set chained 0
set leaf_hops_before 0
set leaf_hops_after 0
for {set number 0} {$number < $chain_count} {incr number} {
  set clock [expr {$number == $register_chain ? "reg_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set flops {}
  while 1 {
    set found [scan_successor $net 16]
    if {![llength $found]} break
    lassign $found flop cells
    lappend repeaters {*}$cells
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  incr chained [llength $flops]

  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set unit [list $flop]
    set next [lindex $flops [expr {$index + 1}]]
    if {[regexp {stage1_q} [$flop getName]] && $next ne "" && [$next getName] eq [regsub {stage1_q} [$flop getName] stage2_q]} {
      lappend unit $next
      incr index
    }
    lappend units $unit
  }

  set leaves [dict create]
  set places [dict create]
  set previous ""
  set position 0
  foreach unit $units {
    set leaf [clock_leaf [lindex $unit 0]]
    if {$previous ne "" && $leaf ne $previous} { incr leaf_hops_before }
    set previous [clock_leaf [lindex $unit end]]
    dict lappend leaves $leaf $unit
    dict lappend places $leaf $position
    incr position
  }

  # The first unit's leaf leads and the last unit's leaf closes the chain. Where
  # both units hang on one leaf, the last unit closes it alone.
  set first_leaf [clock_leaf [lindex $units 0 0]]
  set last_leaf  [clock_leaf [lindex $units end 0]]
  if {$first_leaf eq $last_leaf && [llength $units] > 1} {
    dict set leaves $first_leaf [lrange [dict get $leaves $first_leaf] 0 end-1]
    dict set places $first_leaf [lrange [dict get $places $first_leaf] 0 end-1]
    set last_leaf last
    dict set leaves $last_leaf [list [lindex $units end]]
    dict set places $last_leaf [expr {[llength $units] - 1}]
  }
  set order {}
  dict for {leaf positions} $places {
    set key [lindex $positions 0]
    if {$leaf eq $first_leaf} { set key -1 }
    if {$leaf eq $last_leaf} { set key [llength $units] }
    set arrival [rising_arrival [[lindex [dict get $leaves $leaf] 0 0] getName]/CLK fast $clock]
    lappend order [list $key $leaf $arrival]
  }
  set order [lsort -real -index 0 $order]

  # Neighbouring leaves whose first places on the old chain lie within the window go
  # in order of falling clock arrival, so that the hop between them is
  # captured no later than it is launched
  for {set pass 0} {$pass < [llength $order]} {incr pass} {
    set swapped 0
    for {set index 1} {$index < [llength $order] - 2} {incr index} {
      lassign [lindex $order $index] key leaf arrival
      lassign [lindex $order [expr {$index + 1}]] next_key next_leaf next_arrival
      if {abs($next_key - $key) < $scan_leaf_window && $next_arrival > $arrival} {
        set order [lreplace $order $index [expr {$index + 1}] [lindex $order [expr {$index + 1}]] [lindex $order $index]]
        set swapped 1
      }
    }
    if {!$swapped} break
  }

  # Each leaf between the ends is run forwards or backwards, whichever starts
  # nearer the flop before it
  set ordered {}
  foreach entry $order {
    set group [dict get $leaves [lindex $entry 1]]
    if {[llength $ordered] && $entry ne [lindex $order end]} {
      lassign [[lindex $ordered end end] getLocation] x y
      lassign [[lindex $group 0 0] getLocation] head_x head_y
      lassign [[lindex $group end 0] getLocation] tail_x tail_y
      if {abs($tail_x - $x) + abs($tail_y - $y) < abs($head_x - $x) + abs($head_y - $y)} {
        set group [lreverse $group]
      }
    }
    lappend ordered {*}$group
  }

  set previous [lindex $ordered 0]
  set old_previous [dict create]
  foreach unit $units before [concat [list ""] [lrange $units 0 end-1]] { dict set old_previous $unit $before }
  foreach unit [lrange $ordered 1 end] {
    set leaf [clock_leaf [lindex $unit 0]]
    if {$leaf ne [clock_leaf [lindex $previous end]]} { incr leaf_hops_after }
    if {[dict get $old_previous $unit] ne $previous} {
      set input [[lindex $unit 0] findITerm SI]
      $input disconnect
      $input connect [[[lindex $previous end] findITerm QN] getNet]
    }
    set previous $unit
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
}
if {$chained != $scan_flops} { error "cts: the chains hold $chained of $scan_flops scan flops" }

# Repair cells of the old hops that now drive nothing
set removed 0
foreach inst [lreverse $repeaters] {
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "cts: scan hops between leaves $leaf_hops_before before, $leaf_hops_after after, $removed repair cells removed"

# Spare flops are held from here on, now that they are sinks of the tree and
# their chains are ordered again
if {[info exists spare_prefix]} {
  set spare_flops {}
  foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend spare_flops [$inst getName]
    }
  }
  set_dont_touch $spare_flops
  puts "cts: [llength $spare_flops] spare flops held"
}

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
repair_hold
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
