# ==============================================================================
# eco1_place.tcl  Functional edits placed on the routed database
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/summary.tcl

set start_time [clock seconds]
set start_db   $::env(ECO_START)
set edit_file  $::env(ECO_EDITS)
set results    $::env(FLOW_RESULTS)
set reports    $::env(FLOW_REPORTS)

set ::clock_tree_built 1
open_corners $start_db

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
foreach layer $horizontal_layers {
  set_global_routing_layer_adjustment $layer $routing_adjustment_horizontal
}
set_global_routing_layer_adjustment $over_macro_layer $routing_adjustment_over_macro
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# ECO settings
# ------------------------------------------------------------------------------

# A new free-running flop takes the leaf of a register in its fan-in when that
# leaf has a flop this close, else the nearest free-running leaf
set sample_reach        30.0

# A chain position costs its detour in wire plus this much for each new hop
# between clock leaves, which needs hold cells in shift. The clk chains stay
# within the floorplan check's balance.
set leaf_hop_cost       20.0
set chain_balance       0.05

# Sizes tried in turn for a new gate whose clock pins see too slow a slew
set gate_sizes          {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
                         ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set gate_fanout_limit   40

# A new gate's clock net and the start flops that its flops are balanced
# against lie within this reach
set gate_reach          30.0

# Drives the scan enables of the new flops
set scan_enable_buffer  BUFx4_ASAP7_75t_L

# The start's global routes already stand about 25 tracks over the reserve
# (GRT-1276), and an incremental route keeps them, so the ECO allows more
# edges over it than a full route does. Detailed routing must still leave no
# marker.
set eco_overflow_edges  32

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set record [open $reports/10_eco1_place.txt w]
proc note {text} {
  puts "eco1: $text"
  puts $::record $text
}

# ------------------------------------------------------------------------------
# Names and places
# ------------------------------------------------------------------------------

# The edit file names cells and nets as the netlist writes them. The database
# escapes the brackets inside a flattened name.
proc escaped {name} {
  set name [string trimleft $name \\]
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [escaped $name] [string trimleft $name \\]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "eco1: no instance $name"
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string trimleft $name \\] [escaped $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  error "eco1: no net $name"
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco1: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin" }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

# Distance from a place to the nearest pin of a net, other than those of one
# instance
proc net_distance {net place {skip ""}} {
  set best 1e9
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip} continue
    set best [expr {min($best, [distance $place [center $inst]])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set best [expr {min($best, [distance $place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]])}]
  }
  return $best
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }
proc is_flop {inst} { expr {[[$inst getMaster] findMTerm SI] ne "NULL" || [string match DFF* [[$inst getMaster] getName]]} }

# The port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set source [driver $net]
    if {$source eq ""} break
    set gate [$source getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The SI pin that a net reaches, directly or through repair's repeaters
proc chain_next {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  if {$depth == 0} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set found [chain_next $output [expr {$depth - 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

proc trace_chain {number} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$number\]"] getNet]
  set flops {}
  while 1 {
    set next [chain_next $net 32]
    if {$next eq ""} break
    set flop [$next getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { error "eco1: chain $number ends on the open output of [$flop getName]" }
  }
  return $flops
}

proc clock_leaf {inst} { [[$inst findITerm CLK] getNet] getName }

# Nets whose pins change are routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] 1 }
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

set start_cells [dict create]
set file [open $results/10_eco1_start.txt w]
puts $file "# generated by flow/eco1_place.tcl from [file tail $start_db]: instance master x y status"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
  puts $file [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}
close $file

# The start's parasitics are not read, because they would stand for nets
# whose pins change
set_wire_rc -clock -layer $clock_layer_bottom

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set counts {cell 3 net 2 connect 4 disconnect 3 clock 4 remove 2 remove_net 2}
set edits {}
set file [open $edit_file]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  set command [lindex $words 0]
  if {![dict exists $counts $command]} { error "eco1: $edit_file:$number: unknown command $command" }
  if {$command eq "connect" ? [llength $words] < 4 : [llength $words] != [dict get $counts $command]} {
    error "eco1: $edit_file:$number: $command takes [dict get $counts $command] words"
  }
  lappend edits [list $number {*}$words]
}
close $file
note "[llength $edits] edits read from [file tail $edit_file]"

# The layout holds LVT and SLVT cells only, so a new cell synthesized in RVT
# takes its LVT twin. A plain flop takes its scan twin.
proc layout_master {name} {
  global scan_swap db
  set master [$db findMaster $name]
  if {$master eq "NULL" && [regexp {^(.*)_R$} $name -> stem]} {
    set master [$db findMaster ${stem}_L]
  }
  if {$master eq "NULL"} { error "eco1: no master $name" }
  if {[dict exists $scan_swap [$master getName]]} {
    set master [$db findMaster [dict get $scan_swap [$master getName]]]
  }
  return $master
}

# Cells and nets
set new_cells [dict create]
set new_nets {}
foreach edit $edits {
  lassign $edit number command name master
  switch $command {
    cell {
      set odb_name [escaped $name]
      if {[$block findInst $odb_name] ne "NULL"} { error "eco1: line $number: $name exists" }
      set layout [layout_master $master]
      set inst [odb::dbInst_create $block $layout $odb_name]
      dict set new_cells $odb_name $inst
      if {[$layout getName] ne $master} { note "cell $name: $master placed as [$layout getName]" }
    }
    net {
      if {[$block findNet $name] ne "NULL"} { error "eco1: line $number: net $name exists" }
      lappend new_nets [odb::dbNet_create $block $name]
    }
  }
}

# Whether a net leads on along a chain, to an SI pin or a scan_out port
proc on_chain {net depth} {
  if {$net eq "NULL"} { return 0 }
  if {[chain_next $net $depth] ne ""} { return 1 }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$depth > 0 && [$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] \
          && [on_chain [[$inst findITerm Y] getNet] [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}

# A removed scan flop closes its chain behind it, so what its QN fed on the
# chain takes the net of its SI
proc close_chain {inst} {
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$scan_in eq "NULL" || $output eq "NULL"} { error "eco1: removed flop [$inst getName] is on no chain" }
  set moved 0
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$load getMaster] getName]] && [on_chain [[$load findITerm Y] getNet] 16])} {
      connect $iterm $scan_in
      incr moved
    }
  }
  if {!$moved} { error "eco1: removed flop [$inst getName]: its chain successor was not found" }
}

