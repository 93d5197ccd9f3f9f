# ==============================================================================
# core_reset_link_valid_port_lost.sed  link_valid loses the early port reset
# ==============================================================================

# expect: link_valid x

s/^(      link_valid  <= read_issue_q) & ~port_rst;/\1;/
