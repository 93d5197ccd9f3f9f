# ==============================================================================
# targets_check.tcl  SLVT share and accum_loop setup slack
# ==============================================================================

source [file dirname [info script]]/stage_timing.tcl

set failed 0

proc result {ok item text} {
  global failed
  if {!$ok} { incr failed }
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

set slvt_limit 0.35
set loop_group accum_loop

if {$corner ne "SS"} {
  result 0 inputs "the targets are judged at SS, not $corner"
  exit 1
}

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

# Taps, fillers and decaps have no function and no threshold of their own, so
# they count on neither side
set cells 0
set slvt_cells 0
set physical_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    incr physical_cells
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
set share [expr {$cells ? double($slvt_cells) / $cells : 1.0}]
result [expr {$cells > 0 && $share <= $slvt_limit}] slvt_share \
  [format "%d of %d cells (%.1f%%), limit %.0f%%; %d physical cells not counted" \
     $slvt_cells $cells [expr {100 * $share}] [expr {100 * $slvt_limit}] $physical_cells]

# ------------------------------------------------------------------------------
# accum_loop setup slack
# ------------------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -path_group $loop_group -group_path_count 100000 -endpoint_path_count 1]
if {![llength $paths]} {
  result 0 $loop_group "the constraints define no path in the group"
} else {
  set worst 1e9
  set failing 0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { incr failing }
  }
  result [expr {$worst > 0}] $loop_group \
    [format "worst setup slack %.1f ps over %d endpoints, %d failing" $worst [llength $paths] $failing]
}

report_checks -path_delay max -path_group $loop_group -fields {slew capacitance fanout} -digits 1 > $::env(CHECK_REPORT)

puts "targets check: [expr {$failed ? "$failed failed" : "passed"}]"
exit [expr {$failed > 0}]
