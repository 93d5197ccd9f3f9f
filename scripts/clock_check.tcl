# ==============================================================================
# clock_check.tcl  Clock insertion delay, skew and macro advance
# ==============================================================================

source [file dirname [info script]]/stage_timing.tcl

set failed 0

proc result {ok item text} {
  global failed
  if {!$ok} { incr failed }
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

proc note {item text} {
  puts [format "INFO  %-22s %s" $item $text]
}

proc advance_text {pin advance} {
  format "%s %.1f ps %s the register mean" $pin [expr {abs($advance)}] [expr {$advance >= 0 ? "ahead of" : "behind"}]
}

if {!$::clock_tree_built} {
  result 0 clock_tree "$stage_name has no clock tree (a clock net drives [largest_clock_fanout clk] pins)"
  puts "clock check at $corner: failed"
  exit 1
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# The macro clock pins should lead the registers' mean by about 50 ps at SS.
# Below 30 ps the macro inputs miss hold again, and beyond 70 ps the paths into
# the macros lose the setup margin that their budget assumes.
set skew_limit    50.0
set advance_least 30.0
set advance_most  70.0

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

proc statistics {arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set table [open $::env(CHECK_REPORT) w]
puts $table [format "%-8s %-7s %7s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]

foreach clock {clk reg_clk} {
  if {[catch {clock_sinks $clock} sinks]} {
    result 0 arrivals $sinks
    continue
  }
  set registers [dict get $sinks registers]
  if {![dict size $registers]} {
    result 0 arrivals "$clock reaches no register"
    continue
  }
  lassign [statistics $registers] least mean most
  set skew [expr {$most - $least}]
  puts $table [format "%-8s %-7s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [dict size $registers] $least $mean $most $skew]

  set label [format "%s insertion" $clock]
  note $label [format "%.1f ps mean, %.1f to %.1f ps over %d registers" $mean $least $most [dict size $registers]]

  set label [format "%s skew" $clock]
  if {$clock eq "clk" && $corner eq "SS"} {
    result [expr {$skew <= $skew_limit}] $label [format "%.1f ps, limit %.0f ps" $skew $skew_limit]
  } else {
    note $label [format "%.1f ps, no limit at %s" $skew $corner]
  }

  # Macro clock pins against the registers' mean
  dict for {pin arrival} [dict get $sinks macros] {
    set advance [expr {$mean - $arrival}]
    puts $table [format "%-8s %-7s %7s %9.1f %9s %9s %9s  %s" $clock $corner macro $arrival - - - [advance_text $pin $advance]]
    if {$corner eq "SS"} {
      result [expr {$advance >= $advance_least && $advance <= $advance_most}] macro_advance \
        [format "%s, %.0f to %.0f ps ahead wanted" [advance_text $pin $advance] $advance_least $advance_most]
    } else {
      note macro_advance [advance_text $pin $advance]
    }
  }
  if {$clock eq "clk" && ![dict size [dict get $sinks macros]]} {
    result 0 macro_advance "clk reaches no macro clock pin"
  }
}

close $table
puts "clock check at $corner: [expr {$failed ? "$failed failed" : "passed"}]"
exit [expr {$failed > 0}]
