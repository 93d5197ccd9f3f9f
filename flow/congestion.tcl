# ==============================================================================
# congestion.tcl  Global route congestion map of one stage
# ==============================================================================

source [file dirname [info script]]/load.tcl

set stage    [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "7_cts"}]
set database $::env(FLOW_RESULTS)/$stage.odb
if {![file exists $database]} {
  error "congestion: no database $database"
}

# Global routing weighs nets by their slack, so the stage is opened with the
# scenes that the routing stage times, and with propagated clocks once the
# tree stands
if {![regexp {^([0-9]+)_} $stage -> stage_number]} {
  error "congestion: $stage is not a stage name"
}
set ::clock_tree_built [expr {$stage_number >= 7}]
open_corners $database

# ------------------------------------------------------------------------------
# Routing setup of the routing stage
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
foreach layer $horizontal_layers {
  set_global_routing_layer_adjustment $layer $routing_adjustment_horizontal
}
set_global_routing_layer_adjustment $over_macro_layer $routing_adjustment_over_macro
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set reports $::env(FLOW_REPORTS)
set congestion $reports/congestion.rpt
file delete -force $congestion $reports/congestion.csv
tee -variable route_output \
  [list global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose]

# ------------------------------------------------------------------------------
# Router's own summary
# ------------------------------------------------------------------------------

# The final table gives per layer the tracks left after obstructions and the
# reserve (resource), the tracks that the routes take (demand), and the worst
# horizontal and vertical overflow and the number of overflowing edges
set table_start [string last "Final congestion report" $route_output]
if {$table_start < 0} {
  error "congestion: the router printed no final congestion report"
}
array set table {}
foreach line [split [string range $route_output $table_start end] \n] {
  if {[regexp {^Total\s} $line]} break
  if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line \
         -> name resource demand worst_horizontal worst_vertical edges]} {
    set table($name) [list $resource $demand $worst_horizontal $worst_vertical $edges]
  }
}
if {![array size table]} {
  error "congestion: no layer rows in the router's final congestion report"
}

set listed 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set listed [regexp -all -line {^violation type} [read $file]]
  close $file
}

# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set grid  [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  error "congestion: the router left no gcell grid in the database"
}
set tech    [ord::get_db_tech]
set dbu     [$tech getDbUnitsPerMicron]
set die     [$block getDieArea]
set x_lines [concat [$grid getGridX] [$die xMax]]
set y_lines [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $x_lines] - 1}]
set rows    [expr {[llength $y_lines] - 1}]
if {$columns < 2 || $rows < 2} {
  error "congestion: a gcell grid of $columns x $rows"
}

# The database keeps, per layer and gcell, the tracks of the edge to the next
# gcell east on a horizontal layer or north on a vertical one (capacity), and
# the tracks taken there by routes, obstructions and the reserve (usage). The
# last column or row has no such edge and is left out. An edge overflows where
# usage passes capacity, and capacity less usage is the table's resource less
# its demand.
set map [open $reports/congestion.csv.new w]
puts $map "layer,direction,column,row,x0,y0,x1,y1,capacity,usage"
set mismatches {}
set overflow_edges  0
set overflow_tracks 0
set edges_written   0
foreach name [lsort [array names table]] {
  lassign $table($name) resource demand worst_horizontal worst_vertical edges
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "congestion: the router reports layer $name, which the technology lacks"
  }
  set direction [string tolower [$layer getDirection]]
  if {$direction ni {horizontal vertical}} {
    error "congestion: layer $name has no preferred direction"
  }
  set last_column [expr {$direction eq "horizontal" ? $columns - 1 : $columns}]
  set last_row    [expr {$direction eq "vertical" ? $rows - 1 : $rows}]

  set free 0
  set layer_edges 0
  set worst 0
  for {set column 0} {$column < $last_column} {incr column} {
    set x0 [expr {[lindex $x_lines $column] / double($dbu)}]
    set x1 [expr {[lindex $x_lines [expr {$column + 1}]] / double($dbu)}]
    for {set row 0} {$row < $last_row} {incr row} {
      set capacity [expr {round([$grid getCapacity $layer $column $row])}]
      set usage    [expr {round([$grid getUsage $layer $column $row])}]
      if {$capacity == 0 && $usage == 0} continue
      set y0 [expr {[lindex $y_lines $row] / double($dbu)}]
      set y1 [expr {[lindex $y_lines [expr {$row + 1}]] / double($dbu)}]
      puts $map [format "%s,%s,%d,%d,%.3f,%.3f,%.3f,%.3f,%d,%d" \
        $name $direction $column $row $x0 $y0 $x1 $y1 $capacity $usage]
      incr edges_written
      incr free [expr {$capacity - $usage}]
      if {$usage > $capacity} {
        set over [expr {$usage - $capacity}]
        incr layer_edges
        incr overflow_tracks $over
        set worst [expr {max($worst, $over)}]
        puts [format "congestion overflow: %s, %s edge of gcell (%d, %d) at (%.2f, %.2f) um, usage %d of %d tracks" \
          $name $direction $column $row $x0 $y0 $usage $capacity]
      }
    }
  }
  incr overflow_edges $layer_edges

  # Layer against the table
  set table_free [expr {$resource - $demand}]
  set table_worst [expr {$direction eq "horizontal" ? $worst_horizontal : $worst_vertical}]
  set other_worst [expr {$direction eq "horizontal" ? $worst_vertical : $worst_horizontal}]
  puts [format "congestion: %-3s %-10s free tracks %8d, table %8d   overflow edges %3d, table %3d   worst %d, table %d" \
    $name $direction $free $table_free $layer_edges $edges $worst $table_worst]
  if {$free != $table_free || $layer_edges != $edges || $worst != $table_worst || $other_worst != 0} {
    lappend mismatches $name
  }
}
close $map

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$edges_written == 0} {
  file delete $reports/congestion.csv.new
  error "congestion: the gcell grid holds no capacity on any layer"
}
set table_edges 0
foreach name [array names table] {
  incr table_edges [lindex $table($name) 4]
}
puts "congestion: $edges_written gcell edges mapped, $overflow_edges overflow by $overflow_tracks tracks; the router's table counts $table_edges and its report lists $listed"
if {[llength $mismatches] || $listed != $overflow_edges} {
  file delete $reports/congestion.csv.new
  error "congestion: the map disagrees with the router's report on [expr {[llength $mismatches] ? [join $mismatches {, }] : {the listed edges}}]"
}
file rename -force $reports/congestion.csv.new $reports/congestion.csv
puts "congestion: map agrees with the router's report, written to congestion.csv"

# The run's closing clock check times the design, which needs wire estimates
estimate_parasitics -global_routing
