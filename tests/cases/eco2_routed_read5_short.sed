# ==============================================================================
# eco2_routed_read5_short.sed  STATUS[5]'s M5 wire drawn on its complement too
# ==============================================================================

# Both nets keep their own pins connected, so only the router's markers show
# the short
# expect: router markers on the changed nets

/^    - eco2_read5 /,/;$/{
  /^      NEW M5 /h
}
/^    - eco2_read5_n /,/;$/{
  /^      \+ ROUTED /G
}
