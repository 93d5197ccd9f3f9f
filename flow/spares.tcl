# ==============================================================================
# spares.tcl  Spare-cell clusters placed after global placement
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc database_units {microns} { expr {round($microns * $::dbu)} }
proc microns {value} { expr {$value / double($::dbu)} }

# ------------------------------------------------------------------------------
# Standard-cell area
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_right  [$core xMax]
set core_top    [$core yMax]

# Macros and their keep-outs
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}

proc on_row {x y} {
  foreach row $::rows {
    lassign $row x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

proc in_obstacle {x y} {
  foreach box $::obstacles {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return 1 }
  }
  return 0
}

# Samples every step over the core that lie on a row and outside every keep-out
set step [database_units $spare_sample]
set samples {}
for {set y $core_bottom} {$y <= $core_top} {incr y $step} {
  set spans {}
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$y >= $y1 && $y <= $y2} { lappend spans [list $x1 $x2] }
  }
  if {![llength $spans]} continue
  for {set x $core_left} {$x <= $core_right} {incr x $step} {
    set inside 0
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set inside 1
        break
      }
    }
    if {$inside && ![in_obstacle $x $y]} { lappend samples [list $x $y] }
  }
}
if {![llength $samples]} { error "spares: the core has no free standard-cell area" }

# ------------------------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------------------------

# Diamonds of the radius tile the core: rows of centres one radius apart, two
# radii apart within a row, odd rows shifted by one radius
set radius [database_units $spare_radius]
set centres {}
for {set index 0} {$core_bottom + $index * $radius <= $core_top} {incr index} {
  set y [expr {$core_bottom + $index * $radius}]
  for {set x [expr {$core_left + ($index % 2) * $radius}]} {$x <= $core_right} {incr x [expr {2 * $radius}]} {
    lappend centres [list $x $y]
  }
}
set pattern_count [llength $centres]

# A centre in a keep-out or off the rows goes to the nearest point of a row
# outside every keep-out
set moved 0
set placed {}
foreach centre $centres {
  lassign $centre x y
  if {[on_row $x $y] && ![in_obstacle $x $y]} {
    lappend placed $centre
    continue
  }
  set best ""
  set best_distance 1e18
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    set px [expr {min(max($x, $x1), $x2)}]
    set py [expr {min(max($y, $y1), $y2)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance && ![in_obstacle $px $py]} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "spares: no free point for the centre at [microns $x] [microns $y]" }
  lappend placed $best
  incr moved
}
set centres $placed

# Clusters are added at the worst sample until every sample lies within reach
set distances {}
foreach sample $samples {
  lassign $sample x y
  set nearest 1e18
  foreach centre $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  lappend distances $nearest
}
set reach [database_units $spare_reach]
set added 0
while 1 {
  set worst -1
  set worst_index 0
  set index 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $reach} break
  lassign [lindex $samples $worst_index] cx cy
  lappend centres [list $cx $cy]
  incr added
  set updated {}
  foreach sample $samples distance $distances {
    lassign $sample x y
    lappend updated [expr {min($distance, abs($x - $cx) + abs($y - $cy))}]
  }
  set distances $updated
}
puts [format "spares: %d centres of the pattern, %d moved off keep-outs, %d added, every sample within %.1f um" \
  $pattern_count $moved $added [microns $worst]]

# ------------------------------------------------------------------------------
# Scan links and scan-enable nets
# ------------------------------------------------------------------------------

