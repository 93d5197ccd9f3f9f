# ==============================================================================
# frame_pairs.tcl  Layout settings of the frame-pair derivative, read after
#                  settings.tcl
# ==============================================================================

# The derivative is release 1.5's compact layout with each pass frame built
# from two 256 x 64 SRAMs. Only what it changes stands here; every other
# setting is release 1.5's. The plan is the specification's section on the
# frame-pair derivative.

source [file join [file dirname [info script]] compact.tcl]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Three macro types. The 256 x 128 SRAM is no longer placed, but its views
# stay loaded, since the constraints that release 1.5 shares name its cells.

# Each pass frame is a column of its two halves, which the floorplan finds by
# their shared address. The halves stand as close as the grid lets them: their
# keep-outs then meet, so that no row piece is left between them.
set frame_pair_gap 0.0

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

# The cells, taps and spares' estimate fill the core to 63.5% with the frame
# halves' smaller keep-outs
set core_utilization             0.635
set floorplan_target_utilization 0.635