# Connections, removals and the deferred choices
set choices {}
set hooks {}
set removed {}
foreach edit $edits {
  lassign $edit number command name pin
  switch $command {
    connect {
      set iterm [find_iterm [find_inst $name] $pin]
      set nets [lmap net [lrange $edit 4 end] { find_net $net }]
      if {[llength $nets] == 1} {
        connect $iterm [lindex $nets 0]
      } else {
        lappend choices [list $iterm $nets]
      }
    }
    disconnect {
      set iterm [find_iterm [find_inst $name] $pin]
      touch [$iterm getNet]
      $iterm disconnect
    }
    clock {
      set port [$block findBTerm [lindex $edit 4]]
      if {$port eq "NULL"} { error "eco1: line $number: no port [lindex $edit 4]" }
      lappend hooks [list [find_iterm [find_inst $name] $pin] $port]
    }
    remove {
      set inst [find_inst $name]
      if {[dict exists $new_cells [$inst getName]]} { error "eco1: line $number: $name is new" }
      foreach iterm [$inst getITerms] { touch [$iterm getNet] }
      if {[$inst findITerm SI] ne "NULL"} { close_chain $inst }
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
  }
}
foreach edit $edits {
  lassign $edit number command name
  if {$command ne "remove_net"} continue
  set net [find_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "eco1: line $number: net $name still has pins"
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
note "[dict size $new_cells] cells and [llength $new_nets] nets added, [llength $removed] cells removed"

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the centres of its nets' other placed
# pins. Wide nets do not pull, and clock pins pull only a cell that nothing
# else places, such as a counter behind its own gate. A cell whose nets reach
# only new cells waits for them, so the passes spread the places along the new
# logic.
proc pulls {iterm clocks} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return 0 }
  if {[[$iterm getMTerm] getName] eq "CLK" && !$clocks} { return 0 }
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 64}
}

