# ==============================================================================
# untimed.tcl  Endpoints and clock pins that one mode leaves untimed
# ==============================================================================

source [file dirname [info script]]/load.tcl

open_stage $::env(FLOW_RESULTS)/$::env(FLOW_STAGE).odb

set raw $::env(FLOW_REPORTS)/check_setup_$::env(FLOW_MODE).txt
check_setup -verbose -unconstrained_endpoints -no_clock > $raw

# An endpoint that only a set_max_delay from an unclocked input reaches is
# listed by the check, but timed all the same
set kind ""
set untimed {}
set file [open $raw]
foreach line [split [read $file] \n] {
  if {[regexp {unconstrained endpoint} $line]} { set kind endpoint; continue }
  if {[regexp {unclocked} $line]} { set kind clock; continue }
  if {[regexp {^(Warning|\[)} $line]} { set kind ""; continue }
  set name [string trim $line]
  if {$kind eq "" || $name eq ""} continue
  if {$kind eq "endpoint"} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} continue
  }
  lappend untimed "$kind $name"
}
close $file

set report [open $::env(FLOW_REPORTS)/untimed_$::env(FLOW_MODE).txt w]
foreach entry [lsort $untimed] { puts $report $entry }
close $report
puts "untimed in $::env(FLOW_MODE): [llength $untimed]"
