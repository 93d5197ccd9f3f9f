# ==============================================================================
# compact.tcl  Layout settings of the compact derivative, read after settings.tcl
# ==============================================================================

# Only what the derivative changes stands here; every other setting is
# release 1.2's. The plan is the specification's section on the compact
# derivative.

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# At most 85% of the frozen die, 1.4:1, on the macro grid: a die of 182.736 x
# 129.600 um (23,682.6 um2), which the cells, spares, taps and macros fill to
# 63.4% at the floorplan
set frozen_core_width  178.416
set frozen_core_height 125.280
set core_utilization   0.63

# The spare clusters are added after global placement, so the outline's
# derivation counts them by this estimate of their area
set spare_area_estimate 85.0

# The floorplan check holds the derivative to these
set floorplan_target_utilization 0.63
set floorplan_target_die  {182.736 129.600}
set floorplan_target_core {178.416 125.280}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Release 1.2's pins moved to the compact outline, each on its side and in its
# order (scripts/pin_move.py), built shape for shape from that table
if {[info exists ::env(COMPACT_PIN_TABLE)]} {
  set frozen_pin_table $::env(COMPACT_PIN_TABLE)
}

# ------------------------------------------------------------------------------
# Arrangement
# ------------------------------------------------------------------------------

# The accumulator channel is sized from what it was measured to hold, as the
# plan gives it (finding R31 of the design review): trials 3 and 4 of run r32
# placed 926.6 and 928.4 um2 of cells between the plane pairs, hold cells
# included, so the contents are taken as 930 um2 with no hold cells added. At
# 76% density over the 69.36 um of the plane column they take 17.64 um, which
# with the two pin-side keep-outs comes to 28.080 um on the grid and leaves
# room east of the planes for the fault map's keep-out before the pass frames'.
# The plan's 71.1% is trial 4's fill of the rows between the keep-outs,
# counted over their whole length.
set accumulator_area 930.0
set plane_hold_cells 0
set channel_density  0.76

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density 0.72

# The first trial left 12 horizontal gcell edges a track over the reserve,
# all in the band south of the west planes and of the pass frames, where the
# rasterizer's cells spread east under the macros. Routability-driven
# placement swells the cells where the wires crowd. Its estimate counts every
# track, while the route stage holds back 15% of the horizontal ones, so it
# aims at 85% of the tracks.
set place_routability_driven  1
set place_routability_target  0.85

# ------------------------------------------------------------------------------
# Hold, as the grade's
# ------------------------------------------------------------------------------

set macro_hold_margin 17
set macro_delay_cell  HB1xp67_ASAP7_75t_L

# The register behind link_credit goes beside its pin before repair
set pin_side_registers {link_credit}

# ------------------------------------------------------------------------------
# Last repair round
# ------------------------------------------------------------------------------

# The test enables' nets are judged against their limits with the case
# analysis lifted. The frame-pair derivative's first trial layout in this
# outline routed the ICG test-enable net from one BUFx2 to 26 clock gates, 357
# ps of slew against 320 in sign-off, which the flow's timer never saw behind
# the net's case analysis.
set constant_limit_ports {test_mode scan_en}

# ------------------------------------------------------------------------------
# Spare cells, as the grade's
# ------------------------------------------------------------------------------

set spare_prefix spare_
set spare_radius 16.0
set spare_reach  18.0
set spare_sample 1.0
set spare_cells {
  tielo  TIELOx1_ASAP7_75t_L
  inv0   INVx2_ASAP7_75t_L
  inv1   INVx2_ASAP7_75t_L
  nand2  NAND2x1_ASAP7_75t_L
  nor2   NOR2x1_ASAP7_75t_L
  aoi21  AOI21x1_ASAP7_75t_L
  oai21  OAI21x1_ASAP7_75t_L
  ao22   AO22x1_ASAP7_75t_L
  xor2   XOR2x1_ASAP7_75t_L
  sdfh   SDFHx1_ASAP7_75t_L
  tiehi  TIEHIx1_ASAP7_75t_L
}
