# ==============================================================================
# eco2.tcl  Metal-only routing of the stall-flag edits
# ==============================================================================

source [file dirname [info script]]/load.tcl

set start_time [clock seconds]
set base_def   $::env(ECO_BASE_DEF)
set edit_file  $::env(ECO_EDITS)
set results    $::env(FLOW_RESULTS)
set reports    $::env(FLOW_REPORTS)

# Only M1 to M5 and V1 to V4 may change. The new routes keep to M2 to M5,
# and reach the cells' M1 pins through V1.
set eco_layer_bottom M2
set eco_layer_top    M5
set frozen_level     6

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# The edit file names cells and nets as the netlist writes them. The database
# escapes the brackets inside a flattened name.
proc escaped {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
  foreach candidate [list $name [escaped $name]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "eco2: no instance $name"
}

proc find_net {name} {
  foreach candidate [list $name [escaped $name]] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  error "eco2: no net $name"
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco2: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin" }
  return $iterm
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Any marker left in the router's report stops the stage
proc check_markers {report} {
  set file [open $report]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  if {$markers} { error "eco2: $markers router markers on the changed nets" }
}

# Shapes of a changed net as {layer xMin yMin xMax yMax pin group}. The parts
# of one via, and the shapes of one pin, share a group.
proc net_shapes {net} {
  set shapes {}
  set vias 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      set box [$shape getBox]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] {} {}]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set own [$via getBBox]
      set x [expr {[$box xMin] - [$own xMin]}]
      set y [expr {[$box yMin] - [$own yMin]}]
      incr vias
      foreach part [$via getBoxes] {
        lappend shapes [list [[$part getTechLayer] getName] [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                          [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}] {} via$vias]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set tag "[$inst getName]/[[$iterm getMTerm] getName]"
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach part [$mpin getGeometry] {
        set rect [$part getBox]
        $transform apply $rect
        lappend shapes [list [[$part getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $tag pin:$tag]
      }
    }
  }
  return $shapes
}

proc find_root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} { set index $parent($index) }
  return $index
}

proc join_shapes {parents a b} {
  upvar $parents parent
  set a [find_root parent $a]
  set b [find_root parent $b]
  if {$a != $b} { set parent($a) $b }
}

# Pins of a net that its shapes leave apart from its first pin. Shapes join
# where they touch on one layer, and shapes of one group count as joined.
proc open_pins {net} {
  set shapes [net_shapes $net]
  set count [llength $shapes]
  set first_shape [dict create]
  set pin_shape [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
    lassign [lindex $shapes $i] layer x0 y0 x1 y1 pin group
    if {$pin ne ""} { dict set pin_shape $pin $i }
    if {$group eq ""} continue
    if {[dict exists $first_shape $group]} {
      join_shapes parent $i [dict get $first_shape $group]
    } else {
      dict set first_shape $group $i
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layer x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] other u0 v0 u1 v1
      if {$layer ne $other || $u0 > $x1 || $x0 > $u1 || $v0 > $y1 || $y0 > $v1} continue
      join_shapes parent $i $j
    }
  }
  set pins [dict keys $pin_shape]
  set reference [find_root parent [dict get $pin_shape [lindex $pins 0]]]
  set open {}
  foreach pin $pins {
    if {[find_root parent [dict get $pin_shape $pin]] != $reference} { lappend open $pin }
  }
  return $open
}

# Pins of the changed nets joined by their routes
proc check_connected {names} {
  set unconnected {}
  foreach name [lsort $names] {
    set net [find_net $name]
    if {[llength [$net getBTerms]]} { error "eco2: changed net $name reaches a port" }
    if {[llength [$net getITerms]] < 2} { error "eco2: changed net $name has fewer than two pins" }
    foreach pin [open_pins $net] { lappend unconnected "$name at $pin" }
  }
  if {[llength $unconnected]} {
    error "eco2: [llength $unconnected] pins left unconnected: [join [lrange $unconnected 0 9] {, }]"
  }
  puts "eco2: every pin of the [llength $names] changed nets is connected"
}

# ------------------------------------------------------------------------------
# Checks alone
# ------------------------------------------------------------------------------

