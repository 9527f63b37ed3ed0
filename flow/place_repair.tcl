# ==============================================================================
# place_repair.tcl    Setup repair of the legalized placement
# ==============================================================================

# Clocks are ideal until the tree is built, so only setup is repaired here and
# hold waits for the tree. Repair runs after legalization: on r11, legalizing
# moved two cells out of a macro channel by 38 um each and turned the repair's
# +14.9 ps into -230.7 ps, so the repair judged a placement that no longer
# existed. The buffers it adds are legalized again after it. The landing
# checks skip this step, since their placement is not timing-driven and its
# timing is never quoted.
if {[info exists ::env(RUPA_CI)] && $::env(RUPA_CI) eq "1"} {
  return
}

source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
