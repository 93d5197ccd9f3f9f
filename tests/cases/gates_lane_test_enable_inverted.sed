# ==============================================================================
# gates_lane_test_enable_inverted.sed  Lane 0's clock gate sees test_mode inverted
# ==============================================================================

# expect: u_raster.g_lane[0].u_gate.u_icg pulses with its enable low

/pdr_clock_gate u_gate \(/,/\);/ s/\.test_enable \(test_mode\)/.test_enable (k == 0 ? !test_mode : test_mode)/
