# ==============================================================================
# eco.tcl    Hold, setup and slew repair on the routed database, no new wires
# ==============================================================================
#
# Every cell of the kit comes in three threshold-voltage flavours (R, L, SL)
# with one outline and the same pins. Swapping a cell between flavours changes
# its speed and leaves every wire valid, so this stage needs no router: on
# this block the router's first pass swept the whole die at 30 GB even for a
# few changed nets (runs/r23_eco_on_r19.rst).
#
#   hold   at the fast corner: cells on a failing path's data side, the launch
#          register included, go one flavour slower (SL to L, L to R) where the
#          setup slack through the cell allows it;
#   setup  at the slow corner: cells on a failing path's data side go one
#          flavour faster (R to L, L to SL) where the hold slack through the
#          cell allows it;
#   slew   at the slow corner: the driver of a net over the slew limit goes
#          one flavour faster where hold allows it.
#
# Clock-tree cells, clock gates, tie cells, macros and physical cells are never
# touched. Each swap is undone if it does not improve the path it was made for
# or breaks a guard. Timing is read from the routed database's extraction, into
# each corner by name. The database is written as 5_route_eco.odb, and a table
# of the figures before and after goes to reports/5_route_eco.rpt.

# RUPA_ECO_TRIAL=1 runs the stage on the global-route database with the
# global route's parasitics and writes nothing, to judge it before routing.
set trial [expr {[info exists ::env(RUPA_ECO_TRIAL)] && $::env(RUPA_ECO_TRIAL)}]

source $::env(SCRIPTS_DIR)/load.tcl
if {$trial} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  source [file join $::env(RUPA_ROOT) flow layer_rc.tcl]
  source [file join $::env(RUPA_ROOT) flow grt_margins.tcl]
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  # Extraction in a session of its own, as for the flow's final report
  exec $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
    [file join $::env(RUPA_ROOT) flow eco_extract.tcl] >@ stdout 2>@ stderr
  load_design 5_route.odb 5_route.sdc
  source [file join $::env(RUPA_ROOT) flow layer_rc.tcl]
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco_before.spef
  }
}

# Picoseconds in the timer's units
set ps [sta::time_sta_ui 1e-12]

# Targets and guards, in ps. A hold swap needs this much setup slack through
# the cell after it; a setup or slew swap needs this much hold slack.
set hold_target   3.0
set setup_target  3.0
set setup_guard  40.0
set hold_guard   12.0
set rounds        6
set path_count  400

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------
proc flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}

# The master one flavour slower or faster, or "" where there is none
proc next_master {master direction} {
  set parts [flavour $master]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts stem vt
  set order {SL L R}
  set index [lsearch $order $vt]
  incr index [expr {$direction eq "slower" ? 1 : -1}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc master_of {cell} {
  [[sta::sta_to_db_inst $cell] getMaster] getName
}

# Standard logic and registers off the clock network; clock buffers only
# where asked for
proc swappable {cell {clock_ok 0}} {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(TIE|ICG|FILLER|DECAP|TAP)} [$master getName]]} {
    return 0
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  expr {$drives_clock ? $clock_ok : 1}
}

proc slack_of {object kind} {
  set value [get_property $object slack_$kind]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return 1e30
  }
  return $value
}

proc endpoint_object {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  return $object
}

# Worst slack of a kind over a cell's outputs
proc output_slack {cell kind} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set worst [expr {min($worst, [slack_of $pin $kind])}]
  }
  return $worst
}

proc swap {cell master} {
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
}

# Tries a cell in another flavour. It stays only if the endpoint's slack of the
# kind improves and every guard holds: a guard is {object kind floor}, where
# kind output_max or output_min means the worst over a cell's outputs.
proc guard_slack {object kind} {
  if {[string match output_* $kind]} {
    return [output_slack $object [string range $kind 7 end]]
  }
  slack_of $object $kind
}

proc try_swap {cell master endpoint kind guards} {
  set old [master_of $cell]
  set before [slack_of $endpoint $kind]
  foreach guard $guards {
    lassign $guard object guard_kind floor
    if {[guard_slack $object $guard_kind] < $floor} {
      return 0
    }
  }
  swap $cell $master
  set ok [expr {[slack_of $endpoint $kind] > $before}]
  foreach guard $guards {
    lassign $guard object guard_kind floor
    if {[guard_slack $object $guard_kind] < $floor} {
      set ok 0
    }
  }
  if {!$ok} {
    swap $cell $old
    incr ::undone
  }
  return $ok
}