proc pin_centroid {inst clocks} {
  global new_cells placed
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![pulls $iterm $clocks]} continue
    set net [$iterm getNet]
    set net_x 0.0
    set net_y 0.0
    set pins 0
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $new_cells [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} continue
      lassign [center $neighbour] x y
      set net_x [expr {$net_x + $x}]
      set net_y [expr {$net_y + $y}]
      incr pins
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
      set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
      incr pins
    }
    if {!$pins} continue
    set sum_x [expr {$sum_x + $net_x / $pins}]
    set sum_y [expr {$sum_y + $net_y / $pins}]
    incr count
  }
  if {!$count} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set core [$block getCoreArea]
proc place_at {inst x y} {
  global core
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set placed [dict create]
for {set pass 0} {$pass < 12} {incr pass} {
  set next [dict create]
  dict for {name inst} $new_cells {
    set place [pin_centroid $inst 0]
    if {![llength $place]} { set place [pin_centroid $inst 1] }
    if {[llength $place]} { dict set next $name $place }
  }
  dict for {name place} $next {
    place_at [dict get $new_cells $name] {*}$place
    dict set placed $name 1
  }
}
dict for {name inst} $new_cells {
  if {![dict exists $placed $name]} { error "eco1: $name reaches no placed pin" }
}

# ------------------------------------------------------------------------------
# Choices among equal nets
# ------------------------------------------------------------------------------

foreach choice $choices {
  lassign $choice iterm nets
  set inst [$iterm getInst]
  set best ""
  set best_distance 1e9
  foreach net $nets {
    set reach [net_distance $net [center $inst] $inst]
    if {$reach < $best_distance} {
      set best $net
      set best_distance $reach
    }
  }
  connect $iterm $best
  note [format "connect %s/%s: %s of %d nets, %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
    [$best getName] [llength $nets] $best_distance]
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Every net below a port through clock buffers and inverters, with the gates
# that it meets left out
proc free_clock_nets {port} {
  set nets {}
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
  return $nets
}

proc clock_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} { lappend flops [$iterm getInst] }
  }
  return $flops
}

# Flops in the fan-in of a pin, through new logic only
proc sampled_flops {iterm} {
  global new_cells
  set found {}
  set seen [dict create]
  set pending [list [list [$iterm getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set source [driver $net]
    if {$source eq ""} continue
    set inst [$source getInst]
    if {[is_flop $inst]} {
      if {![dict exists $new_cells [$inst getName]]} { lappend found $inst }
      continue
    }
    if {![dict exists $new_cells [$inst getName]] || $depth >= 8} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend pending [list [$input getNet] [expr {$depth + 1}]] }
    }
  }
  return $found
}

set hooked_gates {}
set hooked_nets [dict create]
foreach hook $hooks {
  lassign $hook iterm port
  set inst  [$iterm getInst]
  set place [center $inst]
  set free  [free_clock_nets $port]

  if {[is_gate $inst]} {
    # The other gates hang higher up and drive a buffered tree of their own.
    # A new gate drives its flops with no buffer, so it hangs on a leaf of the
    # free-running tree, which gives its flops about the arrival of the
    # registers around them.
    set candidates {}
    foreach net $free {
      if {[llength [clock_loads $net]]} { lappend candidates $net }
    }
    set reason "free-running leaf, for a gate that drives its flops directly"
    lappend hooked_gates $inst
  } else {
    set candidates {}
    foreach net $free {
      if {[llength [clock_loads $net]]} { lappend candidates $net }
    }
    set reason "free-running leaf"
    set sampled {}
    foreach flop [sampled_flops [find_iterm $inst D]] {
      set net [[$flop findITerm CLK] getNet]
      if {$net in $candidates && [net_distance $net $place $inst] <= $sample_reach} { lappend sampled $net }
    }
    if {[llength $sampled]} {
      set candidates [lsort -unique $sampled]
      set reason "leaf of a sampled register"
    }
  }
  # No start net may gain more than one new clock pin
  set candidates [lmap net $candidates { expr {[dict exists $hooked_nets [$net getName]] ? [continue] : $net} }]
  if {![llength $candidates]} { error "eco1: no clock net for [$inst getName] under [$port getName]" }

  set best ""
  set best_distance 1e9
  foreach net $candidates {
    set reach [net_distance $net $place $inst]
    if {$reach < $best_distance} {
      set best $net
      set best_distance $reach
    }
  }
  connect $iterm $best
  dict set hooked_nets [$best getName] 1
  note [format "clock %s/%s: %s (%s), %.1f um away" [$inst getName] [[$iterm getMTerm] getName] [$best getName] $reason $best_distance]
}

