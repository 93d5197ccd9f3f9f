# ==============================================================================
# settings.tcl  Layout settings of pdr_slice by flow stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set platform_dir  $::env(PLATFORM_DIR)
set site_name     asap7sc7p5t
set row_height    0.270
set tap_master    TAPCELL_ASAP7_75t_L
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32 fakeram_256x128}

# Macro corners and pins land on a grid that is a whole number of rows and
# sites and of the M4 and M5 track pitches (0.048 um), so macro pins sit on tracks
set grid_x 0.432
set grid_y 2.160

# West-facing macros stand this far off the grid, half an M5 pitch
set pin_track_offset 0.024

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core_utilization 0.54
set core_aspect      1.4
set core_margin      2.160

# Core outline frozen with the RTL. The floorplan still derives the outline from
# the synthesized area and reports it, but builds this one, so that a later RTL
# change cannot move the block's edges under the chip floorplan.
set frozen_core_width  192.240
set frozen_core_height 138.240

# Pin-side keep-out: one M5 track of escape per signal pin, split over M5 and
# M7, so the pins fan out before the first placed cell
set escape_pitch  0.048
set escape_layers 2

# Keep-out on the three sides without pins
set macro_side_halo 1.080

# Figure buffers: the fig_ pins enter between the two macros
set figure_channel 10.800

# Dose planes: the channel between the two macro pairs holds the accumulator and
# the hold cells of the 576 plane inputs, two per input at the fast corner
set accumulator_area   700.0
set plane_hold_cells   1152
set hold_cell_area     0.0875
set channel_density    0.55
set plane_column_gap   2.160

# Pass frames: a strip at the east edge for the output register and link buffers
set link_strip 6.480

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set pin_spacing_tracks    2

# Half-widths of the pin windows at the middle of their edges. The fig_ pins
# take the figure channel.
set link_pin_window 20.0
set reg_pin_window  25.0
set test_pin_window 8.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# One strap of each net every 2.7 um, so that every row piece between macro
# keep-outs, down to the 5.4 um east strip, is crossed by both nets
set rail_width        0.018
set strap_width       0.400
set strap_pitch       2.700
set strap_offset      0.675
set strap_cut_pitch   0.114
set stack_max_columns 2
set supply_pin_layer  M9

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_distance 25
set tap_halo     1.080

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set core_chains        8
set register_chain     8
set scan_enable_fanout 48
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
set scan_buffer        BUFx4_ASAP7_75t_L

# After the tree, leaves whose first places on a chain lie within this many
# flops of each other are ordered by falling clock arrival
set scan_leaf_window   48

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set signal_layer_bottom M2
set signal_layer_top    M7
# Global placement spreads the cells to 58%. At 62% the cells west of the
# first dose-plane macro left one global-route edge over its capacity, where
# the wires that cross the macro on M6 come down (run r13).
set place_density       0.58
set port_buffer         BUFx2_ASAP7_75t_L
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# The kit's delay cells, barred with the other *xp* cells, are freed for hold
# repair alone. At FF and a light load HB1xp67 gives about a BUFx2's delay in
# four fifths of its width, and HB4xp67 2.6 times it in 1.4 times the width.
set hold_delay_cells    {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# One tree a clock, on LVT buffers only: a BUFx16f at the root, BUFx12f for the
# branches and BUFx8 where a leaf needs less. Trunks run on M5 to M7 and are
# estimated with M5's resistance, a third of the platform's clock wire value.
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_layer_bottom M5
set clock_layer_top    M7
set clock_max_slew     50
set clock_max_skew     40

# The SRAM clock pins leave the tree before it is built and are fed after it
# from an earlier point, so that they see the clock about 50 ps ahead of the
# registers' mean arrival at the slow corner. Each macro gets its own driver
# at its clock pin, sized and tapped from a tree net within reach to land there.
set macro_clock_lead    50
set macro_clock_reach   50.0
set macro_clock_drivers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup is repaired to 40 ps, because the release target is +45 ps at SS in
# sign-off, which read 5 to 13 ps more than the flow's own timing in runs
# r11 to r15. With 10 ps the flow left +37.9 ps for sign-off in run r15.
set setup_margin 40

# Hold is repaired to 12 ps rather than to zero, because flat timing at the
# chip level reads hold inside a block 4 to 6 ps worse than the block alone
set hold_margin  12

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# A quarter of each vertical layer's tracks and 15% of each horizontal one's
# are held back from the global routes for pin access and vias. At a quarter
# throughout, every edge that overflowed was horizontal, south of the west
# planes and of the pass frames, by one track, while no vertical layer passed
# 26% use. At 20%, one to four such edges were left, and the detailed router
# has closed every route in under ten passes.
set routing_adjustment            0.25
set routing_adjustment_horizontal 0.15
set horizontal_layers             {M2 M4 M6}

# M6 is the only horizontal layer over the macros, where the via stacks of the
# macro grid take part of its tracks. The wires that cross the dose-plane
# macros overflowed 4 of its edges with the M2 and M4 reserve.
set over_macro_layer              M6
set routing_adjustment_over_macro 0.10

# Gcell edges that global routing may leave over the reserve
set reserve_overflow_edges        4
set filler_cells                  {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules              $platform_dir/rcx_patterns.rules
