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

# The floorplan gives each constant load a tie cell of its own, but global
# placement then removes synthesis's buffers, and one tie cell that had fed a
# buffer tree drove all its loads: on r19, TIELO u_fft/u_butterfly/g_port[2].
# u_table/_1816__22 drove 145 inputs of the twiddle table at a 476 ps slew at
# SS after extraction. Timing repair leaves constant nets alone, so the ties
# are split again here, ahead of legalization.
# The tie cells are the ones that the floorplan used (the step's environment
# does not carry the platform's tie variables).
set tie_separation [expr {[info exists ::env(TIE_SEPARATION)] ? $::env(TIE_SEPARATION) : 0}]
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]] && [lsearch -exact $tie_masters $master] < 0} {
    lappend tie_masters $master
  }
}
foreach master $tie_masters {
  set tie_cell [$master getName]
  set tie_port [lindex [lmap mterm [$master getMTerms] {
    expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
  }] 0]
  set tie_library [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $tie_library/$tie_cell/$tie_port
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
