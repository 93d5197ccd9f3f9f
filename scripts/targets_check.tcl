# ==============================================================================
# targets_check.tcl  SLVT share, accum_loop, port slacks and skews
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

set mode [expr {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne "" ? $::env(CHECK_MODE) : "func"}]
if {$mode ni {func shift}} {
  result 0 inputs "mode $mode is neither func nor shift"
  exit 1
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Release 1.2's targets, with margins in ps as {setup hold}. A file named by
# CHECK_TARGETS sets another configuration's, and a target left empty is not
# judged here.
set targets [dict create \
  slvt_share  0.35 \
  accum_loop  0 \
  block       {{} {}} \
  clock_skew  {} \
  port_skew   {} \
  ports       {link_outputs {0 0} link_credit {0 0} fig_inputs {0 0} fig_ready {0 0} reg_inputs {0 0} reg_outputs {0 0}}]

if {[info exists ::env(CHECK_TARGETS)] && $::env(CHECK_TARGETS) ne ""} {
  if {![file readable $::env(CHECK_TARGETS)] || [catch {source $::env(CHECK_TARGETS)} message]} {
    result 0 inputs "the targets $::env(CHECK_TARGETS) cannot be read"
    exit 1
  }
  note targets "[file tail $::env(CHECK_TARGETS)] in $mode mode"
}

# The margin of a check, setup or hold, from a {setup hold} pair
proc margin {pair} {
  lindex $pair [expr {$::check eq "setup" ? 0 : 1}]
}

proc at_least {margin} {
  format "at least %+.0f ps" $margin
}

set report [open $::env(CHECK_REPORT) w]

# ------------------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------------------

# The worst path of every group in this mode, exceptions included
set block_margin [margin [dict get $targets block]]
if {$block_margin ne ""} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    result 0 ${check}_$mode "no $check path in $mode mode"
  } else {
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set text [format "%+.1f ps at %s in %s mode, %s" $slack [get_full_name [get_property $worst endpoint]] $mode \
      [at_least $block_margin]]
    if {$check eq "hold" && !$::clock_tree_built} {
      note ${check}_$mode "$text, not judged before the clock tree"
    } else {
      result [expr {$slack >= $block_margin}] ${check}_$mode $text
    }
    puts $report "whole block, worst $check path at $corner in $mode mode\n"
    with_output_to_variable text [list report_checks -path_delay $delay -fields {slew capacitance fanout} -digits 1]
    puts $report $text
  }
}

# The port budgets, the loop and the cell mix are those of functional mode
if {$mode eq "shift"} {
  close $report
  puts "targets check at $corner in shift mode: [expr {$failed ? "$failed failed" : "passed"}]"
  exit [expr {$failed > 0}]
}

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

set slvt_limit [dict get $targets slvt_share]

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

  # The loop's slack must be positive, and at least its margin
  set loop_margin [dict get $targets accum_loop]
  if {$corner eq "SS"} {
    result [expr {$slack > 0 && $slack >= $loop_margin}] $loop_group \
      "$text, [expr {$loop_margin > 0 ? [at_least $loop_margin] : "above 0 ps"}]"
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
  link_outputs {output clk     {link_valid link_data[*]}}
  link_credit  {input  clk     {link_credit}}
  fig_inputs   {input  clk     {fig_valid fig_data[*]}}
  fig_ready    {output clk     {fig_ready}}
  reg_inputs   {input  reg_clk {reg_req reg_we reg_addr[*] reg_wdata[*]}}
  reg_outputs  {output reg_clk {reg_ack reg_rdata[*]}}
}

# Registers at the ports, by group and name
set port_registers [dict create]

dict for {group entry} $port_groups {
  lassign $entry direction clock patterns
  if {![dict exists $targets ports $group]} {
    result 0 $group "the targets give no margin for $group"
    continue
  }
  set group_margin [margin [dict get $targets ports $group]]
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
    set ends [port_ends $path $direction]
    set farthest [expr {max($farthest, [pin_distance {*}$ends])}]
    dict set port_registers $group [get_full_name [lindex $ends 1]] [lindex $ends 1]
  }

  set text [format "%s %+.1f ps at %s, register %s %.1f um from the pin, farthest %.1f um, %s" \
    $check $slack [get_full_name $port] [get_full_name $register] $distance $farthest [at_least $group_margin]]

  # Hold is repaired after the clock tree, so before it the slack is only shown
  if {$check eq "hold" && !$::clock_tree_built} {
    note $group "$text, not judged before the clock tree"
  } else {
    result [expr {$slack >= $group_margin}] $group $text
  }

  puts $report "$group, worst $check path at $corner\n"
  with_output_to_variable text [list report_checks -path_delay $delay $side $ports \
    -fields {slew capacitance fanout} -digits 1]
  puts $report $text
}

close $report

# ------------------------------------------------------------------------------
# Clock skew
# ------------------------------------------------------------------------------

# The spread of each clock's register arrivals, and how far a port's register
# lies from the mean of its clock, from which the port budgets count
set clock_skew_limit [dict get $targets clock_skew]
set port_skew_limit  [dict get $targets port_skew]

if {$clock_skew_limit ne "" || $port_skew_limit ne ""} {
  set arrivals [dict create]
  set means [dict create]
  foreach clock {clk reg_clk} {
    if {[catch {dict get [clock_sinks $clock] registers} registers] || ![dict size $registers]} {
      result 0 ${clock}_skew "no register arrival of $clock: $registers"
      continue
    }
    dict for {pin arrival} $registers {
      dict set arrivals [string range $pin 0 [expr {[string last / $pin] - 1}]] $arrival
    }
    set values [dict values $registers]
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    if {$clock_skew_limit eq ""} continue
    set text [format "%.1f ps, %.1f to %.1f ps over %d registers, limit %.0f ps" \
      [expr {$most - $least}] $least $most [dict size $registers] $clock_skew_limit]
    if {!$::clock_tree_built} {
      note ${clock}_skew "$text, not judged before the clock tree"
    } else {
      result [expr {$most - $least <= $clock_skew_limit}] ${clock}_skew $text
    }
  }

  # A clock gate that takes a port's enable sits earlier in the tree by
  # design, and its path is judged with the port's group, so only flops count
  if {$port_skew_limit ne "" && [dict size $means]} {
    set worst_offset -1.0
    set worst_text "no register at a port"
    set gates 0
    dict for {group registers} $port_registers {
      set clock [lindex [dict get $port_groups $group] 1]
      dict for {register cell} $registers {
        if {[string match ICG* [get_property $cell ref_name]]} {
          incr gates
          continue
        }
        if {![dict exists $arrivals $register] || ![dict exists $means $clock]} {
          result 0 port_skew "no $clock arrival at $register of $group"
          continue
        }
        set offset [expr {[dict get $arrivals $register] - [dict get $means $clock]}]
        if {abs($offset) > $worst_offset} {
          set worst_offset [expr {abs($offset)}]
          set worst_text [format "%+.1f ps from the %s mean at %s of %s" $offset $clock $register $group]
        }
      }
    }
    set text "$worst_text, limit [format %.0f $port_skew_limit] ps, clock gates not counted: $gates"
    if {!$::clock_tree_built} {
      note port_skew "$text, not judged before the clock tree"
    } else {
      result [expr {$worst_offset >= 0 && $worst_offset <= $port_skew_limit}] port_skew $text
    }
  }
}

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
