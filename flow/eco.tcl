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

# ------------------------------------------------------------------------------
# SRAM clock leads from the extraction
# ------------------------------------------------------------------------------
# The tree sets each SRAM's lead over its registers from its own read and
# write slacks, on the tree's estimate (specification, section 9.1). On r19's
# extraction the leads had grown by up to 70 ps after it, three of them past
# the range's 120 ps. Here the same rule runs again on the extraction: the
# lead moves by half the difference between the macro's worst write and read
# slacks at the slow corner, within 30 to 120 ps. A lead can only be
# shortened here, by buffers ahead of the macro's clock pin, one at a time
# until the lead is within 10 ps of the wanted one. The macro's clock pin
# loads 25 fF: a BUFx2 there added 240 ps and a 198 ps slew on r19, so the
# delay buffer is the tree's own BUFx12.
set rupa_lead_range  {30.0 120.0}
set rupa_lead_buffer BUFx12_ASAP7_75t_L
set rupa_lead_most   6

proc rise_arrival {pin} {
  if {[catch {get_property $pin arrival_max_rise} value]} {
    return ""
  }
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# Mean clock arrival at the registers that drive or capture a macro's pins
proc register_arrival {name} {
  set inputs [get_pins -quiet "$name/addr_in* $name/wd_in* $name/ce_in $name/we_in"]
  set outputs [get_pins -quiet "$name/rd_out*"]
  set cells [concat \
    [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
    [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
  set total 0.0
  set count 0
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      set arrival [rise_arrival $pin]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# Worst setup slack in ps of the paths that leave a macro (read) and that end
# at its inputs (write)
proc macro_slacks {name} {
  set slacks {}
  foreach pins [list [get_pins -quiet $name/rd_out*] \
      [get_pins -quiet "$name/wd_in* $name/addr_in* $name/we_in $name/ce_in"]] {
    set through [expr {[llength $slacks] ? "-to" : "-through"}]
    set paths [sta::find_timing_paths -path_delay max $through $pins -group_path_count 1]
    lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
  }
  return $slacks
}

proc macro_lead {name} {
  set registers [register_arrival $name]
  set clock [rise_arrival [get_pins $name/clk]]
  if {$registers eq "" || $clock eq ""} {
    utl::error FLW 968 "$name: no clock arrival at the macro or at its registers"
  }
  return [expr {$registers - $clock}]
}

set lead_lines {}
set lead_buffers 0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set lead [macro_lead $name]
  lassign [macro_slacks $name] read write
  if {$read eq "" || $write eq ""} {
    utl::error FLW 969 "$name: read slack '$read', write slack '$write'"
  }
  set wanted [expr {$lead + ($write - $read) / 2.0}]
  set wanted [expr {min(max($wanted, [lindex $rupa_lead_range 0]), [lindex $rupa_lead_range 1])}]
  set first $lead
  set added 0
  # A buffer takes the extraction off the net that it splits, and the
  # placement estimate of a long clock net was 60 to 110 ps off on r19. Only a
  # macro whose clock pin is driven from within 20 um is shortened here.
  set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set pin_box [[$inst findITerm clk] getBBox]
  set reach [expr {(abs($driver_x - [$pin_box xMin]) + abs($driver_y - [$pin_box yMin])) / double($units)}]
  if {$reach > 20.0 && $lead - $wanted > 10.0} {
    utl::info FLW 975 "$name: lead [format %.1f $lead] ps, wanted [format %.1f $wanted] ps, but its clock driver\
      [$driver getName] stands [format %.1f $reach] um away, so the lead stays"
    set wanted $lead
  }
  # A buffer's nets lose their extracted parasitics and are estimated from
  # placement. A buffer that overshoots the wanted lead by more than 15 ps, or
  # leaves less than the range's 30 ps, is taken out again, and the macro keeps
  # the lead before it.
  while {$lead - $wanted > 10.0 && $added < $rupa_lead_most} {
    set net [[$inst findITerm clk] getNet]
    set buffer_name [string map {/ _} $name]_clock_delay_$added
    # Beside the present driver, which the tree placed next to the macro
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $rupa_lead_buffer -net [$net getName] -load_pins [get_pins $name/clk] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net
    set new_net [[$inst findITerm clk] getNet]
    $new_net setSigType CLOCK
    est::estimate_parasitic_net [get_nets [$net getName]]
    est::estimate_parasitic_net [get_nets [$new_net getName]]
    set before $lead
    set lead [macro_lead $name]
    utl::info FLW 973 "$name: clock delay buffer [expr {$added + 1}] takes the lead from\
      [format %.1f $before] to [format %.1f $lead] ps (wanted [format %.1f $wanted] ps)"
    if {$lead < max($wanted - 15.0, [lindex $rupa_lead_range 0])} {
      set buffer [[$new_net getFirstOutput] getInst]
      [$inst findITerm clk] disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      [$inst findITerm clk] connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      est::estimate_parasitic_net [get_nets [$net getName]]
      utl::info FLW 972 "$name: a clock delay buffer took the lead from [format %.1f $before] to\
        [format %.1f $lead] ps, past the wanted [format %.1f $wanted] ps, and was taken out"
      set lead [macro_lead $name]
      break
    }
    if {$before - $lead <= 0} {
      utl::error FLW 970 "$name: a clock delay buffer did not shorten the lead ([format %.1f $before] -> [format %.1f $lead] ps)"
    }
    incr added
  }
  incr lead_buffers $added
  lappend lead_lines [format "%-28s %8.1f %8.1f %8.1f %8.1f %4d %8.1f" $name $read $write $first $wanted $added $lead]
}
set lead_report [open $::env(REPORTS_DIR)/5_route_eco_leads.rpt w]
puts $lead_report [format "%-28s %8s %8s %8s %8s %4s %8s" macro read write lead wanted bufs after]
puts $lead_report [join $lead_lines "\n"]
close $lead_report
utl::info FLW 971 "$lead_buffers clock delay buffers ahead of SRAM clock pins"
puts [join $lead_lines "\n"]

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

# The incremental global route gives a new net no guides when all its pins lie
# in one gcell, as the hold buffers' output nets do: 357 such nets on r19
# (the router's full run gives every net guides). Each gets guides over its
# pins' bounding box grown by 1 um, on the pin layer and the two above it; the
# router takes a guide as the gcells that it overlaps.
set guide_layers [lmap layer {M1 M2 M3} {[ord::get_db_tech] findLayer $layer}]
set die [$block getDieArea]
set grow [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set local_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || ![info exists changed([$net getName])] || [llength [$net getGuides]] > 0
      || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} {
    continue
  }
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  set x_low  [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $grow)}]
  set y_low  [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $grow)}]
  set x_high [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $grow)}]
  set y_high [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $grow)}]
  foreach layer $guide_layers {
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
  }
  incr local_nets
}
utl::info FLW 974 "$local_nets changed nets within their gcells guided by their pins' box"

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
  set shown 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists changed($name)] && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $shown < 20} {
      set pins [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
      utl::report "unguided $name ([$net getSigType], [expr {[dict exists $state_before $name] ? "existing" : "new"}],\
        wire [expr {[$net getWire] eq "NULL" ? "none" : "kept"}]): [lrange $pins 0 3]"
      incr shown
    }
  }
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
