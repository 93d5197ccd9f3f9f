# ==============================================================================
# floorplan.tcl  Outline, macros, pins, taps and power grid
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl

read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design pdr_slice
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-6) * $step * 1000.0) / 1000.0}
}

proc snap_down {value step} {
  expr {round(floor($value / $step + 1e-6) * $step * 1000.0) / 1000.0}
}

# ------------------------------------------------------------------------------
# Outline from the synthesized area
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]

# Spare cells come after global placement, so a layout that carries them
# counts them by an estimate
set spare_area [expr {[info exists spare_area_estimate] ? $spare_area_estimate : 0.0}]

# Taps grow with the core, so the outline is solved a few times over
set tap_estimate 0.0
for {set round 0} {$round < 4} {incr round} {
  set core_area   [expr {($cell_area + $spare_area + $macro_area + $tap_estimate) / $core_utilization}]
  set core_width  [expr {sqrt($core_area * $core_aspect)}]
  set core_height [expr {$core_area / $core_width}]
  set rows        [expr {$core_height / $row_height}]
  set tap_estimate [expr {$rows * ($core_width / $tap_distance + 2) * $tap_area}]
}
set core_width  [snap $core_width $grid_x]
set core_height [snap $core_height $grid_y]
puts [format "outline: derived core %.3f x %.3f um, frozen core %.3f x %.3f um" \
  $core_width $core_height $frozen_core_width $frozen_core_height]
set core_width  $frozen_core_width
set core_height $frozen_core_height

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_right   [expr {$core_right + $core_margin}]
set die_top     [expr {$core_top + $core_margin}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macro keep-outs from pin counts
# ------------------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set pin_halo [dict create]
foreach name $macro_masters {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  set escape [expr {$signal_pins * $escape_pitch / $escape_layers}]
  dict set pin_halo $name [snap [expr {max($escape, $macro_side_halo)}] $grid_x]
}

set plane_macros   [macros_of fakeregfile_128x64]
set fault_map      [macros_of fakeram7_256x32]
set pass_frames    [macros_of fakeram_256x128]

# A layout whose pass frames are pairs of 256 x 64 SRAMs finds the pairs by
# their data flow: the two halves of a frame share one address net, while each
# figure buffer has an address of its own. A frame's halves are named by the
# bits that they hold, low and high, after its wrapper.
proc frame_pairs_of {master_name} {
  set by_address [dict create]
  foreach inst [macros_of $master_name] {
    set address [[$inst findITerm {addr_in[0]}] getNet]
    if {$address eq "NULL"} {
      error "[$inst getName] has no net on addr_in\[0\]"
    }
    dict lappend by_address [$address getName] $inst
  }
  set pairs {}
  dict for {net halves} $by_address {
    if {[llength $halves] == 1} continue
    if {[llength $halves] != 2} {
      error "address net $net reaches [llength $halves] SRAMs, not 2"
    }
    set lo [lsearch -all -inline -glob [lmap half $halves {$half getName}] *_lo]
    set hi [lsearch -all -inline -glob [lmap half $halves {$half getName}] *_hi]
    if {[llength $lo] != 1 || [llength $hi] != 1} {
      error "the pair on address net $net is not one low and one high half"
    }
    set by_name [dict create]
    foreach half $halves { dict set by_name [$half getName] $half }
    lappend pairs [list [dict get $by_name [lindex $lo 0]] [dict get $by_name [lindex $hi 0]]]
  }
  return [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pairs]
}

if {[info exists frame_pair_gap]} {
  set frame_pairs [frame_pairs_of fakeram_256x64]
  if {[llength $frame_pairs] != 2 || [llength $pass_frames] != 0} {
    error "[llength $frame_pairs] pass frames of two 256 x 64 halves and [llength $pass_frames] of one 256 x 128, not 2 and 0"
  }
  set frame_halves [concat {*}$frame_pairs]
  set figure_buffers {}
  foreach inst [macros_of fakeram_256x64] {
    if {$inst ni $frame_halves} { lappend figure_buffers $inst }
  }
} else {
  set figure_buffers [macros_of fakeram_256x64]
}

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Orientation by the side that the pins must face: MY mirrors the left-edge pins
# east and R90 turns them south.
# A macro facing west moves half an M5 pitch off the grid, so that its pins lie
# between M5 tracks. On a track the router drops a via onto each pin, and the
# via's M4 landing reaches into the end-of-line keep-out of the regfile's supply
# stripe, which starts 24 nm past the end of the pin.
set placed_macros {}
proc put_macro {inst x y facing} {
  global grid_x grid_y placed_macros pin_track_offset
  set orientation [dict get {west R0 east MY south R90} $facing]
  set shift [expr {$facing eq "west" ? $pin_track_offset : 0.0}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {[snap_down $x $grid_x] + $shift}] [snap_down $y $grid_y]] \
    -orientation $orientation -exact
  lappend placed_macros [list $inst $facing]
}