# Every input of a new cell but its scan pins must be driven by now
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ([is_flop $inst] && [[$iterm getMTerm] getName] in {SI SE})} continue
    if {[$iterm getNet] eq "NULL"} { error "eco1: input $name/[[$iterm getMTerm] getName] is open" }
  }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------


set chain_count [expr {$core_chains + 1}]
set chains {}
set chain_places {}
set chain_leaves {}
for {set number 0} {$number < $chain_count} {incr number} {
  set chain [trace_chain $number]
  lappend chains $chain
  lappend chain_places [lmap flop $chain { center $flop }]
  lappend chain_leaves [lmap flop $chain { clock_leaf $flop }]
}
note "chains before: [lmap chain $chains { llength $chain }]"

proc balanced {lengths} {
  global chain_balance
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
  expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean <= $chain_balance}
}

# Nets that drive scan enables
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] eq "NULL" || ![is_flop $inst] || [dict exists $new_cells [$inst getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL"} { dict set enable_nets [$net getName] $net }
}

set new_flops {}
dict for {name inst} $new_cells {
  if {[$inst findITerm SI] ne "NULL"} { lappend new_flops $inst }
}

# One new buffer drives the scan enables of all new flops, so that the start
# net that feeds it gains one input and no flop input
if {[llength $new_flops]} {
  set sum_x 0
  set sum_y 0
  foreach flop $new_flops {
    lassign [center $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle [list [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]]

  set enable_source ""
  set enable_distance 1e9
  dict for {name net} $enable_nets {
    set reach [net_distance $net $middle]
    if {$reach < $enable_distance} {
      set enable_source $net
      set enable_distance $reach
    }
  }
  if {$enable_source eq ""} { error "eco1: no scan enable net to take" }

  set enable_buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] eco1_scan_enable_buffer]
  dict set new_cells eco1_scan_enable_buffer $enable_buffer
  place_at $enable_buffer {*}$middle
  set enable [odb::dbNet_create $block eco1_scan_enable]
  lappend new_nets $enable
  connect [find_iterm $enable_buffer A] $enable_source
  connect [find_iterm $enable_buffer Y] $enable
  note [format "scan enable: %s drives %d new flops from %s (%.1f um)" $scan_enable_buffer [llength $new_flops] \
    [$enable_source getName] $enable_distance]
}

foreach flop $new_flops {
  set place [center $flop]
  connect [find_iterm $flop SE] $enable

  # Between two flops of a chain of its own clock, where the detour and the
  # new leaf hops cost least and the clk chains stay balanced
  set port [clock_port [find_iterm $flop CLK]]
  if {$port ni {clk reg_clk}} { error "eco1: [$flop getName] is clocked from '$port'" }
  set numbers [list $register_chain]
  if {$port eq "clk"} {
    set numbers {}
    for {set number 0} {$number < $chain_count} {incr number} {
      if {$number != $register_chain} { lappend numbers $number }
    }
  }
  set core_lengths [lmap number $numbers { llength [lindex $chains $number] }]
  set leaf [clock_leaf $flop]
  set position {}
  set best_cost 1e9
  foreach number $numbers {
    set lengths [lmap other $numbers { expr {[llength [lindex $chains $other]] + ($other == $number)} }]
    if {$port eq "clk" && ![balanced $lengths]} continue
    set places [lindex $chain_places $number]
    set leaves [lindex $chain_leaves $number]
    for {set index 0} {$index < [llength $places] - 1} {incr index} {
      set before [lindex $places $index]
      set after  [lindex $places [expr {$index + 1}]]
      set detour [expr {[distance $before $place] + [distance $place $after] - [distance $before $after]}]
      set before_leaf [lindex $leaves $index]
      set after_leaf  [lindex $leaves [expr {$index + 1}]]
      set hops [expr {($before_leaf ne $leaf) + ($leaf ne $after_leaf) - ($before_leaf ne $after_leaf)}]
      set cost [expr {$detour + $leaf_hop_cost * $hops}]
      if {$cost < $best_cost} {
        set position [list $number $index]
        set best_cost $cost
      }
    }
  }
  if {![llength $position]} { error "eco1: no chain position for [$flop getName]" }
  lassign $position number index
  set chain [lindex $chains $number]
  set before [lindex $chain $index]
  set after  [lindex $chain [expr {$index + 1}]]
  set scan_input [find_iterm $after SI]
  connect [find_iterm $flop SI] [$scan_input getNet]
  set output [[find_iterm $flop QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco1_scan_[llength $new_nets]"]
    lappend new_nets $output
    connect [find_iterm $flop QN] $output
  }
  connect $scan_input $output
  set at [expr {$index + 1}]
  lset chains $number [linsert $chain $at $flop]
  lset chain_places $number [linsert [lindex $chain_places $number] $at $place]
  lset chain_leaves $number [linsert [lindex $chain_leaves $number] $at $leaf]
  note [format "scan %s: chain %d between %s and %s (cost %.1f um)" [$flop getName] $number \
    [$before getName] [$after getName] $best_cost]
}
note "chains after: [lmap chain $chains { llength $chain }]"

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

# Start cells are locked while the new ones are legalized, and then take their
# old status again
proc legalize {} {
  global start_cells
  set block [ord::get_db_block]
  dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $entry 3] }
  }
}

