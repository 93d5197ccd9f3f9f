# ==============================================================================
# summary.tcl  Slack, cell and area summary of a stage
# ==============================================================================

# Worst and total negative slack of each path group in each scene, setup and
# hold, with the cell count and area, in one table. The accumulate loop is a
# group of func alone.
proc write_summary {stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set cells 0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  set file [open $::env(FLOW_REPORTS)/${stage}_slack.txt w]
  puts $file [format "cells %d  area_um2 %.1f" $cells $area]
  puts $file ""
  puts $file [format "%-12s %-10s %-6s %10s %10s %8s" group scene check wns_ps tns_ps failing]
  foreach group {clk reg_clk accum_loop} {
    set scenes [expr {$group eq "accum_loop" ? {slow fast} : {slow fast shift_slow shift_fast}}]
    foreach corner $scenes {
      foreach check {setup hold} delay {max min} {
        set worst ""
        foreach path [find_timing_paths -path_group $group -scenes $corner -path_delay $delay -group_path_count 1] {
          set worst [get_property $path slack]
        }
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_group $group -scenes $corner -path_delay $delay \
                        -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
          set total [expr {$total + [get_property $path slack]}]
          incr failing
        }
        if {$worst eq ""} {
          puts $file [format "%-12s %-10s %-6s %10s %10.1f %8d" $group $corner $check none $total $failing]
        } else {
          puts $file [format "%-12s %-10s %-6s %10.1f %10.1f %8d" $group $corner $check $worst $total $failing]
        }
      }
    }
  }
  close $file

  set file [open $::env(FLOW_REPORTS)/${stage}_slack.txt]
  puts [read $file]
  close $file
}

# Rising clock arrival at a pin, midway between early and late
proc rising_arrival {pin corner {clock clk}} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Insertion delay, skew, and the registers on port paths against their clock's
# mean arrival at each corner, which sign-off holds within 5% of the period
proc write_clock_report {stage} {
  set reports $::env(FLOW_REPORTS)
  report_clock_latency -digits 1 > $reports/${stage}_latency.txt
  report_clock_skew -digits 1 >> $reports/${stage}_latency.txt

  set registers [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [get_property $path endpoint] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [get_property $path startpoint] 1
  }
  set clock_pins [dict create]
  foreach pin [dict keys $registers] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {![string match {*DF*} [get_property $cell ref_name]]} continue
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    foreach clock {clk reg_clk} {
      with_output_to_variable text { report_arrival -scene slow -digits 3 $clock_pin }
      if {[string match "*($clock ^)*" $text]} { dict set clock_pins [get_full_name $clock_pin] $clock }
    }
  }

  set file [open $reports/${stage}_clocks.txt w]
  puts $file [format "%-8s %-6s %9s %9s %9s %9s %9s  %s" clock corner mean_ps min_ps max_ps port_ps bound_ps "worst port register"]
  foreach clock {clk reg_clk} {
    set period [get_property [get_clocks $clock] period]
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {$master in $::macro_masters || [string match ICG* $master]} continue
      lappend sinks $pin
    }
    foreach corner {slow fast} {
      set arrivals [lmap pin $sinks { rising_arrival $pin $corner $clock }]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set worst 0.0
      set worst_pin ""
      dict for {pin owner} $clock_pins {
        if {$owner ne $clock} continue
        set off [expr {abs([rising_arrival $pin $corner $clock] - $mean)}]
        if {$off > $worst} {
          set worst $off
          set worst_pin $pin
        }
      }
      puts $file [format "%-8s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $clock $corner $mean \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $worst [expr {max(0.05 * $period, 30.0)}] $worst_pin]
    }
  }
  puts $file ""
  puts $file "registers on port paths: [dict size $clock_pins]"
  close $file
}
