# ==============================================================================
# stage_timing.tcl  Timing session on one layout stage and corner
# ==============================================================================

foreach name {CHECK_SETTINGS CHECK_DEF CHECK_SDC CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  inputs                 $name is not set"
    exit 1
  }
}
foreach name {CHECK_SETTINGS CHECK_DEF CHECK_SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL  inputs                 $::env($name) cannot be read"
    exit 1
  }
}
if {$::env(CHECK_CORNER) ni {SS FF}} {
  puts "FAIL  inputs                 corner $::env(CHECK_CORNER) is neither SS nor FF"
  exit 1
}

source $::env(CHECK_SETTINGS)
source [file dirname $::env(CHECK_SETTINGS)]/load.tcl

set corner $::env(CHECK_CORNER)

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

# The macros have one typical view, which serves both corners with its own derate
proc read_corner_libraries {corner} {
  global platform_dir macro_masters
  set library_dir $platform_dir/lib/NLDM
  foreach vt {LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
  foreach macro $macro_masters {
    read_liberty $library_dir/$macro.lib
  }
}

# ------------------------------------------------------------------------------
# Clock tree presence
# ------------------------------------------------------------------------------

# The most pins that one net of a clock's network drives, following buffers,
# inverters and clock gates from the port. Before the tree a single net drives
# thousands of registers, and a built tree keeps every net to a leaf cluster.
proc largest_clock_fanout {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return 0 }
  set largest 0
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CKINV|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  return $largest
}

proc clock_tree_present {} {
  set cluster_limit 128
  expr {[largest_clock_fanout clk] <= $cluster_limit && [largest_clock_fanout reg_clk] <= $cluster_limit}
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

read_corner_libraries $corner
read_physical
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  puts "FAIL  inputs                 the layout cannot be read: $message"
  exit 1
}

set stage_name [file rootname [file tail $::env(CHECK_DEF)]]
set ::clock_tree_built [clock_tree_present]

proc load_parasitics {} {
  global platform_dir clock_layer_bottom parasitics
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)] || [catch {read_spef $::env(CHECK_SPEF)} message]} {
      puts "FAIL  inputs                 the parasitics $::env(CHECK_SPEF) cannot be read"
      exit 1
    }
    set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
  } else {
    source $platform_dir/setRC.tcl
    if {[info exists clock_layer_bottom]} {
      set_wire_rc -clock -layer $clock_layer_bottom
    }
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# The port delays count from the register nearest the mean clock arrival, which
# the constraints pick as they are read, so the wires are loaded before them.
# They are loaded again after, because the constraints' set_load is timed
# wrongly until then.
load_parasitics
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "FAIL  inputs                 the constraints cannot be read: $message"
  exit 1
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
load_parasitics

puts [format "INFO  stage %s at %s, clocks %s, parasitics %s" $stage_name $corner \
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] $parasitics]

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Rising-edge arrival of a clock at a pin, midway between early and late, in ps.
# The arrival report is read because it is the router's public form of it.
proc rising_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]: [string trim $text]"
  }
  expr {($early + $late) / 2.0}
}

# {registers {pin ps ..} macros {pin ps ..}} for the clock pins that a clock
# reaches. A register-file macro has a read and a write clock, both listed.
proc clock_sinks {clock} {
  global macro_masters
  set registers {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master in $macro_masters} continue
    lappend registers [get_full_name $pin] [rising_arrival $clock $pin]
  }

  set macros {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $macro_masters} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
      if {[catch {rising_arrival $clock $pin} arrival]} continue
      lappend macros [get_full_name $pin] $arrival
    }
  }
  list registers $registers macros $macros
}
