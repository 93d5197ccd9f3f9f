# ==============================================================================
# targets_check.tcl  SLVT share, accum_loop and port slacks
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

proc register_name {pin} {
  get_full_name [get_cells -of_objects $pin]
}

# Setup is judged at SS and hold at FF
set delay [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]

set report [open $::env(CHECK_REPORT) w]

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

set slvt_limit 0.35

# Taps, fillers and decaps have no function and no threshold of their own, so
# they count on neither side
if {$corner eq "SS"} {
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
}

# ------------------------------------------------------------------------------
# accum_loop
# ------------------------------------------------------------------------------

set loop_group accum_loop
set loop_paths [find_timing_paths -path_delay $delay -path_group $loop_group -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]

if {![llength $loop_paths]} {
  result 0 $loop_group "the group holds no path"
} else {
  set loop_worst [lindex $loop_paths 0]
  set slack [get_property $loop_worst slack]
  set failing 0
  foreach path $loop_paths {
    if {[get_property $path slack] <= 0} { incr failing }
  }
  set text [format "%s %+.1f ps over %d endpoints, %d failing, worst from %s" $check $slack \
    [llength $loop_paths] $failing [register_name [get_property $loop_worst startpoint]]]
  if {$corner eq "SS"} {
    result [expr {$slack > 0}] $loop_group $text
  } else {
    note $loop_group $text
  }

  # Start registers by bus
  set starts [dict create]
  foreach pin [get_fanin -to [lmap path $loop_paths {get_property $path endpoint}] -startpoints_only] {
    if {[get_property $pin is_port]} {
      dict incr starts [get_full_name $pin]
    } else {
      dict incr starts [regsub {(\[[0-9]+\])?\$.*$} [register_name $pin] {}]
    }
  }
  note $loop_group "starts at [join [lmap {name count} [lsort -stride 2 $starts] {format "%s (%d)" $name $count}] {, }]"

  puts $report "$loop_group, worst $check path at $corner\n"
  with_output_to_variable text [list report_checks -path_delay $delay -path_group $loop_group \
    -fields {slew capacitance fanout} -digits 1]
  puts $report $text
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Manhattan distance in um from the centre of a port's pin shapes to the centre
# of a register
proc pin_distance {port register} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [box_centre [[sta::sta_to_db_port $port] getBBox]] port_x port_y
  lassign [box_centre [[sta::sta_to_db_inst $register] getBBox]] cell_x cell_y
  expr {(abs($port_x - $cell_x) + abs($port_y - $cell_y)) / $scale}
}

# The port of a port path and the register at its other end
proc port_ends {path direction} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  if {$direction eq "input"} {
    list [get_ports [get_full_name $start]] [get_cells -of_objects $end]
  } else {
    list [get_ports [get_full_name $end]] [get_cells -of_objects $start]
  }
}

set port_groups {
  link_outputs {output {link_valid link_data[*]}}
  link_credit  {input  {link_credit}}
  fig_inputs   {input  {fig_valid fig_data[*]}}
  fig_ready    {output {fig_ready}}
  reg_inputs   {input  {reg_req reg_we reg_addr[*] reg_wdata[*]}}
  reg_outputs  {output {reg_ack reg_rdata[*]}}
}

dict for {group entry} $port_groups {
  lassign $entry direction patterns
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    result 0 $group "no port matches $patterns"
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $delay $side $ports -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    result 0 $group "no $check path at $patterns"
    continue
  }

  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  lassign [port_ends $worst $direction] port register
  set distance [pin_distance $port $register]

  set farthest 0.0
  foreach path $paths {
    set farthest [expr {max($farthest, [pin_distance {*}[port_ends $path $direction]])}]
  }

  set text [format "%s %+.1f ps at %s, register %s %.1f um from the pin, farthest %.1f um" \
    $check $slack [get_full_name $port] [get_full_name $register] $distance $farthest]

  # Hold is repaired after the clock tree, so before it the slack is only shown
  if {$check eq "hold" && !$::clock_tree_built} {
    note $group "$text, not judged before the clock tree"
  } else {
    result [expr {$slack >= 0}] $group $text
  }

  puts $report "$group, worst $check path at $corner\n"
  with_output_to_variable text [list report_checks -path_delay $delay $side $ports \
    -fields {slew capacitance fanout} -digits 1]
  puts $report $text
}

close $report

# ------------------------------------------------------------------------------
# OCV derate
# ------------------------------------------------------------------------------

# The derates scale every cell and net delay of a register-to-register path, so
# the worst loop path's arrival without them shows the factor at work. Removing
# them is the last step of the session.
set ocv_least 0.05

if {![llength $loop_paths]} {
  result 0 ocv_derate "no $loop_group path to measure the derate on"
} else {
  set arrival [get_property $loop_worst arrival]
  set start   [get_property $loop_worst startpoint]
  set end     [get_property $loop_worst endpoint]
  unset_timing_derate
  set plain [get_property [lindex [find_timing_paths -path_delay $delay -from $start -to $end] 0] arrival]
  set factor [expr {$arrival / $plain}]
  set ocv [expr {$corner eq "SS" ? $factor - 1.0 : 1.0 - $factor}]
  result [expr {$ocv >= $ocv_least - 0.0005}] ocv_derate \
    [format "%s factor %.3f on the worst %s path (%.1f ps, %.1f ps without derates), %.0f%% wanted" \
       [dict get {SS late FF early} $corner] $factor $loop_group $arrival $plain [expr {100 * $ocv_least}]]
}

puts "targets check at $corner: [expr {$failed ? "$failed failed" : "passed"}]"
exit [expr {$failed > 0}]
