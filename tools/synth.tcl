# ==============================================================================
# synth.tcl  Synthesis of pdr_slice to ASAP7 gates
# ==============================================================================

lassign $argv output_dir lanes sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first, so it sets the units and gives the flops. SLVT is offered
# for logic only, and its leakage price keeps it to the paths that need it.
foreach vt {LVT SLVT} date {220122 220122} {
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_$date.lib.gz
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The SRAM views are in ns and pF, so they go last
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $library_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------

# Flops without a scan twin (DFFHQx4, DFFLQx4 and the set/reset flop) cannot be
# swapped after the floorplan. Scan flops and clock gates come from the layout
# flow and the RTL only. The fractional-drive cells crowd ASAP7 pin access.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every RTL register keeps its own flop and polarity, so that the register-level
# checks against the RTL and the scan chains see the source's names
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Modules that a build keeps whole, so that no logic of theirs merges with the
# logic around them. The netlist is still written flat.
set kept_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}]
if {$kept_modules ne ""} {
  set_keep_hierarchy -in_place {*}$kept_modules
}

read_rtl -top pdr_slice -parameter LANES=$lanes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $output_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist {*}[expr {$kept_modules ne "" ? "-flat" : ""}] $output_dir/pdr_slice.v
report_results > $output_dir/results.txt
report_cell_usage > $output_dir/cell_usage.txt
report_checks -path_count 20 > $output_dir/paths.txt
write_register_record $output_dir/registers.tsv