proc check_start_cells {} {
  global start_cells removed
  set block [ord::get_db_block]
  set gone [lmap entry $removed { lindex $entry 0 }]
  set moved 0
  set changed 0
  dict for {name entry} $start_cells {
    lassign $entry master x y status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {$name ni $gone} { error "eco1: start cell $name is gone" }
      continue
    }
    if {[$inst getLocation] ne [list $x $y]} { incr moved }
    if {[[$inst getMaster] getName] ne $master} { incr changed }
  }
  if {$moved || $changed} { error "eco1: $moved start cells moved and $changed resized" }
}

legalize

# ------------------------------------------------------------------------------
# Gated clocks
# ------------------------------------------------------------------------------

# A new gate drives its flops directly while their clock slew at the slow
# corner stays within the tree's limit, and is sized up until it does. Past
# the largest size or the fanout limit one clock buffer takes the flops.
proc worst_clock_slew {net} {
  set worst 0.0
  foreach flop [clock_loads $net] {
    set worst [expr {max($worst, [get_property [get_pins [$flop getName]/CLK] slew_max])}]
  }
  return $worst
}

foreach gate $hooked_gates {
  set net [[find_iterm $gate GCLK] getNet]
  if {$net eq "NULL"} { error "eco1: new gate [$gate getName] drives nothing" }
  $net setSigType CLOCK
  set fanout [llength [clock_loads $net]]
  estimate_parasitics -placement
  set slew [worst_clock_slew $net]
  set size [lsearch $gate_sizes [[$gate getMaster] getName]]
  while {$fanout <= $gate_fanout_limit && $slew > $clock_max_slew && $size >= 0 && $size < [llength $gate_sizes] - 1} {
    incr size
    $gate swapMaster [$db findMaster [lindex $gate_sizes $size]]
    legalize
    estimate_parasitics -placement
    set slew [worst_clock_slew $net]
  }
  if {$slew > $clock_max_slew || $fanout > $gate_fanout_limit} {
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers end]] "eco1_[$gate getName]_buffer"]
    set branch [odb::dbNet_create $block "eco1_[$gate getName]_clock"]
    $branch setSigType CLOCK
    dict set new_cells [$buffer getName] $buffer
    lappend new_nets $branch
    set sum_x 0
    set sum_y 0
    foreach flop [clock_loads $net] {
      connect [find_iterm $flop CLK] $branch
      lassign [center $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    connect [find_iterm $buffer A] $net
    connect [find_iterm $buffer Y] $branch
    place_at $buffer [expr {$sum_x / $fanout}] [expr {$sum_y / $fanout}]
    legalize
    estimate_parasitics -placement
    set slew [worst_clock_slew $branch]
    note "gate [$gate getName]: $fanout flops behind the buffer [$buffer getName]"
  }
  note [format "gate %s: %s drives %d flops, clock slew %.1f ps at slow" [$gate getName] [[$gate getMaster] getName] $fanout $slew]
}

