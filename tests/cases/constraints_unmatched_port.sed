# ==============================================================================
# constraints_unmatched_port.sed  A misspelled bus in the figure input budget
# ==============================================================================

s/get_ports \{fig_valid fig_data\[\*\]\}/get_ports {fig_valid fig_date[*]}/
