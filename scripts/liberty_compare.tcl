# ==============================================================================
# liberty_compare.tcl  Timing view port slacks against the routed block
# ==============================================================================

proc fail_inputs {text} {
  puts [format "FAIL  %-22s %s" inputs $text]
  exit 1
}

foreach name {CHECK_SETTINGS CHECK_SIDE CHECK_CORNER CHECK_NETLIST CHECK_SDC CHECK_FOLDER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail_inputs "$name is not set" }
}
set side   $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set folder $::env(CHECK_FOLDER)
if {$side ni {block model}} { fail_inputs "side $side is neither block nor model" }
if {$corner ni {SS FF}} { fail_inputs "corner $corner is neither SS nor FF" }
set inputs [list CHECK_SETTINGS CHECK_NETLIST CHECK_SDC [dict get {block CHECK_SPEF model CHECK_LIBERTY} $side]]
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail_inputs "$name names no readable file" }
}

source $::env(CHECK_SETTINGS)
source [file dirname $::env(CHECK_SETTINGS)]/load.tcl
file mkdir $folder

# Setup is judged at SS and hold at FF
set delay [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set largest_difference 5.0

set port_groups {
  fig_inputs   {input  {fig_valid fig_data[*]}}
  fig_ready    {output {fig_ready}}
  link_outputs {output {link_valid link_data[*]}}
  link_credit  {input  {link_credit}}
  reg_inputs   {input  {reg_req reg_we reg_addr[*] reg_wdata[*]}}
  reg_outputs  {output {reg_ack reg_rdata[*]}}
  scan_inputs  {input  {scan_in[*]}}
  scan_outputs {output {scan_out[*]}}
  resets       {input  {rst_n reg_rst_n}}
}

# The worst path of each group, with its clock paths, for the run record
proc write_paths {file_name} {
  global port_groups delay
  set file [open $file_name w]
  dict for {group entry} $port_groups {
    lassign $entry direction patterns
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text [list report_checks -path_delay $delay $option [get_ports -quiet $patterns] \
      -format full_clock_expanded -digits 1]
    puts $file "$group\n\n$text"
  }
  close $file
}

# A path ends at a timing check: a port, or a pin of a register, clock gate,
# macro or the block's own timing model. A maximum delay from a reset pin also ends at the gate where the mode's
# test_mode constant stops it, which the timer calls an internal endpoint and a
# timing model cannot have.
proc ends_at_check {path} {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} { return 1 }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC|fake|pdr_slice$)} $cell]
}

# Worst slack of a port group and the port it is at, or nothing when no path
# of the group is timed
proc worst_port {direction patterns} {
  global delay
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} { return {} }
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $delay $option $ports -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    if {![ends_at_check $path]} continue
    set port [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
    return [list [get_property $path slack] [get_full_name $port]]
  }
  return {}
}

# ------------------------------------------------------------------------------
# Block: routed netlist, extracted parasitics and the block's constraints
# ------------------------------------------------------------------------------

if {$side eq "block"} {
  read_libraries $corner
  read_physical
  read_verilog $::env(CHECK_NETLIST)
  link_design pdr_slice

  # The parasitics go in before the constraints, so that the reference register
  # of the port budgets is chosen on extracted wires as in sign-off, and again
  # after them, because a port load set after a parasitics file is timed
  # wrongly until it is read again
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  # Reference register of each clock's port budgets, with its early and late
  # rising arrival
  set reference [open $folder/reference_$corner.txt w]
  foreach clock {clk reg_clk} {
    set words [at_mean_arrival $clock]
    if {[lindex $words end-1] ne "-reference_pin"} {
      puts [format "FAIL  %-22s %s" reference "$clock has no reference register, so its tree was not found"]
      exit 1
    }
    set pin [lindex $words end]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      puts [format "FAIL  %-22s %s" reference "no rising arrival of $clock at [get_full_name $pin]"]
      exit 1
    }
    puts $reference [list $clock $early $late [get_full_name $pin]]
    puts [format "INFO  %-22s %s" reference [format "%s budgets count from %s, %.1f to %.1f ps" \
      $clock [get_full_name $pin] $early $late]]
  }
  close $reference
  read_spef $::env(CHECK_SPEF)

  # With and without the credit for the clock path that a port register shares
  # with the reference register, which a timing model cannot keep
  set table [open $folder/block_$corner.txt w]
  dict for {group entry} $port_groups {
    set ::sta_crpr_enabled 1
    set worst [worst_port {*}$entry]
    set ::sta_crpr_enabled 0
    set plain [worst_port {*}$entry]
    puts $table [list $group $worst $plain]
    if {[llength $worst]} {
      puts [format "INFO  %-22s %s %+.1f ps at %s, %+.1f ps without the common path credit" \
        $group $check {*}$worst [lindex $plain 0]]
    } else {
      puts [format "INFO  %-22s no %s path" $group $check]
    }
  }
  close $table
  set ::sta_crpr_enabled 1
  write_paths $folder/block_paths_$corner.txt
  puts "liberty comparison, block at $corner: done"
  exit 0
}

# ------------------------------------------------------------------------------
# Model: the timing view in a wrapper with the block's ports
# ------------------------------------------------------------------------------

foreach name {reference block} {
  if {![file readable $folder/${name}_$corner.txt]} { fail_inputs "the block's $name at $corner is missing" }
}