# ------------------------------------------------------------------------------
# Gate arrival
# ------------------------------------------------------------------------------

# A gate that drives its flops directly adds its own delay to the leaf's, so
# its flops come late against their neighbours. The gate moves to the net of
# its clock's free tree, among those within reach, that brings its flops
# nearest to the mean arrival of the start flops around them.
proc mean_arrival {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [rising_arrival [$flop getName]/CLK slow]}]
  }
  expr {$sum / [llength $flops]}
}

foreach gate $hooked_gates {
  set gate_place [center $gate]
  set clock_pin [find_iterm $gate CLK]
  set port_name [clock_port $clock_pin]
  set port [$block findBTerm $port_name]
  set gated [clock_loads [[find_iterm $gate GCLK] getNet]]
  set neighbours {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [dict exists $new_cells [$inst getName]]} continue
    if {[distance [center $inst] $gate_place] > $gate_reach} continue
    if {[clock_port [$inst findITerm CLK]] ne $port_name} continue
    lappend neighbours $inst
  }
  if {![llength $neighbours]} { error "eco1: no start flop within $gate_reach um of [$gate getName]" }

  estimate_parasitics -placement
  set target [mean_arrival $neighbours]
  set through [expr {[mean_arrival $gated] - [rising_arrival [$gate getName]/CLK slow]}]

  set best ""
  set best_error 1e9
  foreach net [free_clock_nets $port] {
    set nearest ""
    set nearest_distance 1e9
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $gate} continue
      set reach [distance [center [$iterm getInst]] $gate_place]
      if {$reach < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $reach
      }
    }
    if {$nearest eq "" || $nearest_distance > $gate_reach} continue
    set arrival [rising_arrival [[$nearest getInst] getName]/[[$nearest getMTerm] getName] slow]
    set error [expr {abs($arrival + $through - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} { error "eco1: no clock net within $gate_reach um of [$gate getName]" }
  set before [mean_arrival $gated]
  connect $clock_pin $best
  estimate_parasitics -placement
  note [format "gate %s: on %s, its flops at %.1f ps (%.1f on the first net), the %d start flops around it at %.1f ps" \
    [$gate getName] [$best getName] [mean_arrival $gated] $before [llength $neighbours] $target]
}

check_start_cells
check_placement -verbose

# ------------------------------------------------------------------------------
# Global route of the changed nets
# ------------------------------------------------------------------------------

dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
foreach net $new_nets { touch $net }

global_connect
set congestion $reports/10_eco1_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}
if {$overflow > $eco_overflow_edges} { error "eco1: $overflow gcell edges overflow, more than $eco_overflow_edges" }
note "$overflow gcell edges over the reserve"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set file [open $results/10_eco1_nets.txt w]
puts $file "# generated by flow/eco1_place.tcl: nets whose pins changed"
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $file $name }
}
close $file

set file [open $results/10_eco1_cells.txt w]
puts $file "# generated by flow/eco1_place.tcl: added and removed cells"
dict for {name inst} $new_cells { puts $file [list added $name [[$inst getMaster] getName]] }
foreach entry $removed { puts $file [list removed {*}$entry] }
close $file

note "[dict size $touched] nets changed"
close $record
save_stage 10_eco1_place
puts [format "eco1: placement took %d s" [expr {[clock seconds] - $start_time}]]