# Launch register, data-side cells and capture register of a path, by name
proc path_cells {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set cells {}
  set seen_start 0
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq $start} {
      set seen_start 1
    }
    if {!$seen_start || $pin eq $end} {
      continue
    }
    # A port starts or ends a path with no cell of its own
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $object]]
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  set capture ""
  set end_pin [get_pins -quiet $end]
  if {$end_pin ne ""} {
    set capture [get_full_name [get_cells -of_objects $end_pin]]
  }
  list $end $cells $capture
}

# The clock buffer that drives a register's clock pin
proc clock_driver {register} {
  set clock_pin [get_pins -quiet $register/CLK]
  if {$clock_pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  get_cells -of_objects $driver
}

proc figures {} {
  list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [total_negative_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]
}

proc slvt_share {block} {
  set all 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[flavour $name] eq ""} {
      continue
    }
    incr all
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  expr {$all ? 100.0 * $slvt / $all : 0.0}
}

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------
set before [figures]
array set swaps {hold 0 setup 0 slew 0 clock 0}
set undone 0
utl::info FLW 980 "before: setup [format %.2f [expr {[lindex $before 0] / $ps}]] ps,\
  hold [format %.2f [expr {[lindex $before 2] / $ps}]] ps, [lindex $before 4] slew and\
  [lindex $before 5] capacitance violators"

# ------------------------------------------------------------------------------
# Hold, worst over both corners
# ------------------------------------------------------------------------------
# On each failing path: the launch register and the data-side cells one
# flavour slower, then the capture register in the other flavours, then the
# launch register's clock buffer one flavour slower. The last delays every
# register on that buffer, so it must keep the setup of all their outputs and
# the hold of all their inputs.
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max [expr {$hold_target * $ps}] \
    -group_path_count $path_count -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  # Path ends go stale once a cell changes, so their pins are read first
  set paths [lmap path_end $ends { path_cells $path_end }]
  set changed 0
  foreach entry $paths {
    lassign $entry end names capture
    set endpoint [endpoint_object $end]
    foreach name $names {
      if {[slack_of $endpoint min] >= $hold_target * $ps} {
        break
      }
      set cell [get_cells $name]
      if {![swappable $cell]} {
        continue
      }
      set new [next_master [master_of $cell] slower]
      if {$new ne "" && [try_swap $cell $new $endpoint min \
          [list [list $cell output_max [expr {$setup_guard * $ps}]]]]} {
        incr swaps(hold)
        incr changed
      }
    }
    if {$capture ne "" && [slack_of $endpoint min] < $hold_target * $ps} {
      set cell [get_cells $capture]
      if {[swappable $cell]} {
        foreach direction {slower faster} {
          set new [next_master [master_of $cell] $direction]
          if {$new ne "" && [try_swap $cell $new $endpoint min \
              [list [list $cell output_max [expr {$setup_guard * $ps}]]]]} {
            incr swaps(hold)
            incr changed
            break
          }
        }
      }
    }
    set launch [lindex $names 0]
    if {$launch ne "" && [slack_of $endpoint min] < $hold_target * $ps} {
      set buffer [clock_driver $launch]
      if {$buffer ne "" && [swappable $buffer 1]} {
        set new [next_master [master_of $buffer] slower]
        if {$new ne ""} {
          set guards {}
          set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
          foreach sink [get_pins -of_objects $net -filter "direction == input"] {
            set register [get_cells -of_objects $sink]
            foreach pin [get_pins -quiet -of_objects $register -filter "direction == output"] {
              lappend guards [list $pin max [expr {$setup_guard * $ps}]]
            }
            foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
              if {[get_name $pin] eq "CLK" || [slack_of $pin min] >= 1e29} {
                continue
              }
              lappend guards [list $pin min [expr {min([slack_of $pin min], $hold_target * $ps)}]]
            }
          }
          if {[try_swap $buffer $new $endpoint min $guards]} {
            incr swaps(clock)
            incr changed
          }
        }
      }
    }
  }
  utl::info FLW 981 "hold round $round: [llength $ends] endpoints under\
    $hold_target ps, $changed cells changed"
  if {$changed == 0} {
    break
  }
}

