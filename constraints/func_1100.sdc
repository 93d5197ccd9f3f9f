# ==============================================================================
# func_1100.sdc  Functional mode constraints of the 1.1 GHz grade, times in ps
# ==============================================================================

# The grade's constraints differ from func.sdc only where the clock period
# enters: the clk period, the reset and crossing bounds of one core period,
# and the scan ports' half period. The port budgets outside the block are
# absolute times of the chip and stay as they are.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 909   [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: scan muxes pass functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cell derate
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# clk: figure input, west edge
# ------------------------------------------------------------------------------

set core_arrival [at_mean_arrival clk]

set figure_inputs [get_ports {fig_valid fig_data[*]}]
set_input_delay  {*}$core_arrival -max 400 $figure_inputs
set_input_delay  {*}$core_arrival -min 0   $figure_inputs
set_output_delay {*}$core_arrival -max 400 [get_ports fig_ready]
set_output_delay {*}$core_arrival -min 0   [get_ports fig_ready]

# ------------------------------------------------------------------------------
# clk: serializer link, east edge
# ------------------------------------------------------------------------------

set link_outputs [get_ports {link_valid link_data[*]}]
set_output_delay {*}$core_arrival -max 650 $link_outputs
set_output_delay {*}$core_arrival -min 0   $link_outputs
set_input_delay  {*}$core_arrival -max 650 [get_ports link_credit]
set_input_delay  {*}$core_arrival -min 0   [get_ports link_credit]

# ------------------------------------------------------------------------------
# reg_clk: register port, north edge
# ------------------------------------------------------------------------------

set register_arrival [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_arrival -max 4000 $register_inputs
set_input_delay  {*}$register_arrival -min 0    $register_inputs
set_output_delay {*}$register_arrival -max 4000 $register_outputs
set_output_delay {*}$register_arrival -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# Both resets are asserted asynchronously outside and enter through their own
# two-flop reset synchronizer, so only a bound on the wire to the first stage applies
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay 909 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Clock domain crossing
# ------------------------------------------------------------------------------

# The register handshake crosses through two-flop synchronizers, and address and
# data are held steady under the synchronized request, so the crossing is bounded
# to one core period and its hold check is cut
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The chains carry no functional data in this mode, but their ports keep a
# budget of half their clock's period so that every port stays timed here too
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_arrival -max 454.5 $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0     $core_scan_inputs
set_output_delay {*}$core_arrival -max 454.5 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0     $core_scan_outputs

set_input_delay  {*}$register_arrival -max 5000 [get_ports {scan_in[8]}]
set_input_delay  {*}$register_arrival -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$register_arrival -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$register_arrival -min 0    [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------

# The one-cycle accumulate loop sets the clock, so it is reported on its own.
# It closes through rd_q, stage2_cov and the distance-1 select as well as
# acc_q, so the group holds every path into the data pins of acc_q.
group_path -name accum_loop -to [get_pins {u_accum.acc_q*/D}]
