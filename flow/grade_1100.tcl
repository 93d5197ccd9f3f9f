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