# ------------------------------------------------------------------------------
# Setup, worst over both corners
# ------------------------------------------------------------------------------
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max [expr {$setup_target * $ps}] \
    -group_path_count $path_count -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set paths [lmap path_end $ends { path_cells $path_end }]
  set changed 0
  foreach entry $paths {
    lassign $entry end names capture
    set endpoint [endpoint_object $end]
    foreach name $names {
      if {[slack_of $endpoint max] >= $setup_target * $ps} {
        break
      }
      set cell [get_cells $name]
      if {![swappable $cell]} {
        continue
      }
      set new [next_master [master_of $cell] faster]
      if {$new ne "" && [try_swap $cell $new $endpoint max \
          [list [list $cell output_min [expr {$hold_guard * $ps}]]]]} {
        incr swaps(setup)
        incr changed
      }
    }
  }
  utl::info FLW 982 "setup round $round: [llength $ends] endpoints under\
    $setup_target ps, $changed cells one flavour faster"
  if {$changed == 0} {
    break
  }
}

# ------------------------------------------------------------------------------
# Slew at the slow corner
# ------------------------------------------------------------------------------
# The violators are read from the timer's own report.
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {$name ni $drivers} {
        lappend drivers $name
      }
    }
  }
  return $drivers
}

for {set round 1} {$round <= 2} {incr round} {
  set drivers [slew_drivers]
  set changed 0
  foreach name $drivers {
    set cell [get_cells $name]
    if {![swappable $cell]} {
      continue
    }
    set new [next_master [master_of $cell] faster]
    if {$new eq "" || [output_slack $cell min] < $hold_guard * $ps} {
      continue
    }
    set count_before [sta::max_slew_violation_count]
    set old [master_of $cell]
    swap $cell $new
    if {[output_slack $cell min] < $hold_guard * $ps || [sta::max_slew_violation_count] >= $count_before} {
      swap $cell $old
      incr undone
      continue
    }
    incr swaps(slew)
    incr changed
  }
  utl::info FLW 983 "slew round $round: [llength $drivers] drivers, $changed one flavour faster"
  if {$changed == 0} {
    break
  }
}

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------
# The after column is timed on parasitics read afresh. On r28 the timer's state
# after the swaps and their undoing read setup at -1,827 ps (TNS -2,675 ns),
# while the written database, timed again in a new session on the same
# extraction, read +31.2 ps, as sign-off did.
if {$trial} {
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco_before.spef
  }
}
set after [figures]
set share [slvt_share $block]

if {!$trial} {
  if {![design_is_routed]} {
    utl::error FLW 953 "nets left unrouted after the ECO"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
}

set lines [list [format "%-28s %10s %10s" "" "before" "after"]]
foreach label {"worst setup slack (ps)" "setup TNS (ps)" "worst hold slack (ps)" "hold TNS (ps)"} \
    b [lrange $before 0 3] a [lrange $after 0 3] {
  lappend lines [format "%-28s %10.2f %10.2f" $label [expr {$b / $ps}] [expr {$a / $ps}]]
}
foreach label {"slew violators" "capacitance violators"} b [lrange $before 4 5] a [lrange $after 4 5] {
  lappend lines [format "%-28s %10d %10d" $label $b $a]
}
lappend lines [format "%-28s %21d" "hold swaps (slower)" $swaps(hold)]
lappend lines [format "%-28s %21d" "setup swaps (faster)" $swaps(setup)]
lappend lines [format "%-28s %21d" "slew swaps (faster)" $swaps(slew)]
lappend lines [format "%-28s %21d" "clock buffer swaps (slower)" $swaps(clock)]
lappend lines [format "%-28s %21d" "swaps undone" $undone]
lappend lines [format "%-28s %21.2f" "SLVT share of cells (%)" $share]
lappend lines "Timing of the flow's constraints (scan enable free), both corners,"
if {$trial} {
  lappend lines "on the global route's parasitics (trial, nothing written)."
} else {
  lappend lines "on the routed database's extraction; sign-off times each mode and corner."
}

set summary [open $::env(REPORTS_DIR)/5_route_eco[expr {$trial ? "_trial" : ""}].rpt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
