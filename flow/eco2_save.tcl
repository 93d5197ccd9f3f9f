# ==============================================================================
# eco2_save.tcl  Database and netlist of the spliced ECO layout
# ==============================================================================

source [file dirname [info script]]/load.tcl

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_physical
read_def $results/12_eco2.def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The splice left every net of the base as it was, so the whole layout must
# come out as clean as the new routes did on their own
detailed_route -check_only -output_drc $reports/12_eco2_drc_full.rpt
set file [open $reports/12_eco2_drc_full.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
puts "eco2: $markers router markers on the spliced layout"
if {$markers} { error "eco2: $markers router markers on the spliced layout" }

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $results/12_eco2.odb
write_verilog -remove_cells [concat $tap_master $filler_cells] $results/12_eco2.v
