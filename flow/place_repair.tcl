# ==============================================================================
# place_repair.tcl    Setup repair of the placed netlist before legalization
# ==============================================================================

# Clocks are ideal until the tree is built, so only setup is repaired here and
# hold waits for the tree. The landing checks skip this step, since their
# placement is not timing-driven and its timing is never quoted.
if {[info exists ::env(RUPA_CI)] && $::env(RUPA_CI) eq "1"} {
  return
}

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
report_worst_slack -max
report_tns
