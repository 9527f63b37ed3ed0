# ==============================================================================
# ci_resize.tcl    Resize hook of the landing checks' placement
# ==============================================================================
# The landing checks place without timing and read only the placed database's
# legality, outline, utilization, pins, scan chains and constraints
# (scripts/check_early.sh, scripts/check_floorplan.py). The resizer's design
# repair changes none of these beyond a few hundred um2 of buffers, and it took
# 1,031 of the placement's 1,633 s in a landing run on this machine. So
# scripts/ci.sh names this file as the resize hook in place of flow/fanout.tcl,
# and the hook skips the repair. The implementation runs keep flow/fanout.tcl
# and the repair.
if {![info exists ::env(RUPA_CI)] || $::env(RUPA_CI) ne "1"} {
  error "ci_resize.tcl: only the landing checks (RUPA_CI=1) skip design repair"
}
proc ::repair_design_helper {} {
  utl::info FLW 990 "design repair skipped: landing-check placement"
}
