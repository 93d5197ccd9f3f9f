# ==============================================================================
# grade_1100.tcl  Layout settings of the 1.1 GHz grade, read after settings.tcl
# ==============================================================================

# Only what the grade changes stands here; every other setting is release
# 1.2's.

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The chip's floorplan takes the grade in release 1.2's abstract, so the pins
# are release 1.1's, which release 1.2 kept, and not placed anew
set frozen_pin_table [file normalize [file dirname [info script]]/../grade/pins_r17.txt]

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# Sign-off read hold 3.2 ps under the flow's timer at a dose-plane macro's
# input, whose clock comes from a driver of its own and shares little of its
# path with the launching register's (run r23), so macro inputs are repaired to
# 17 ps. Repairing every end to 14 ps as well added 363 cells and raised
# sign-off's worst hold only from +10.9 to +11.6 ps (runs r24 and r25), so
# other ends keep the 12 ps margin.
set macro_hold_margin 17
set macro_delay_cell  HB1xp67_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The register behind link_credit goes beside its pin in the link strip before
# repair, so that its input buffer and hold cells sit by it and the port's
# setup path carries no long wire (47.5 um in run r26)
set pin_side_registers {link_credit}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Scripts find every spare cell and net by this prefix
set spare_prefix spare_

# Diamonds of 16 um, not 20, leave room for legalization, the cluster's extent
# and the row edges within the 20 um target
set spare_radius 16.0

# Clusters are added until every sample lies within 18 um of a centre, 2 um
# inside the target for legalization
set spare_reach  18.0

# The standard-cell area is sampled every 1 um, as the spare check measures it
set spare_sample 1.0

# One cluster, all LVT: a set/clear register (flop, OAI21, inverter), an AND-OR
# read path (AOI21 and inverter, or AO22), a two-bit comparator (XOR2 into
# NOR2) and a 2:1 multiplexer (AO22 and an inverter), with a TIELO for every
# input and a TIEHI held for the ECO. The x2 inverters can repeat a long wire.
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
