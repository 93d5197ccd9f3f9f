# ==============================================================================
# checks.tcl  Stage guards on macros and supplies
# ==============================================================================

# Every macro is fixed inside the core, on the manufacturing grid, clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach other $macros {
      if {[string compare $name [$other getName]] >= 0} continue
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {![llength $macros]} { lappend faults "the design has no macros" }
  foreach fault $faults { puts "macro fault: $fault" }
  if {[llength $faults]} { error "[llength $faults] macro faults" }
  puts "macros: [llength $macros] placed legally"
}

# Every supply pin is on its net, and each net is one connected grid
proc check_supplies {args} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  foreach pin [lrange $loose 0 9] { puts "unconnected supply pin: $pin" }
  if {[llength $loose]} { error "[llength $loose] supply pins are not on a supply net" }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "supplies: every supply pin is connected"
}
