# ==============================================================================
# load.tcl  Library and database loading for the layout stages
# ==============================================================================

source [file dirname [info script]]/settings.tcl

# A speed grade changes some settings in a file of its own, read after them
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}

proc read_libraries {{process SS} {corner ""}} {
  global platform_dir macro_masters
  set library_dir $platform_dir/lib/NLDM
  set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$scene $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$scene $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scene $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scene $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty {*}$scene $library_dir/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
  foreach macro $macro_masters {
    read_liberty {*}$scene $library_dir/$macro.lib
  }
}

proc read_physical {} {
  global platform_dir macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# A stage starts from the database of the one before, with the functional
# constraints and the kit's wire values
proc open_stage {database} {
  read_libraries
  read_db $database
  constrain
}

# The macros have a typical view only, which serves both corners
proc read_corners {} {
  define_corners slow fast
  read_libraries SS slow
  read_libraries FF fast
}

# Names of the libraries of one process corner, the macros' among them
proc corner_libraries {process} {
  set names {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[regexp {_(SS|FF|TT)_} $name -> found] && $found ne $process} continue
    lappend names $name
  }
  return $names
}

# From the clock tree on, setup and hold are repaired at both corners and in
# both modes. The scenes slow and fast time func, and shift_slow and
# shift_fast time shift, whose reset and port paths keep a hold check that func
# cuts.
proc open_corners {database} {
  read_corners
  read_db $database
  set_mode func
  set_mode shift
  define_scene shift_slow -mode shift -liberty [corner_libraries SS]
  define_scene shift_fast -mode shift -liberty [corner_libraries FF]
  constrain_modes
}

# Both modes' constraints, read again once the tree stands so that the port
# budgets follow it
proc constrain_modes {} {
  set_mode func
  constrain
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

proc constrain {} {
  global platform_dir
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
}

# Every stage leaves an .odb for the next one and a DEF for sign-off
proc save_stage {name} {
  set folder $::env(FLOW_RESULTS)
  write_db  $folder/$name.odb
  write_def $folder/$name.def
}

# Hold repair to the margin, with the delay cells allowed for its own cells
proc repair_hold {args} {
  global hold_margin hold_delay_cells
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $hold_margin {*}$args
  set_dont_use [get_lib_cells $hold_delay_cells]
  repair_macro_hold
}

# Macro inputs under a margin of their own, where a build sets one
proc macro_hold_ends {} {
  global macro_hold_margin macro_masters
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $macro_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      lappend ends [get_full_name $pin]
    }
  }
  return [lsort -unique $ends]
}

# A delay cell before each macro input left under that margin, for up to
# three rounds, since one cell may not be enough
proc repair_macro_hold {} {
  global macro_hold_margin macro_delay_cell
  if {![info exists macro_hold_margin]} return
  unset_dont_use [get_lib_cells $macro_delay_cell]
  set inserted 0
  for {set round 1} {$round <= 3} {incr round} {
    set ends [macro_hold_ends]
    if {![llength $ends]} break
    foreach pin $ends {
      insert_buffer -buffer_cell $macro_delay_cell -load_pins [get_pins $pin] \
        -buffer_name macro_hold -net_name macro_hold
      incr inserted
    }
  }
  set_dont_use [get_lib_cells $macro_delay_cell]
  puts "macro hold: $inserted delay cells, [llength [macro_hold_ends]] inputs left under $macro_hold_margin ps"
}