# The wrapper's ports are the block's, in the order of its netlist
set declarations {}
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\S+\s+\S+\s*\($} $line]} break
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  }
}
close $netlist
if {![llength $declarations]} { fail_inputs "no port declarations in $::env(CHECK_NETLIST)" }

set wrapper [open $folder/wrapper.v w]
puts $wrapper "module pdr_slice_wrapper ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
foreach port $declarations {
  puts $wrapper "  [string trim [join $port { }]];"
}
puts $wrapper "  pdr_slice u_slice ([join [lmap port $declarations { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_libraries $corner
read_liberty $::env(CHECK_LIBERTY)
read_verilog $folder/wrapper.v
if {![link_design -no_black_boxes pdr_slice_wrapper]} { fail_inputs "the wrapper does not link with $::env(CHECK_LIBERTY)" }

# Wrapper constraints from the block's own. Each port delay moves by the
# reference register's arrival at this corner: an input's late or early
# arrival, and an output's required time, as the block times them. Every line
# that names a cell or pin inside the block stays out, with the lines that use
# what it set. The model's checks carry the block's derates, but its clock to
# output arcs do not, so the derates stay in, as they would at the chip level.
set arrivals [dict create]
set file [open $folder/reference_$corner.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line clock early late
  dict set arrivals $clock [dict create early $early late $late]
}
close $file

set file [open $::env(CHECK_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file

set constraints [open $folder/wrapper_$corner.sdc w]
set clock_of [dict create]
set dropped_names {}
set dropped_lines 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set inner [regexp {^source\s|group_path|get_lib_cells|get_cells|get_pins} $line]
  foreach name $dropped_names {
    if {[string first "\$$name" $line] >= 0} { set inner 1 }
  }
  if {$inner} {
    if {[regexp {^set\s+(\w+)\s} $line -> name]} { lappend dropped_names $name }
    incr dropped_lines
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $line -> name clock]} {
    dict set clock_of $name $clock
    puts $constraints "set $name {-clock $clock}"
  } elseif {[regexp {^(set_input_delay|set_output_delay)\s} $line]} {
    if {![regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.+)$} $line -> command name bound budget ports]
        || ![dict exists $clock_of $name]} {
      puts [format "FAIL  %-22s %s" constraints "port delay not understood: $line"]
      exit 1
    }
    set moved [dict get {set_input_delay,max late set_input_delay,min early set_output_delay,max early set_output_delay,min late} $command,$bound]
    set arrival [dict get $arrivals [dict get $clock_of $name] $moved]
    set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    puts $constraints [format "%s {*}\$%s -%s %.3f %s" $command $name $bound $value $ports]
  } else {
    puts $constraints $line
  }
}
close $constraints

read_sdc $folder/wrapper_$corner.sdc
set_propagated_clock [all_clocks]
puts [format "INFO  %-22s %s" constraints "wrapper_$corner.sdc from [file tail $::env(CHECK_SDC)], $dropped_lines lines on inner objects left out"]

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set block [dict create]
set file [open $folder/block_$corner.txt]
foreach line [split [string trim [read $file]] \n] {
  dict set block [lindex $line 0] [lrange $line 1 end]
}
close $file

set failed 0
set table [open $folder/compare_$corner.txt w]
puts $table [format "%-14s %10s %10s %10s %10s  %s" group block model difference credit verdict]
dict for {group entry} $port_groups {
  if {![dict exists $block $group]} {
    incr failed
    puts [format "FAIL  %-22s the block's table has no row" $group]
    continue
  }
  lassign [dict get $block $group] block_worst block_plain
  set model_worst [worst_port {*}$entry]
  if {![llength $block_worst] && ![llength $model_worst]} {
    puts [format "INFO  %-22s no %s path in the block or the model" $group $check]
    puts $table [format "%-14s %10s %10s %10s %10s  %s" $group - - - - "untimed in both"]
    continue
  }
  if {![llength $block_worst] || ![llength $model_worst]} {
    incr failed
    puts [format "FAIL  %-22s %s path only in the %s" $group $check [expr {[llength $block_worst] ? "block" : "model"}]]
    continue
  }
  set block_slack [lindex $block_worst 0]
  set model_slack [lindex $model_worst 0]
  set difference [expr {$model_slack - $block_slack}]
  set credit [expr {$block_slack - [lindex $block_plain 0]}]
  set summary [format "%s block %+.1f ps at %s, model %+.1f ps at %s, difference %+.1f ps" $check \
    $block_slack [lindex $block_worst 1] $model_slack [lindex $model_worst 1] $difference]
  if {abs($difference) <= $largest_difference} {
    set verdict within
    puts [format "PASS  %-22s %s" $group $summary]
  } elseif {$difference < 0 && abs($model_slack - [lindex $block_plain 0]) <= $largest_difference} {
    set verdict credit
    puts [format "PASS  %-22s %s, the block's common path credit of %.1f ps" $group $summary $credit]
  } else {
    set verdict over
    incr failed
    puts [format "FAIL  %-22s %s, over %.0f ps" $group $summary $largest_difference]
  }
  puts $table [format "%-14s %+10.1f %+10.1f %+10.1f %10.1f  %s" $group $block_slack $model_slack $difference $credit $verdict]
}
close $table
write_paths $folder/model_paths_$corner.txt

puts "liberty comparison at $corner: [expr {$failed ? "$failed failed" : "passed"}]"
exit [expr {$failed > 0}]
