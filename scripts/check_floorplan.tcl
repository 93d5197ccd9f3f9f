# ==============================================================================
# check_floorplan.tcl  Placed layout against floorplan and scan targets
# ==============================================================================

set passed 0
set failed 0

proc result {ok item text} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-22s %s" $item $text]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $item $text]
  }
}

proc finish {} {
  global passed failed
  puts "floorplan check: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {CHECK_DEF CHECK_FLOORPLAN CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    result 0 inputs "$name names no readable file"
    finish
  }
}

source $::env(CHECK_SETTINGS)
# A layout with settings of its own, such as the compact derivative, is held
# to the outline and starting utilization that they name
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
source [file dirname $::env(CHECK_SETTINGS)]/load.tcl
read_physical
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  result 0 inputs "the layout cannot be read: $message"
  finish
}

set floorplan [dict create]
set file [open $::env(CHECK_FLOORPLAN)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} { dict set floorplan {*}$line }
}
close $file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

set target_utilization 0.54
set target_aspect      1.4
set target_die         {196.560 142.560}
set target_core        {192.240 138.240}
if {[info exists floorplan_target_utilization]} {
  set target_utilization $floorplan_target_utilization
  set target_die         $floorplan_target_die
  set target_core        $floorplan_target_core
}
set utilization_slack  0.01
set aspect_slack       0.02
set chain_count        9
set chain_balance      0.05
set top_signal_layer   M7
set supply_layers      {M8 M9}
set slvt_share         0.35

# ------------------------------------------------------------------------------
# Utilization and outline
# ------------------------------------------------------------------------------

result [expr {$core_utilization == $target_utilization && $core_aspect == $target_aspect}] settings \
  "flow aims at [expr {100 * $core_utilization}]% and $core_aspect:1"

set core [$block getCoreArea]
set width  [um [$core dx]]
set height [um [$core dy]]
set start [expr {[dict get $floorplan utilization_pct] / 100.0}]
result [expr {abs($start - $target_utilization) <= $utilization_slack}] utilization \
  [format "%.2f%% of the core at the floorplan" [expr {100 * $start}]]
result [expr {abs($width - [dict get $floorplan core_width_um]) < 0.001 && abs($height - [dict get $floorplan core_height_um]) < 0.001}] outline \
  [format "core %.3f x %.3f um, as the floorplan derived" $width $height]
result [expr {abs($width / $height - $target_aspect) <= $aspect_slack * $target_aspect}] aspect \
  [format "%.3f:1" [expr {$width / $height}]]

set die_box [$block getDieArea]
set die_width  [um [$die_box dx]]
set die_height [um [$die_box dy]]
result [expr {abs($die_width - [lindex $target_die 0]) < 0.001 && abs($die_height - [lindex $target_die 1]) < 0.001
              && abs($width - [lindex $target_core 0]) < 0.001 && abs($height - [lindex $target_core 1]) < 0.001}] frozen_outline \
  [format "die %.3f x %.3f um, core %.3f x %.3f um, against the frozen %s and %s" \
     $die_width $die_height $width $height [join $target_die " x "] [join $target_core " x "]]

set placed_area 0.0
set slvt_cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
puts [format "INFO  placed utilization %.2f%%" [expr {100 * $placed_area / ($width * $height)}]]
set share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 1.0}]
result [expr {$logic_cells > 0 && $share <= $slvt_share}] slvt_share \
  [format "%d of %d cells (%.1f%%)" $slvt_cells $logic_cells [expr {100 * $share}]]

# ------------------------------------------------------------------------------
# Macros: side of the pins and keep-outs
# ------------------------------------------------------------------------------

proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      set pin_box [lindex $shape end]
      set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr count
    }
  }
  set x [expr {($x / $count - [$box xMin]) / [$box dx] - 0.5}]
  set y [expr {($y / $count - [$box yMin]) / [$box dy] - 0.5}]
  if {abs($x) > abs($y)} { return [expr {$x < 0 ? "west" : "east"}] }
  return [expr {$y < 0 ? "south" : "north"}]
}

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict lappend macros [[$inst getMaster] getName] $inst }
}

set plane_x 0.0
foreach inst [dict get $macros fakeregfile_128x64] {
  set plane_x [expr {$plane_x + [[$inst getBBox] xCenter] / 4.0}]
}

proc wanted_side {inst} {
  switch [[$inst getMaster] getName] {
    fakeram_256x64     { return [expr {[[$inst getBBox] xCenter] < $::plane_x ? "east" : "west"}] }
    fakeram_256x128    { return west }
    fakeram7_256x32    { return west }
    fakeregfile_128x64 { return [expr {[[$inst getBBox] xCenter] < $::plane_x ? "east" : "west"}] }
  }
}

set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]

# The depth of keep-out that a side of a macro has, from a blockage that covers
# that side over its whole length
proc keep_out_depth {box side} {
  set depth 0
  foreach area $::blockages {
    switch $side {
      west  { set covers [expr {[$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] && [$area xMax] >= [$box xMin]}]
              set reach [expr {[$box xMin] - [$area xMin]}] }
      east  { set covers [expr {[$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] && [$area xMin] <= [$box xMax]}]
              set reach [expr {[$area xMax] - [$box xMax]}] }
      south { set covers [expr {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMin]}]
              set reach [expr {[$box yMin] - [$area yMin]}] }
      north { set covers [expr {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMin] <= [$box yMax]}]
              set reach [expr {[$area yMax] - [$box yMax]}] }
    }
    if {$covers} { set depth [expr {max($depth, $reach)}] }
  }
  return $depth
}

