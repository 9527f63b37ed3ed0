# ==============================================================================
# grt_margins.tcl    Repair margins for the last repair before routing
# ==============================================================================

# Global route's repair is the last before detailed routing, so it works
# through every failing endpoint, with margins for what extraction adds.
set ::env(TNS_END_PERCENT)    100
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN)  10