# The scan input that a net reaches, directly or through the buffers and
# inverters that timing-driven placement puts on a long hop
proc next_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  if {$depth == 0} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV|HB|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set found [next_scan_input $output [expr {$depth - 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

# Links from one clk chain flop to the next, in stitching order. A
# synchronizer's first stage keeps its link to the second.
set links {}
for {set number 0} {$number < $core_chains} {incr number} {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set previous ""
  while 1 {
    set input [next_scan_input $net 16]
    if {$input eq ""} break
    set flop [$input getInst]
    if {$previous ne "" && ![regexp {stage1_q} [$previous getName]]} {
      lappend links [list $number $previous $input {*}[$previous getLocation] {*}[$flop getLocation]]
    }
    set previous $flop
    set net [[$flop findITerm QN] getNet]
  }
}
if {![llength $links]} { error "spares: no clk chain link found" }

set enables {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lappend enables [list {*}[$inst getLocation] [$iterm getNet]]
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set cluster_width 0
set cluster_area 0.0
foreach {kind master_name} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no cell $master_name" }
  incr cluster_width [$master getWidth]
  set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set held {}
set chain_spares [dict create]
set report [open $::env(FLOW_REPORTS)/4_spares.txt w]
puts $report [format "%-10s %9s %9s  %-5s %8s  %s" cluster x_um y_um chain link_um "scan link"]
set number 0
foreach centre $centres {
  lassign $centre cx cy
  set cluster [format "%sc%02d" $spare_prefix $number]

  # Cells side by side on the centre's row, as near the centre as the row allows
  set home ""
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2} {
      set home $row
      break
    }
  }
  if {$home eq ""} { error "spares: the centre at [microns $cx] [microns $cy] is on no row" }
  lassign $home x1 y1 x2 y2 row
  set site [[$row getSite] getWidth]
  set x [expr {$x1 + round(double($cx - $cluster_width / 2 - $x1) / $site) * $site}]
  set x [expr {max($x1, min($x, $x2 - $cluster_width))}]

  set tie_net [odb::dbNet_create $block ${cluster}_lo]
  set cells {}
  foreach {kind master_name} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${cluster}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y1
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    dict set cells $kind $inst
  }

  # Every logic input and the flop's D on the tie-low net
  set flop ""
  foreach {kind master_name} $spare_cells {
    set inst [dict get $cells $kind]
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
      set flop $inst
      [$inst findITerm D] connect $tie_net
      continue
    }
    if {[$master getType] eq "CORE_TIELOW"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    lappend held [$inst getName]
  }
  lappend held [$tie_net getName]

  # Clock before the tree, scan enable and chain
  [$flop findITerm CLK] connect $clock_net

  set best ""
  set best_distance 1e18
  foreach enable $enables {
    lassign $enable ex ey net
    set distance [expr {abs($ex - $cx) + abs($ey - $cy)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm SE] connect $best

  # The link whose straight line passes nearest the centre takes the flop.
  # Each link takes one spare at most.
  set best_index 0
  set best_distance 1e18
  set index 0
  foreach entry $links {
    lassign $entry chain before after ax ay bx by
    set dx [expr {double($bx - $ax)}]
    set dy [expr {double($by - $ay)}]
    set length [expr {$dx * $dx + $dy * $dy}]
    set along [expr {$length > 0 ? max(0.0, min(1.0, (($cx - $ax) * $dx + ($cy - $ay) * $dy) / $length)) : 0.0}]
    set distance [expr {hypot($ax + $along * $dx - $cx, $ay + $along * $dy - $cy)}]
    if {$distance < $best_distance} {
      set best_index $index
      set best_distance $distance
    }
    incr index
  }
  lassign [lindex $links $best_index] chain before input
  set after [$input getInst]
  set link_net [$input getNet]
  $input disconnect
  [$flop findITerm SI] connect $link_net
  set chain_net [odb::dbNet_create $block ${cluster}_chain]
  [$flop findITerm QN] connect $chain_net
  $input connect $chain_net
  set links [lreplace $links $best_index $best_index]
  dict incr chain_spares $chain

  puts $report [format "%-10s %9.3f %9.3f  %-5d %8.1f  %s -> %s" $cluster [microns $cx] [microns $cy] $chain [microns $best_distance] \
    [$before getName] [$after getName]]
  incr number
}
close $report

# Logic cells, tie cells and tie nets are held from here on. The flops are held
# once the clock tree stands, since the tree builder takes no held sink.
set_dont_touch $held

set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [expr {[dict exists $chain_spares $chain] ? [dict get $chain_spares $chain] : 0}]
}
puts [format "spares: %d clusters of %d cells, %.1f um2, %d cells and nets held, spare flops per clk chain %s" \
  $number [expr {[llength $spare_cells] / 2}] [expr {$number * $cluster_area}] [llength $held] [join $chains { }]]
