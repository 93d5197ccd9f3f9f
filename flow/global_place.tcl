# ==============================================================================
# global_place.tcl  Timing-driven global placement
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl

open_stage $::env(FLOW_RESULTS)/3_scan.odb

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set placement_modes {-timing_driven}
if {[info exists place_routability_driven] && $place_routability_driven} {
  lappend placement_modes -routability_driven -routability_target_rc_metric $place_routability_target
}
global_placement {*}$placement_modes -density $place_density

# ------------------------------------------------------------------------------
# Registers beside their pins
# ------------------------------------------------------------------------------

# The register that a port's net feeds goes to the nearest row to the port's
# pin, on the site nearest it, and detailed placement legalizes it with the rest
if {[info exists pin_side_registers]} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach port $pin_side_registers {
    set bterm [$block findBTerm $port]
    set register ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm CLK] ne "NULL"} { set register [$iterm getInst] }
    }
    if {$register eq ""} { error "global: $port feeds no register" }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$register getMaster] getWidth]
    set best ""
    set best_distance 1e18
    foreach row [$block getRows] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      set distance [expr {abs($x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$distance < $best_distance} {
        set best [list $x [$box yMin] [$row getOrient]]
        set best_distance $distance
      }
    }
    set box [$register getBBox]
    set before [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    lassign $best x y orient
    $register setOrient $orient
    $register setLocation $x $y
    puts [format "global: %s placed %.1f um from %s, %.1f um before" [$register getName] \
      [expr {$best_distance / double($dbu)}] $port [expr {$before / double($dbu)}]]
  }
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

if {[info exists spare_prefix]} {
  source [file dirname [info script]]/spares.tcl
}

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------

# Cells are not on rows yet, so the grid is checked without them
global_connect
check_macros
check_supplies -floorplanning

save_stage 4_global
write_verilog -remove_cells [list $tap_master] $::env(FLOW_RESULTS)/4_global.v

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
  > $::env(FLOW_REPORTS)/4_global_paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