set middle_y [expr {$core_bottom + $core_height / 2.0}]

# Figure buffers on the west edge, one above the other, around the fig_ channel
lassign [macro_size [lindex $figure_buffers 0]] figure_width figure_height
put_macro [lindex $figure_buffers 0] $core_left [expr {$middle_y - $figure_channel / 2.0 - $figure_height}] east
put_macro [lindex $figure_buffers 1] $core_left [snap [expr {$middle_y + $figure_channel / 2.0}] $grid_y] east

# Dose planes around the accumulator channel at the centre
lassign [macro_size [lindex $plane_macros 0]] plane_width plane_height
set column_height [expr {2 * $plane_height + $plane_column_gap}]
set channel_logic [expr {($accumulator_area + $plane_hold_cells * $hold_cell_area) / ($channel_density * $column_height)}]
set plane_channel [snap [expr {2 * [dict get $pin_halo fakeregfile_128x64] + $channel_logic}] $grid_x]
set channel_left  [snap_down [expr {$core_left + $core_width / 2.0 - $plane_channel / 2.0}] $grid_x]
set channel_right [expr {$channel_left + $plane_channel}]
set column_bottom [expr {$middle_y - $column_height / 2.0}]
set column_upper  [snap [expr {$column_bottom + $plane_height + $plane_column_gap}] $grid_y]
puts [format "plane channel: %.3f um between x %.3f and %.3f" $plane_channel $channel_left $channel_right]

put_macro [lindex $plane_macros 0] [expr {$channel_left - $plane_width}] $column_bottom east
put_macro [lindex $plane_macros 1] [expr {$channel_left - $plane_width}] $column_upper  east
put_macro [lindex $plane_macros 2] $channel_right $column_bottom west
put_macro [lindex $plane_macros 3] $channel_right $column_upper  west

# Pass frames side by side near the east edge, pins toward the splitter and
# transposer, with a strip at the edge for the output register
if {[info exists frame_pair_gap]} {
  # Each frame is a column of its two halves, the low one south, nearer the
  # link_ pins' low bits, and the high one north of it, frame_pair_gap apart
  # at least, on the grid
  set low_half [lindex $frame_pairs 0 0]
  lassign [macro_size $low_half] frame_width half_height
  set frame_halo [dict get $pin_halo [[$low_half getMaster] getName]]
  set frame_height [expr {2 * $half_height + $frame_pair_gap}]
} else {
  lassign [macro_size [lindex $pass_frames 0]] frame_width frame_height
  set frame_halo [dict get $pin_halo fakeram_256x128]
}
set frame_east [expr {$core_right - $link_strip - $frame_width}]
set frame_west [expr {$frame_east - $frame_halo - $macro_side_halo - $frame_width}]
set frame_bottom [expr {$middle_y - $frame_height / 2.0}]
if {[info exists frame_pair_gap]} {
  set frame_bottom [snap_down $frame_bottom $grid_y]
  set frame_upper  [snap [expr {$frame_bottom + $half_height + $frame_pair_gap}] $grid_y]
  foreach pair $frame_pairs x [list $frame_west $frame_east] {
    put_macro [lindex $pair 0] $x $frame_bottom west
    put_macro [lindex $pair 1] $x $frame_upper  west
  }
  puts [format "pass frames: halves at y %.3f and %.3f, x %.3f and %.3f" \
    $frame_bottom $frame_upper [snap_down $frame_west $grid_x] [snap_down $frame_east $grid_x]]
} else {
  put_macro [lindex $pass_frames 0] $frame_west $frame_bottom west
  put_macro [lindex $pass_frames 1] $frame_east $frame_bottom west
}

# Fault map upright against the north edge, between the east planes and the
# pass frames, pins west toward the splitter. Turned on its side, its M4 pins
# would face south, where the router finds no way into them.
lassign [macro_size [lindex $fault_map 0]] fault_width fault_height
set fault_halo   [dict get $pin_halo fakeram7_256x32]
set fault_left   [snap [expr {$channel_right + $plane_width + $macro_side_halo + $fault_halo}] $grid_x]
set fault_bottom [expr {$core_top - $fault_height}]
set frame_reach  [expr {[snap_down $frame_west $grid_x] - $frame_halo}]
if {$fault_left + $fault_width + $macro_side_halo > $frame_reach} {
  error [format "the fault map's keep-out reaches east to x %.3f, into the pass frames' at %.3f" \
    [expr {$fault_left + $fault_width + $macro_side_halo}] $frame_reach]
}
put_macro [lindex $fault_map 0] $fault_left $fault_bottom west

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# A keep-out is a placement blockage, and the rows under it are cut away so
# that the taps and end caps stand outside it
proc keep_out {x1 y1 x2 y2} {
  global core_left core_bottom core_right core_top dbu
  set x1 [expr {round(max($x1, $core_left) * $dbu)}]
  set y1 [expr {round(max($y1, $core_bottom) * $dbu)}]
  set x2 [expr {round(min($x2, $core_right) * $dbu)}]
  set y2 [expr {round(min($y2, $core_top) * $dbu)}]
  if {$x2 <= $x1 || $y2 <= $y1} return
  set block [ord::get_db_block]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} continue
    set site  [$row getSite]
    set step  [$site getWidth]
    set name  [$row getName]
    set left  [$box xMin]
    set right [$box xMax]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $left) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $left [$box yMin] $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$left + int(ceil(double($x2 - $left) / $step)) * $step}]
    set east_sites [expr {($right - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $step
    }
  }
}

