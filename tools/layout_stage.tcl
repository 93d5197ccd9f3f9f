# ==============================================================================
# layout_stage.tcl  Stage wrapper naming the router's end checks
# ==============================================================================

# The router's own end-of-run checks default to sign-off ones (hold, limits),
# which no stage before the clock tree can meet, so each stage names its own
if {$::env(LAYOUT_CHECKS) ne ""} {
  check_run $::env(LAYOUT_CHECKS)
}

source $::env(FLOW_SCRIPT)
