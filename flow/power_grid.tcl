# ==============================================================================
# power_grid.tcl  Rails, M8 and M9 straps, macro connections
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}

# The rails reach M9 through stacks only two cuts wide, which leave most M3 to
# M7 tracks free. The cut pitch clears the V6 and V8 spacing that the default
# arrays break.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $strap_cut_pitch -max_columns $stack_max_columns

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# M8 straps run over the macros only. Across the rows they would cross the
# rail stacks of the other net.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY MX R180} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe  -grid macros -layer M8 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $strap_cut_pitch
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $strap_cut_pitch

pdngen
