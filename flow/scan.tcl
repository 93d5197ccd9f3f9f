# ==============================================================================
# scan.tcl  Scan flop swap, chain stitching, scan_en tree
# ==============================================================================

source [file dirname [info script]]/load.tcl

# The constraints are read after the swap, which would otherwise drop the
# path group on the replaced accumulator flops
read_libraries
read_db $::env(FLOW_RESULTS)/2_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# ------------------------------------------------------------------------------
# Swap flops for scan flops
# ------------------------------------------------------------------------------

# A scan flop has two pins more than its plain twin, so each flop is replaced
# by a new instance that takes over its nets, place and name
set swaps 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $name]} continue
  set scan_master [$db findMaster [dict get $scan_swap $name]]
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${flop_name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  incr swaps
}
puts "scan: $swaps flops swapped"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] is a [[$inst getMaster] getName], which has no scan twin"
  }
}

global_connect
constrain

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

global_placement -density $place_density

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate }
    }
    if {$driver eq ""} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

set domain_flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_swap]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domain_flops $source]} { error "scan: [$inst getName] is clocked from '$source'" }
  dict lappend domain_flops $source $inst
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A synchronizer's first stage is always followed by its own second stage, so
# no chain ends on it and the first stage feeds nothing but the second
proc chain_units {flops} {
  set by_name [dict create]
  foreach inst $flops { dict set by_name [$inst getName] $inst }
  set units {}
  dict for {name inst} $by_name {
    if {[regexp {stage2_q} $name] && [dict exists $by_name [regsub {stage2_q} $name stage1_q]]} continue
    set unit [list $inst]
    if {[regexp {stage1_q} $name]} {
      set second [regsub {stage1_q} $name stage2_q]
      if {![dict exists $by_name $second]} { error "scan: $name has no second stage $second" }
      lappend unit [dict get $by_name $second]
    }
    lassign [location $inst] x y
    lappend units [list $x $y $unit]
  }
  return $units
}

# Units sorted by x are cut into chains of equal flop count. Each chain runs
# north along its west half and back south along its east half, so that both
# ends lie near its pins on the south edge.
proc order_chains {units count} {
  set total 0
  foreach unit $units { incr total [llength [lindex $unit 2]] }
  set chains {}
  set current {}
  set filled 0
  set index 1
  foreach unit [lsort -integer -index 0 $units] {
    lappend current $unit
    incr filled [llength [lindex $unit 2]]
    if {$index < $count && $filled >= round(double($total) * $index / $count)} {
      lappend chains $current
      set current {}
      incr index
    }
  }
  lappend chains $current
  set ordered {}
  foreach chain $chains {
    set half [expr {[llength $chain] / 2}]
    set by_x [lsort -integer -index 0 $chain]
    set north [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    set flops {}
    foreach unit [concat $north $south] { lappend flops {*}[lindex $unit 2] }
    lappend ordered $flops
  }
  return $ordered
}

set chains [order_chains [chain_units [dict get $domain_flops clk]] $core_chains]
lappend chains {*}[order_chains [chain_units [dict get $domain_flops reg_clk]] 1]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set number 0
foreach chain $chains {
  set scan_in  [$block findBTerm "scan_in\[$number\]"]
  set scan_out [$block findBTerm "scan_out\[$number\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in\[$number\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    connect_pin $flop SI $net
    set net [[$flop findITerm QN] getNet]
  }

  # The tie cell or buffer that held scan_out low gives way to a buffer from
  # the chain's last flop
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { odb::dbInst_destroy [$iterm getInst] }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$number"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[location [lindex $chain end]]
  $buffer setPlacementStatus PLACED
  incr number
}

# Tie cells whose every load was a scan_out buffer
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} { set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] }
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}

set lengths [lmap chain $chains { llength $chain }]
puts "scan: [llength $chains] chains of $lengths flops"

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

# Halves a set of pins by x and y in turn until each set fits one buffer, and
# returns the sets
proc split_pins {pins limit {vertical 1}} {
  if {[llength $pins] <= $limit} { return [list $pins] }
  set index [expr {$vertical ? 0 : 1}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit [expr {!$vertical}]] \
         [split_pins [lrange $sorted $half end] $limit [expr {!$vertical}]]
}

# Each level puts one buffer at the centre of each set and returns the buffers'
# input pins for the level above
proc buffer_level {pins level} {
  global scan_buffer scan_enable_fanout
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_buffer]
  set inputs {}
  set count 0
  foreach group [split_pins $pins $scan_enable_fanout] {
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$count"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$count"]
    set x 0
    set y 0
    foreach pin $group {
      lassign $pin px py iterm
      connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $net
      incr x $px
      incr y $py
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [list {*}[$buffer getLocation] [$buffer findITerm A]]
    incr count
  }
  return $inputs
}

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [new_net scan_en]
  $scan_enable_port connect $scan_enable
}
set pins {}
foreach chain $chains {
  foreach flop $chain {
    lappend pins [list {*}[location $flop] [$flop findITerm SE]]
  }
}
set level 0
while {[llength $pins] > $scan_enable_fanout} {
  set pins [buffer_level $pins $level]
  incr level
}
foreach pin $pins {
  [lindex $pin 2] connect $scan_enable
}
puts "scan: scan_en drives [llength $pins] buffers of a $level-level tree"

global_connect
save_stage 3_scan
