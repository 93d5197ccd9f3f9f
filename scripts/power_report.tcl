# ==============================================================================
# power_report.tcl  Power of one operating point on a final layout
# ==============================================================================

proc fail {text} {
  puts "FAIL  $text"
  puts "power report: failed"
  exit 1
}

foreach name {POWER_SETTINGS POWER_DEF POWER_SDC POWER_ACTIVITY POWER_SCOPE POWER_POINT POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {POWER_SETTINGS POWER_DEF POWER_SDC POWER_ACTIVITY} {
  if {![file readable $::env($name)]} { fail "$::env($name) cannot be read" }
}

source [file dirname $::env(POWER_SETTINGS)]/load.tcl

set point $::env(POWER_POINT)
set minimum_share 0.95

# Planning figures per macro master, in mW
set planned [expr {[info exists ::env(POWER_MACRO_MW)] ? $::env(POWER_MACRO_MW) : ""}]
if {[llength $planned] % 2} { fail "POWER_MACRO_MW is not a list of master and mW: $planned" }

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------

# Typical corner for the power, slow corner for the leakage at SS
define_corners typical slow
read_libraries TT typical
read_libraries SS slow
read_physical
if {[catch {read_def $::env(POWER_DEF)} message]} { fail "the layout cannot be read: $message" }

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  if {![file readable $::env(POWER_SPEF)]} { fail "the parasitics $::env(POWER_SPEF) cannot be read" }
  foreach corner {typical slow} {
    if {[catch {read_spef -corner $corner $::env(POWER_SPEF)} message]} {
      fail "the parasitics $::env(POWER_SPEF) cannot be read: $message"
    }
  }
  set parasitics "read from $::env(POWER_SPEF)"
} else {
  set rules $platform_dir/rcx_patterns.rules
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    fail "extraction with $rules failed: $message"
  }
  set parasitics "extracted with $rules"
}

if {[catch {read_sdc $::env(POWER_SDC)} message]} { fail "the constraints cannot be read: $message" }
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

if {[catch {read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)} message]} {
  fail "the activity $::env(POWER_ACTIVITY) cannot be read: $message"
}

# Every connected signal pin of a cell counts, clock pins among them. The
# pins of an ungated clock network take the clock's own activity, which the
# run gives them too, and every other pin must take the run's.
set pins 0
set annotated 0
set clocked 0
set missing {}
set unannotated [open [file rootname $::env(POWER_REPORT)]_unannotated.txt w]
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    if {[get_property $pin direction] ni {input output inout}} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "saif"} {
      incr annotated
    } elseif {$origin eq "clock"} {
      incr clocked
    } else {
      puts $unannotated "[get_full_name $pin] $origin"
      if {[llength $missing] < 5} { lappend missing [get_full_name $pin] }
    }
  }
}
close $unannotated
set share [expr {$pins ? double($annotated + $clocked) / $pins : 0.0}]
puts [format "INFO  %s: activity of %d of %d pins (%.1f%%), %d from %s and %d from the clocks" $point \
  [expr {$annotated + $clocked}] $pins [expr {100.0 * $share}] $annotated [file tail $::env(POWER_ACTIVITY)] $clocked]
if {$share < $minimum_share} {
  fail [format "%s: the activity covers %.1f%% of the pins, less than %.0f%%, for example %s" \
    $point [expr {100.0 * $share}] [expr {100.0 * $minimum_share}] [join $missing ", "]]
}

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------

# {group {internal switching leakage total}} in mW. Every line of the report
# must be one that is known, so that a changed layout of it stops the script.
proc group_power {corner} {
  with_output_to_variable text [list report_power -corner $corner -digits 6]
  set number {[-+0-9.eE]+}
  set groups {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Group\s+Internal} $line] \
          || [regexp {^Power\s+Power} $line] || [regexp {^([-+0-9.]+%\s*)+$} $line]} continue
    if {[regexp "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+($number)\\s+($number)\\s+($number)\\s+($number)(\\s+\[-+0-9.\]+%)?\$" \
          $line -> group internal switching leakage total]} {
      dict set groups [string tolower $group] [lmap value [list $internal $switching $leakage $total] {expr {1000.0 * $value}}]
      continue
    }
    fail "unparsed line of the power report at $corner: $line"
  }
  foreach group {sequential combinational clock macro pad total} {
    if {![dict exists $groups $group]} { fail "the power report at $corner has no line for $group" }
  }
  return $groups
}

