# ==============================================================================
# load.tcl  Library and database loading for the layout stages
# ==============================================================================

source [file dirname [info script]]/settings.tcl

proc read_libraries {} {
  global platform_dir macro_masters
  set library_dir $platform_dir/lib/NLDM
  foreach vt {LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  foreach macro $macro_masters {
    read_liberty $library_dir/$macro.lib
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
