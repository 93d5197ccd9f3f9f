# ==============================================================================
# eco2_timing.tcl  Timing of the paths through the used spares
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/summary.tcl

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

set ::clock_tree_built 1
open_corners $results/12_eco2.odb

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/12_eco2.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $results/12_eco2.spef
}

# ------------------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------------------

# A spare is used when the edit file connects one of its pins, and the new
# paths are those through the output of a used spare
set used [dict create]
set file [open $::env(ECO_EDITS)]
foreach line [split [read $file] \n] {
  if {[regexp {^connect\s+(spare_\S+)\s} $line -> name]} { dict set used $name 1 }
}
close $file
if {![dict size $used]} { error "eco2: the edit file uses no spare" }

set outputs {}
foreach name [dict keys $used] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco2: no instance $name" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs "$name/[[$iterm getMTerm] getName]" }
  }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The worst path to each endpoint that a new path reaches, in each scene
set file [open $reports/12_eco2_new_paths.txt w]
puts $file [format "%-10s %-6s %9s  %-44s %s" scene check slack_ps endpoint startpoint]
foreach scene {slow fast shift_slow shift_fast} {
  foreach check {setup hold} delay {max min} {
    set paths [find_timing_paths -through [get_pins $outputs] -scenes $scene -path_delay $delay \
                 -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} { error "eco2: no $check path through the used spares in $scene" }
    set rows {}
    foreach path $paths {
      lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                      [get_full_name [get_property $path startpoint]]]
    }
    foreach row [lsort -real -index 0 $rows] {
      puts $file [format "%-10s %-6s %9.1f  %-44s %s" $scene $check {*}$row]
    }
  }
}
close $file

report_checks -through [get_pins $outputs] -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/12_eco2_new_setup_paths.txt
report_checks -through [get_pins $outputs] -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/12_eco2_new_hold_paths.txt
write_summary 12_eco2
