# ==============================================================================
# scan_chains.tcl  Chain lengths and inversions traced from a layout
# ==============================================================================

foreach name {CHECK_DEF CHECK_SETTINGS CHECK_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "FAIL  inputs  $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHECK_DEF)]} {
  puts "FAIL  inputs  $::env(CHECK_DEF) cannot be read"
  exit 1
}

source $::env(CHECK_SETTINGS)
source [file dirname $::env(CHECK_SETTINGS)]/load.tcl
read_physical
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  puts "FAIL  inputs  the layout cannot be read: $message"
  exit 1
}

set block [ord::get_db_block]
set chain_count [expr {$core_chains + 1}]

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Buffers, inverters and delay cells that repair and hold fixing may put
# between two chain flops. Placement repair can hang a chain's next flop deep
# in the buffer string of a wide net, such as the 128 loads of the reorder's
# frame select.
proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc is_inverter {master} {
  regexp {^(INV|CKINV)} [$master getName]
}

# The next flop or the scan_out port reached from a net, and the inversions on
# the way: {port count}, {flop_instance count} or {} when nothing is reached
proc successor {net number depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$number\]"} { return [list port 0] }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list [$iterm getInst] 0] }
  }
  if {$depth == 0} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![is_repeater $master]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set found [successor [$output getNet] $number [expr {$depth - 1}]]
      if {[llength $found]} {
        return [list [lindex $found 0] [expr {[lindex $found 1] + [is_inverter $master]}]]
      }
    }
  }
  return {}
}

proc trace_chain {number} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$number\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { return [list 0 0 "scan_in\[$number\] is not connected"] }
  set net [$port getNet]
  set flops 0
  set inversions 0
  set seen [dict create]
  while 1 {
    lassign [successor $net $number 32] next count
    if {$next eq ""} { return [list $flops $inversions "breaks after $flops flops"] }
    incr inversions $count
    if {$next eq "port"} { return [list $flops $inversions ""] }
    if {[dict exists $seen $next]} { return [list $flops $inversions "loops back to [$next getName]"] }
    dict set seen $next 1
    incr flops
    incr inversions
    set output [$next findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return [list $flops $inversions "ends on [$next getName], whose QN is open"]
    }
    set net [$output getNet]
  }
}

# ------------------------------------------------------------------------------
# Chain table and simulator arguments
# ------------------------------------------------------------------------------

set failed 0
set lines [list [format "%-6s %-8s %7s %11s" chain clock flops inversions]]
set arguments {}

for {set number 0} {$number < $chain_count} {incr number} {
  lassign [trace_chain $number] flops inversions fault
  set clock [expr {$number == $register_chain ? "reg_clk" : "clk"}]
  if {$fault ne ""} {
    puts "FAIL  chain $number $fault"
    incr failed
    continue
  }
  lappend lines [format "%-6d %-8s %7d %11d" $number $clock $flops $inversions]
  lappend arguments "+chain_length_$number=$flops" "+chain_inversions_$number=$inversions"
}

set file [open $::env(CHECK_CHAINS) w]
puts $file [join $lines \n]
close $file
set file [open [file rootname $::env(CHECK_CHAINS)].f w]
puts $file [join $arguments \n]
close $file

puts [join $lines \n]
exit [expr {$failed > 0}]
