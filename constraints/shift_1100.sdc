# ==============================================================================
# shift_1100.sdc  Scan shift mode constraints of the 1.1 GHz grade, times in ps
# ==============================================================================

# Shift runs every clock at 10 ns, as in shift.sdc. Only the crossing bound,
# one core period of the functional clock, follows the grade's period.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every flop takes its scan input, the clock gates are held open and
# the resets come straight from their pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# clk: core ports and chains 0 to 7
# ------------------------------------------------------------------------------

set core_arrival [at_mean_arrival clk]

set core_inputs  [get_ports {rst_n fig_valid fig_data[*] link_credit scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {fig_ready link_valid link_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_arrival -max 4000 $core_inputs
set_input_delay  {*}$core_arrival -min 0    $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0    $core_outputs

# ------------------------------------------------------------------------------
# reg_clk: register port and chain 8
# ------------------------------------------------------------------------------

set register_arrival [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay  {*}$register_arrival -max 4000 $register_inputs
set_input_delay  {*}$register_arrival -min 0    $register_inputs
set_output_delay {*}$register_arrival -max 4000 $register_outputs
set_output_delay {*}$register_arrival -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Clock domain crossing
# ------------------------------------------------------------------------------

# The two clocks come from separate tester channels and the handshake crosses
# through two-flop synchronizers, so the crossing keeps its functional bound and
# its hold check is cut
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
