# ==============================================================================
# reset_link_valid_kept.sed  The core reset no longer clears link_valid
# ==============================================================================

# expect: link_valid x

s/^(      link_valid  <= )1'b0;/\1link_valid;/
