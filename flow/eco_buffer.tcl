# ==============================================================================
# eco_buffer.tcl    Hold buffers on the routed database, where the swaps
#                   could not reach the target, and routing of their nets
# ==============================================================================
#
# The ECO stage before this one (flow/eco.tcl) mends hold, setup and slew by
# threshold-voltage swaps, which keep every wire. Where a hold path still
# lies under the target after it, because its data side has no cell left to
# slow and its clock buffers are at their flavour's end (r31's routed
# database: s_axis_tuser[0] into u_ingress/port_entry[32] at +3.46 ps), this
# stage inserts hold buffers and routes only the nets that changed:
#
#   1. extraction of the swapped database in a session of its own, since
#      extraction rewrites every routed wire and the router then finds those
#      wires broken (runs/r21_eco_incremental_route.rst);
#   2. hold endpoints under the target at either corner, on the flow's
#      constraints read after the extraction, as the swap stage reads them;
#      with none, the database is written unchanged and the router is not run;
#   3. fillers removed, repair_timing -hold to the target with a setup
#      margin, new and resized cells legalized with every other cell locked;
#   4. the changed nets (pins, cells on them, or wire changed) lose their wire
#      and go to the incremental global route; nets whose pins share one
#      gcell get guides over their pins' box;
#   5. every other net loses its guides while the detailed router runs, since
#      the router routes every net that has guides; the clock root's
#      non-default rule is held off meanwhile, and both come back afterwards;
#   6. a net that the router stops on for want of an access point, though
#      untouched, or an untouched net named in a violation that the router
#      leaves, loses its wire too and the router runs again, up to three
#      runs in all; violations left after that stop the stage;
#   7. fillers and supply connections again, the database written, extracted
#      afresh in its own session and timed for the report.
#
# RUPA_ECO_BUFFER_INPUT names another input database in the results folder
# (default 5_route_eco.odb), so that the stage can be tried on a database
# whose swaps were not run.

source $::env(SCRIPTS_DIR)/load.tcl

set input_name  [expr {[info exists ::env(RUPA_ECO_BUFFER_INPUT)] ? $::env(RUPA_ECO_BUFFER_INPUT) : "5_route_eco.odb"}]
set input_db    $::env(RESULTS_DIR)/$input_name
set output_db   $::env(RESULTS_DIR)/5_route_eco_buffer.odb
set spef_before $::env(RESULTS_DIR)/5_route_eco_buffer_before.spef
set spef_after  $::env(RESULTS_DIR)/5_route_eco_buffer.spef
set ::eco_guides  $::env(RESULTS_DIR)/5_route_eco_buffer.guide
set eco_drc     $::env(REPORTS_DIR)/5_route_eco_buffer_drc.rpt
set ::report_file $::env(REPORTS_DIR)/5_route_eco_buffer.rpt
set ::extract_tcl [file join $::env(RUPA_ROOT) flow eco_extract.tcl]

# Targets in ps: the swap stage's hold target, and the setup slack that a
# hold buffer must leave on the paths through it
set ::hold_target  8.0
set setup_margin 20.0
set route_tries  3

proc extract {db spef} {
  set ::env(RUPA_EXTRACT_DB)   $db
  set ::env(RUPA_EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
    $::extract_tcl >@ stdout 2>@ stderr
}

set ::eco_buffer_stage 1
source [file join $::env(RUPA_ROOT) flow eco_timing.tcl]

# Pins of every signal net, with the master, location and orientation of each
# cell, and the size of its wire. A net must be routed again when this
# changes.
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

proc report_lines {before after cells nets tries violations antennas routed} {
  set lines [list [format "%-30s %10s %10s" "" "before" "after"]]
  foreach label {"worst setup slack (ps)" "setup TNS (ps)" "worst hold slack (ps)" "hold TNS (ps)"} \
      b [lrange $before 0 3] a [lrange $after 0 3] {
    lappend lines [format "%-30s %10.2f %10.2f" $label $b $a]
  }
  foreach label {"slew violators" "capacitance violators" "hold endpoints under $::hold_target ps"} \
      b [lrange $before 4 6] a [lrange $after 4 6] {
    lappend lines [format "%-30s %10d %10d" [subst $label] $b $a]
  }
  lappend lines [format "%-30s %21d" "cells added or resized" $cells]
  lappend lines [format "%-30s %21d" "nets routed again" $nets]
  lappend lines [format "%-30s %21s" "router runs" $tries]
  lappend lines [format "%-30s %21s" "router violations" $violations]
  lappend lines [format "%-30s %21s" "antenna nets" $antennas]
  lappend lines "Timing of the flow's constraints (scan enable free), both corners, on the"
  if {$routed} {
    lappend lines "extraction of the input database (before) and of the written one (after)."
  } else {
    lappend lines "input database's extraction; nothing was under the target, so the database"
    lappend lines "was written unchanged and the router was not run."
  }
  return $lines
}

proc write_report {lines} {
  set summary [open $::report_file w]
  puts $summary [join $lines "\n"]
  close $summary
  puts [join $lines "\n"]
}

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------
extract $input_db $spef_before
load_routed $input_db $spef_before
set block [ord::get_db_block]
set before [figures]
utl::info FLW 940 "[lindex $before 6] hold endpoints under $::hold_target ps, worst [format %.2f [lindex $before 2]] ps"

if {[lindex $before 6] == 0} {
  if {![design_is_routed]} {
    utl::error FLW 941 "the input database has unrouted nets"
  }
  orfs_write_db $output_db
  write_report [report_lines $before $before 0 0 0 0 0 0]
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
set state_before [net_state $block]

# The global router must hold the routed database's guides during repair.
if {![grt::have_routes]} {
  utl::error FLW 967 "no global-route guides in the routed database"
}

# Nets that repair adds or splits are estimated from placement; every other
# net keeps its extraction.
est::set_parasitics_src placement
repair_timing -hold -hold_margin $::hold_target -setup_margin $setup_margin -verbose

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# Only new and resized cells are legalized; the others are locked meanwhile.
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
# Global route of the changed nets
# ------------------------------------------------------------------------------
set rerouted {}
dict for {name terms} [net_state $block] {
  if {![dict exists $state_before $name] || [dict get $state_before $name] ne $terms} {
    lappend rerouted $name
  }
}
utl::info FLW 952 "$changed_cells cells added, resized or moved; [llength $rerouted] nets routed again"

array set ::changed {}
foreach name $rerouted {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
  set ::changed($name) 1
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_buffer_congestion.rpt
write_guides $eco_guides

# A new net whose pins all lie in one gcell gets no guides from the
# incremental global route (r23: the hold buffers' output nets). Each gets
# guides over its pins' box grown by 1 um, on the pin layer and the two above.
proc guide_local_nets {block names} {
  set guide_layers [lmap layer {M1 M2 M3} {[ord::get_db_tech] findLayer $layer}]
  set die [$block getDieArea]
  set grow [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] > 0 || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} {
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
    incr count
  }
  return $count
}
utl::info FLW 974 "[guide_local_nets $block $rerouted] changed nets within their gcells guided by their pins' box"

# ------------------------------------------------------------------------------
# Detailed route of the changed nets only
# ------------------------------------------------------------------------------
# Every kept net loses its guides and any non-default rule while the router
# runs; guides come back from the file and rules from the list afterwards.
proc hold_kept_nets {block} {
  set rules {}
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[info exists ::changed([$net getName])]} {
      if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided [$net getName]
      }
      continue
    }
    $net clearGuides
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  if {[llength $unguided] > 0} {
    foreach name [lrange $unguided 0 19] {
      utl::report "unguided changed net $name"
    }
    utl::error FLW 965 "[llength $unguided] changed nets have no global route"
  }
  return $rules
}

