# ==============================================================================
# layout_stage.tcl  Stage wrapper naming the router's end checks
# ==============================================================================

# The router's own end-of-run checks default to sign-off ones (hold, limits),
# which no stage before the clock tree can meet, so each stage names its own
if {$::env(LAYOUT_CHECKS) ne ""} {
  check_run $::env(LAYOUT_CHECKS)
}

# The ECO's detailed route can stop on a pin without access (DRT-1231) on a
# net that it did not touch. The routing stage clears that net and routes
# again, so the caught error does not fail the run.
check_run -handled DRT-1231

source $::env(FLOW_SCRIPT)
