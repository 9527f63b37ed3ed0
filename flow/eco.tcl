# ==============================================================================
# eco.tcl    Slew, hold and setup repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join $::env(RUPA_ROOT) flow layer_rc.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_route_eco.spef

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules. Its parasitics are read into each
# corner by name, since one extraction in a two-corner session left the fast
# corner's hold a few picoseconds off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_spef
}

puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Every cell as it stands, to find what repair adds, resizes and moves
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Routing layers and adjustments as the flow's global route had them
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

remove_fillers
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10 -setup_margin 0 -verbose
repair_timing -setup -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

# Only new and resized cells are legalized. The others are locked in place
# meanwhile, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
utl::info FLW 952 "[llength $changed] cells added, resized or moved; wires of $rerouted nets removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed route, fill and supply
# ------------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

if {![design_is_routed]} {
  utl::error FLW 953 "nets left unrouted after the repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