proc release_kept_nets {rules} {
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  read_guides $::eco_guides
}

# Kept nets named in the router's violation report: a net that holds its
# old wire cannot move out of a changed net's way, so it loses its wire too.
proc violation_nets {block report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && ![info exists ::changed($name)]
        && [lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  return $names
}

proc violation_count {report} {
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}

set tries 0
while 1 {
  incr tries
  set held [hold_kept_nets $block]
  file delete -force $eco_drc
  set failed [catch {detailed_route -output_drc $eco_drc -droute_end_iter 30 -verbose 1} message]
  release_kept_nets $held
  set names {}
  if {$failed} {
    # The router can stop on a pin of an untouched net that it finds without
    # an access point once the neighbours have changed.
    foreach {- name} [regexp -all -inline {net (\S+)} $message] {
      set name [string trimright $name ".,:;)"]
      if {[$block findNet $name] ne "NULL" && ![info exists ::changed($name)]} {
        lappend names $name
      }
    }
    set reason "router stopped ($message)"
  } else {
    set remaining [violation_count $eco_drc]
    if {$remaining == 0} {
      break
    }
    set names [violation_nets $block $eco_drc]
    set reason "$remaining router violations remain"
  }
  if {$tries >= $route_tries || [llength $names] == 0} {
    if {$failed} {
      utl::error FLW 942 "detailed route of the changed nets stopped: $message"
    }
    break
  }
  utl::warn FLW 943 "$reason; [llength $names] more nets lose their wire: $names"
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set ::changed($name) 1
    lappend rerouted $name
  }
}

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_route_eco_buffer_antennas.log]
if {$antenna_nets > 0} {
  utl::warn FLW 966 "$antenna_nets nets break the antenna rule after the repair"
}

# A database with router violations is not written: the stage fails here
# rather than in sign-off's routing group.
set router_violations [violation_count $eco_drc]
if {$router_violations > 0} {
  utl::error FLW 944 "$router_violations router violations after $tries router runs\
    ([file tail $eco_drc]); the database is not written"
}

# ------------------------------------------------------------------------------
# Fill, supply and the written database
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  utl::error FLW 953 "nets left unrouted after the repair"
}
orfs_write_db $output_db

# ------------------------------------------------------------------------------
# After: the written database extracted and timed in a session of its own
# ------------------------------------------------------------------------------
extract $output_db $spef_after
set ::env(RUPA_AFTER_SPEF) $spef_after
set ::env(RUPA_AFTER_DB)   $output_db
set figures_file [file join $::env(REPORTS_DIR) eco_buffer_after.txt]
set ::env(RUPA_AFTER_FIGURES) $figures_file
file delete -force $figures_file
exec $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
  [file join $::env(RUPA_ROOT) flow eco_timing.tcl] >@ stdout 2>@ stderr
set handle [open $figures_file]
set after [string trim [read $handle]]
close $handle
if {[llength $after] != 7} {
  utl::error FLW 945 "the after timing wrote no figures"
}

write_report [report_lines $before $after $changed_cells [llength $rerouted] $tries \
  $router_violations $antenna_nets 1]