set typical [group_power typical]
set slow    [group_power slow]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spare cells, where a layout has them, and the clock buffers that drive
# nothing but spare flops, in mW at the typical corner
proc spare_power {} {
  global spare_prefix
  set spares [get_cells -quiet ${spare_prefix}*]
  if {![llength $spares]} { fail "no cell starts with $spare_prefix" }
  set leaves {}
  foreach buffer [get_cells -quiet clkbuf*] {
    set sinks [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] -filter "direction == input"]
    if {![llength $sinks]} continue
    set own 1
    foreach sink $sinks {
      if {![string match ${spare_prefix}* [get_full_name [get_cells -of_objects $sink]]]} { set own 0; break }
    }
    if {$own} { lappend leaves $buffer }
  }
  set number {[-+0-9.eE]+}
  set result {}
  foreach {group cells} [list spares $spares spare_clock $leaves] {
    set total 0.0
    if {[llength $cells]} {
      with_output_to_variable text [list report_power -corner typical -instances $cells -digits 6]
      set counted 0
      foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp "^($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)\$" $line -> internal switching leakage power name]} {
          set total [expr {$total + 1000.0 * $power}]
          incr counted
        }
      }
      if {$counted != [llength $cells]} { fail "the power report of $group has $counted lines for [llength $cells] cells" }
    }
    lappend result $group [llength $cells] $total
  }
  return $result
}

if {[info exists spare_prefix]} {
  set spare_report [open [file rootname $::env(POWER_REPORT)]_spares.txt w]
  foreach {group count mw} [spare_power] {
    puts $spare_report [format "%-24s %10.3f %6d cells" ${group}_mw $mw $count]
    puts [format "INFO  %s: %-18s %10.3f, %d cells" $point ${group}_mw $mw $count]
  }
  close $spare_report
}

# ------------------------------------------------------------------------------
# Planning figures of the macros
# ------------------------------------------------------------------------------

set planned_mw 0.0
set counts {}
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {$master ni $macro_masters} continue
  dict incr counts $master
  if {![dict exists $planned $master]} { fail "no planning figure for macro $master" }
  set planned_mw [expr {$planned_mw + [dict get $planned $master]}]
}
if {![dict size $counts]} { fail "the layout holds no macro of $macro_masters" }

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

proc mw {groups group kind} {
  lindex [dict get $groups $group] [lsearch {internal switching leakage total} $kind]
}

set macro_views  [mw $typical macro total]
set flops        [expr {[mw $typical sequential total] - [mw $typical sequential leakage]}]
set clock        [expr {[mw $typical clock total] - [mw $typical clock leakage]}]
set logic_other  [expr {[mw $typical combinational total] - [mw $typical combinational leakage] + [mw $typical pad total]}]
set leakage      [expr {[mw $typical total leakage] - [mw $typical macro leakage]}]
set leakage_ss   [expr {[mw $slow total leakage] - [mw $slow macro leakage]}]
set total        [expr {[mw $typical total total] + $planned_mw}]
set logic        [expr {$total - $macro_views - $planned_mw}]

set report [open $::env(POWER_REPORT) w]
puts $report [format "%-24s %s" point $point]
puts $report [format "%-24s %s" layout $::env(POWER_DEF)]
puts $report [format "%-24s %s" activity $::env(POWER_ACTIVITY)]
puts $report [format "%-24s %s" parasitics $parasitics]
puts $report [format "%-24s %s" macros [join [lmap {master count} $counts {format "%s x%d" $master $count}] ", "]]
foreach {item value} [list \
    macro_views_mw     $macro_views \
    macro_planned_mw   $planned_mw \
    flops_mw           $flops \
    clock_mw           $clock \
    logic_other_mw     $logic_other \
    leakage_mw         $leakage \
    total_mw           $total \
    logic_mw           $logic \
    leakage_ss_mw      $leakage_ss] {
  puts $report [format "%-24s %10.3f" $item $value]
  puts [format "INFO  %s: %-18s %10.3f" $point $item $value]
}
close $report

puts "power report: $point written to $::env(POWER_REPORT)"