proc core_gap {box side} {
  set core [[ord::get_db_block] getCoreArea]
  switch $side {
    west  { expr {[$box xMin] - [$core xMin]} }
    east  { expr {[$core xMax] - [$box xMax]} }
    south { expr {[$box yMin] - [$core yMin]} }
    north { expr {[$core yMax] - [$box yMax]} }
  }
}

dict for {name instances} $macros {
  set master [[ord::get_db] findMaster $name]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  set pin_depth [expr {max($signal_pins * $escape_pitch / $escape_layers, $macro_side_halo)}]
  foreach inst $instances {
    set label [$inst getName]
    set box [$inst getBBox]
    set side [pin_side $inst]
    set wanted [wanted_side $inst]
    result [expr {$side eq $wanted}] orientation "$label ([$inst getOrient]) has its pins $side, toward $wanted"
    set short {}
    foreach edge {west east south north} {
      set need [expr {min($edge eq $wanted ? $pin_depth : $macro_side_halo, [um [core_gap $box $edge]])}]
      set depth [um [keep_out_depth $box $edge]]
      if {$depth + 0.001 < $need} { lappend short [format "%s %.2f of %.2f um" $edge $depth $need] }
    }
    result [expr {![llength $short]}] keep_out "$label [expr {[llength $short] ? [join $short {, }] : {is clear on every side}}]"
  }
}

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach area $blockages {
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] keep_out_cells "$intruders cells stand in a macro keep-out"

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    fig_*   { set side west }
    link_*  { set side east }
    reg_*   { set side north }
    default { set side south }
  }
  set box [$bterm getBBox]
  set at [expr {
    $side eq "west"  ? [$box xMin] <= [$die xMin] :
    $side eq "east"  ? [$box xMax] >= [$die xMax] :
    $side eq "north" ? [$box yMax] >= [$die yMax] : [$box yMin] <= [$die yMin]}]
  if {!$at} { lappend wrong "$name off the $side edge" }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} { lappend wrong "$name on [[$shape getTechLayer] getName]" }
    }
  }
  incr counted
}
result [expr {![llength $wrong]}] pin_sides "$counted signal pins[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : " on their edges and layers"}]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

result [expr {$signal_layer_top eq $top_signal_layer}] signal_layers "signals routed on $signal_layer_bottom to $signal_layer_top"

set strap_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { lappend strap_layers "no $name"; continue }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {max([$shape getDX], [$shape getDY]) > 10 * $dbu && $layer ni [concat $supply_layers M1 M2]} { lappend strap_layers $layer }
    }
  }
}
set supply_pins {}
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] { lappend supply_pins [[$shape getTechLayer] getName] }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
result [expr {![llength $strap_layers] && $supply_pins eq $supply_pin_layer}] supply_layers \
  "straps on [join $supply_layers { and }] only, supply pins on [join $supply_pins {, }]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}

# The scan flop or scan_out port that a net reaches, through the buffers and
# inverter pairs that repair puts in
proc chain_successor {net number depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$number\]"} { return port }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  if {$depth == 0} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|CKINV|HB|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set found [chain_successor $output $number [expr {$depth - 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

# Follows a chain from its scan_in port through each SI and QN to its scan_out port
proc trace_chain {number} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$number\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { return [list {} "scan_in\[$number\] is not connected"] }
  set net [$port getNet]
  set flops {}
  while {[llength $flops] <= 100000} {
    set next [chain_successor $net $number 16]
    if {$next eq "port"} { return [list $flops ""] }
    if {$next eq ""} { return [list $flops "breaks after [llength $flops] flops"] }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} { return [list $flops "ends on an open output"] }
  }
  return [list $flops "loops"]
}

set lengths {}
set chained 0
set faults {}
for {set number 0} {$number < $chain_count} {incr number} {
  lassign [trace_chain $number] flops fault
  if {$fault ne ""} { lappend faults "chain $number $fault" }
  lappend lengths [llength $flops]
  incr chained [llength $flops]
  set wanted [expr {$number == $register_chain ? "reg_clk" : "clk"}]
  set clocks [lsort -unique [lmap flop $flops { clock_port $flop }]]
  if {[llength $flops] && $clocks ne $wanted} { lappend faults "chain $number is clocked by [join $clocks {, }]" }
  if {[llength $flops] && [regexp {stage1_q} [[lindex $flops end] getName]]} {
    lappend faults "chain $number ends on the synchronizer stage [[lindex $flops end] getName]"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
}
result [expr {![llength $faults]}] chains "$chain_count chains of [join $lengths { }] flops[expr {[llength $faults] ? ": [join $faults {; }]" : ""}]"
result [expr {$chained == $scan_flops}] chain_cover "$chained of $scan_flops scan flops are on a chain"

set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set longest  [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set mean [expr {[tcl::mathop::+ {*}$core_lengths] / double([llength $core_lengths])}]
set spread [expr {$mean > 0 ? ($longest - $shortest) / $mean : 1.0}]
result [expr {$mean > 0 && $spread <= $chain_balance}] chain_balance \
  [format "clk chains %d to %d flops, %.1f%% apart" $shortest $longest [expr {100 * $spread}]]

finish
