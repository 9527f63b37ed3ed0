# ==============================================================================
# eco.tcl    Slew, hold and setup repair on the routed database
# ==============================================================================

# Extraction rewrites the wire of every routed net, and the detailed router
# then finds those wires broken (unvisited pins, thousands of violations).
# The routed database is therefore extracted in a session of its own, and
# only the SPEF comes into this one.
exec $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
  [file join $::env(RUPA_ROOT) flow eco_extract.tcl] >@ stdout 2>@ stderr

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join $::env(RUPA_ROOT) flow layer_rc.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_guides $::env(RESULTS_DIR)/5_route_eco.guide
set eco_drc    $::env(REPORTS_DIR)/5_route_eco_drc.rpt

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules. Its parasitics are read into each
# corner by name, since one extraction in a two-corner session left the fast
# corner's hold a few picoseconds off.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc timing_figures {} {
  list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# Pins of every signal net, with the master, location and orientation of each
# cell, and the size of its wire. A net must be routed again when this
# changes. Setup repair removes the wires of nets that it tries a move on,
# also where the move is undone, and leaves their pins as they were.
proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend terms "no wire"
    } else {
      lappend terms "wire [$wire length] [$wire count]"
    }
    dict set state [$net getName] [lsort $terms]
  }
  return $state
}

proc changed_nets {block before} {
  set changed {}
  dict for {name terms} [net_state $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      lappend changed $name
    }
  }
  return $changed
}

# ------------------------------------------------------------------------------
# Timing before repair
# ------------------------------------------------------------------------------
read_parasitics $::env(RESULTS_DIR)/5_route_eco_before.spef
set figures_before [timing_figures]
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
remove_fillers

# Every cell and net as routed, to find what repair adds, resizes, moves or
# connects anew
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
set state_before [net_state $block]

# The global router must hold the routed database's guides during repair. A
# pin swap with the router still empty crashed in its dirty-net callback.
if {![grt::have_routes]} {
  utl::error FLW 967 "no global-route guides in the routed database"
}

# Nets that repair changes are estimated from placement. Without a source they
# fell back to wire-load models (EST-0027).
est::set_parasitics_src placement

# Setup repair neither inserts nor removes buffers. Rebuffering built its tree
# from a changed net's old route and stopped (RSZ-0074), and merging nets back
# stopped on a net that the global router did not hold (GRT-0013).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10 -setup_margin 0 -verbose
repair_timing -setup -setup_margin 0 -hold_margin 10 -repair_tns 100 -skip_buffering -skip_buffer_removal -verbose

# The global router follows changes only after repair, so the changed nets are
# handed to it by name. Routing layers and adjustments are the flow's.
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# Only new and resized cells are legalized. The others are locked in place
# meanwhile, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && [lindex $placed($name) 0] eq [[$inst getMaster] getName]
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

set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)] || $placed($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed_cells
  }
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
set rerouted [changed_nets $block $state_before]
utl::info FLW 952 "$changed_cells cells added, resized or moved; [llength $rerouted] nets routed again"

foreach name $rerouted {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
  set changed($name) 1
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
write_guides $eco_guides

# The routed database keeps the global-route guides of every net, and the
# detailed router routes every net that has guides, wired or not. Every net
# that keeps its wire therefore loses its guides while the router runs, and
# gets them back from the file afterwards.
#
# The router flags the tapered pin segments of a kept non-default-rule net
# (the clock tree's root) against the rule's double spacing, and cannot mend
# them without guides. Such nets lose the rule while the router runs. Their
# wires come back with tapered segments only, of the same widths.
set unguided 0
set held_rules {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[info exists changed([$net getName])]} {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
    continue
  }
  $net clearGuides
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend held_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
if {$unguided > 0} {
  utl::error FLW 965 "$unguided changed nets have no global route"
}

detailed_route -output_drc $eco_drc -droute_end_iter 30 -verbose 1

foreach {net rule} $held_rules {
  $net setNonDefaultRule $rule
}
read_guides $eco_guides

# A second router run in this session dropped the wires of nets that the first
# one had routed, so antenna misses are reported here and left to the rules
# check.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_route_eco_antennas.log]
if {$antenna_nets > 0} {
  utl::warn FLW 966 "$antenna_nets nets break the antenna rule after the repair"
}

set router_violations 0
set report [open $eco_drc]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr router_violations
  }
}
close $report

# ------------------------------------------------------------------------------
# Fill and supply
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect

if {![design_is_routed]} {
  utl::error FLW 953 "nets left unrouted after the repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb

# ------------------------------------------------------------------------------
# Timing after repair
# ------------------------------------------------------------------------------
# The database is written, so the rewritten wires stay in this session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
read_parasitics $::env(RESULTS_DIR)/5_route_eco.spef
set figures_after [timing_figures]
report_check_types -max_slew -max_capacitance -violators

set lines [list [format "%-26s %10s %10s" "" "before" "after"]]
foreach label {"worst setup slack (ps)" "setup TNS (ps)" "worst hold slack (ps)"} \
    before [lrange $figures_before 0 2] after [lrange $figures_after 0 2] {
  lappend lines [format "%-26s %10.2f %10.2f" $label $before $after]
}
foreach label {"slew violators" "capacitance violators"} \
    before [lrange $figures_before 3 4] after [lrange $figures_after 3 4] {
  lappend lines [format "%-26s %10d %10d" $label $before $after]
}
lappend lines [format "%-26s %21d" "cells changed" $changed_cells]
lappend lines [format "%-26s %21d" "nets routed again" [llength $rerouted]]
lappend lines [format "%-26s %21d" "router violations" $router_violations]
lappend lines [format "%-26s %21d" "antenna nets" $antenna_nets]

set summary [open $::env(REPORTS_DIR)/5_route_eco.rpt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