foreach entry $placed_macros {
  lassign $entry inst facing
  set box [$inst getBBox]
  set left   [expr {[$box xMin] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set right  [expr {[$box xMax] / double($dbu)}]
  set top    [expr {[$box yMax] / double($dbu)}]
  set halo [dict get $pin_halo [[$inst getMaster] getName]]
  set west_halo  [expr {$facing eq "west"  ? $halo : $macro_side_halo}]
  set east_halo  [expr {$facing eq "east"  ? $halo : $macro_side_halo}]
  set south_halo [expr {$facing eq "south" ? $halo : $macro_side_halo}]
  keep_out [expr {$left - $west_halo}] [expr {$bottom - $south_halo}] \
           [expr {$right + $east_halo}] [expr {$top + $macro_side_halo}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc span {edge from to} {
  format "%s:%.3f-%.3f" $edge $from $to
}

set figure_pins [get_ports {fig_valid fig_ready fig_data[*]}]
set link_pins   [get_ports {link_valid link_credit link_data[*]}]
set reg_pins    [get_ports {reg_clk reg_rst_n reg_req reg_we reg_ack reg_addr[*] reg_wdata[*] reg_rdata[*]}]
set test_pins   [get_ports {clk rst_n scan_en test_mode scan_in[8] scan_out[8]}]

set half_channel [expr {$figure_channel / 2.0}]
set_io_pin_constraint -pin_names $figure_pins -region [span left [expr {$middle_y - $half_channel}] [expr {$middle_y + $half_channel}]]
set_io_pin_constraint -pin_names $link_pins   -region [span right [expr {$middle_y - $link_pin_window}] [expr {$middle_y + $link_pin_window}]]
set_io_pin_constraint -pin_names $reg_pins    -region [span top [expr {$die_right / 2.0 - $reg_pin_window}] [expr {$die_right / 2.0 + $reg_pin_window}]]
set_io_pin_constraint -pin_names $test_pins   -region [span bottom [expr {$die_right / 2.0 - $test_pin_window}] [expr {$die_right / 2.0 + $test_pin_window}]]

# Each clk chain starts and ends in its own eighth of the south edge
set eighth [expr {$core_width / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set from [expr {$core_left + $chain * $eighth + 1.0}]
  set_io_pin_constraint -pin_names [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]] \
    -region [span bottom $from [expr {$from + $eighth - 2.0}]]
}

# A grade takes another layout's pins shape for shape from a table, so that
# its abstract keeps theirs
if {[info exists frozen_pin_table]} {
  set tech  [[ord::get_db] getTech]
  set table [open $frozen_pin_table]
  set built 0
  while {[gets $table line] >= 0} {
    if {[regexp {^# units (\d+)} $line -> units] && $units != $dbu} {
      error "pin table: $units units per um, the database has $dbu"
    }
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin table: no port $name"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus PLACED
    incr built
  }
  close $table
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
  }
  if {$built != $signal_ports} {
    error "pin table: $built pins for $signal_ports signal ports"
  }
  puts "pins: $built taken from [file tail $frozen_pin_table]"
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source [file dirname [info script]]/power_grid.tcl

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------

check_macros
check_supplies -floorplanning

set taps_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set taps_area [expr {$taps_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set utilization [expr {($cell_area + $spare_area + $macro_area + $taps_area) / ($core_width * $core_height)}]
set report [open $::env(FLOW_REPORTS)/floorplan.txt w]
puts $report [format "core_width_um     %.3f" $core_width]
puts $report [format "core_height_um    %.3f" $core_height]
puts $report [format "cell_area_um2     %.1f" $cell_area]
puts $report [format "macro_area_um2    %.1f" $macro_area]
puts $report [format "tap_area_um2      %.1f" $taps_area]
if {[info exists spare_area_estimate]} {
  puts $report [format "spare_area_um2    %.1f" $spare_area]
}
puts $report [format "utilization_pct   %.2f" [expr {100 * $utilization}]]
puts $report [format "plane_channel_um  %.3f" $plane_channel]
close $report
puts [format "floorplan: utilization %.2f%%" [expr {100 * $utilization}]]

save_stage 2_floorplan
