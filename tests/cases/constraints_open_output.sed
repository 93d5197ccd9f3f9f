# ==============================================================================
# constraints_open_output.sed  fig_ready left without an output delay in both modes
# ==============================================================================

/set_output_delay .* \[get_ports fig_ready\]/d
s/get_ports \{fig_ready link_valid/get_ports {link_valid/
