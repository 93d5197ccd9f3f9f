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