# With ECO_RECHECK set, nothing is routed. The routed DEF and nets list that
# the results folder already holds are read again, and the router checks that
# DEF for markers. Both checks then run and report, even after the first one
# fails, because the router also marks an open and would otherwise hide the
# connectivity check. The bad cases hand the checks a broken layout this way.
if {[info exists ::env(ECO_RECHECK)]} {
  read_physical
  read_def $results/12_eco2_routes.def
  set file [open $results/12_eco2_nets.txt]
  set names [regexp -all -inline -line {^[^#\s]\S*} [read $file]]
  close $file
  detailed_route -check_only -output_drc $reports/12_eco2_drc.rpt

  set failed 0
  foreach check [list [list check_markers $reports/12_eco2_drc.rpt] [list check_connected $names]] {
    if {[catch $check message]} {
      puts $message
      incr failed
    }
  }
  if {$failed} { error "eco2: $failed of 2 checks failed" }
  return
}

# ------------------------------------------------------------------------------
# Base
# ------------------------------------------------------------------------------

# A scratch session from the DEF: the base's database is not read, and
# nothing of this session but the changed nets' routes is kept. Global
# routing wants the libraries and constraints, though it routes no net here
# by its timing.
read_libraries
read_physical
read_def $base_def
constrain
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Only connections change. A cell line, a removal or a clock hook would change
# the base's cells, so any of them stops the stage. A reuse line names the new
# register that a spare flop holds, for the netlist check alone.
set counts {net 2 disconnect 3 connect 4 reuse 4}
set changed [dict create]
set new_nets {}
set pins_moved 0
set file [open $edit_file]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {![llength $words]} continue
  set where "[file tail $edit_file]:$number"
  set command [lindex $words 0]
  if {![dict exists $counts $command]} { error "eco2: $where: $command is not a metal-only edit" }
  if {[llength $words] != [dict get $counts $command]} {
    error "eco2: $where: $command takes [expr {[dict get $counts $command] - 1}] names"
  }
  switch $command {
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} { error "eco2: $where: net $name exists" }
      lappend new_nets [odb::dbNet_create $block $name]
      dict set changed $name 1
    }
    disconnect {
      set iterm [find_iterm [find_inst [lindex $words 1]] [lindex $words 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "eco2: $where: [lindex $words 1]/[lindex $words 2] is not connected" }
      dict set changed [$net getName] 1
      $iterm disconnect
      incr pins_moved
    }
    connect {
      set iterm [find_iterm [find_inst [lindex $words 1]] [lindex $words 2]]
      if {[$iterm getNet] ne "NULL"} { error "eco2: $where: [lindex $words 1]/[lindex $words 2] is connected; free it first" }
      set net [find_net [lindex $words 3]]
      $iterm connect $net
      dict set changed [$net getName] 1
      incr pins_moved
    }
  }
}
close $file
puts "eco2: [llength $new_nets] nets added, $pins_moved pin moves, [dict size $changed] nets to route"

# ------------------------------------------------------------------------------
# Frozen layers
# ------------------------------------------------------------------------------

# A changed net loses its whole base route, so one that used V5 or above would
# change a frozen layer. Such a net must not be tapped, and the stage stops.
proc shape_level {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    return [[$via getTopLayer] getRoutingLevel]
  }
  return [[$shape getTechLayer] getRoutingLevel]
}

set frozen {}
foreach name [dict keys $changed] {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[shape_level $shape] >= $frozen_level} {
      lappend frozen $name
      break
    }
  }
}
if {[llength $frozen]} {
  error "eco2: changed nets with base routes on V5 or above: [join $frozen {, }]"
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# Every net that keeps its pins becomes special, with its routed shapes as
# special wires, vias included. The router takes them as fixed shapes and so
# cannot move them, where fixed regular wires would stall it.
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} { return 0 }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $itr begin $wire
  while {[$itr next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set own [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$own xMin]}] [expr {[$box yMin] - [$own yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  incr held_shapes [hold_net $net]
  incr held_nets
}
puts "eco2: $held_nets nets held with $held_shapes shapes"

foreach name [dict keys $changed] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $eco_layer_bottom-$eco_layer_top
global_route -critical_nets_percentage 0 -congestion_report_file $reports/12_eco2_congestion.rpt
detailed_route -bottom_routing_layer $eco_layer_bottom -top_routing_layer $eco_layer_top \
  -output_drc $reports/12_eco2_drc.rpt

check_markers $reports/12_eco2_drc.rpt
check_connected [dict keys $changed]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The scratch DEF holds the changed nets as its only regular nets, and the
# splice takes their routes from it
write_def $results/12_eco2_routes.def
set file [open $results/12_eco2_nets.txt w]
puts $file "# generated by flow/eco2.tcl from [file tail $edit_file]: nets whose pins change"
foreach name [lsort [dict keys $changed]] { puts $file $name }
close $file

puts [format "eco2: routing took %d s" [expr {[clock seconds] - $start_time}]]
