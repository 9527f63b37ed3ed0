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
#   slew   at the slow corner: the driver of a net within 20 ps of the slew
#          limit goes one flavour faster where hold allows it;
#   leads  each SRAM's own clock buffer one flavour slower or faster where the
#          macro's lead over its registers lies outside the specification's
#          window (section 9.1 of the specification), before the hold rounds;
#   clock  on a hold path that the data side cannot mend, the capture
#          register's leaf clock buffer and the one above it one flavour
#          faster, and the launch register's leaf and the one above it one
#          flavour slower, guarded over every register that they clock.
#
# Clock gates, tie cells, macros and physical cells are never touched; clock
# buffers only in the last two steps. Each swap is undone if it does not improve the path it was made for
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
  #
  # The constraints are read after the extraction, so that the port budgets
  # count from the register nearest the mean clock arrival of the routed
  # database at both corners, as sign-off's count at each. 5_route.sdc keeps
  # the register chosen at the clock tree with placement parasitics, whose
  # routed arrival at FF lay about 3 ps from sign-off's: r31's first ECO stage
  # left s_axis_tuser[0] into u_ingress/port_entry[32] at +3 ps or more in its
  # own view, and sign-off timed it at -0.04 ps. The design is therefore read
  # as load_design reads it, without the saved SDC.
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/5_route.odb
  source [file join $::env(RUPA_ROOT) flow layer_rc.tcl]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco_before.spef
  }
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  utl::info FLW 989 "port budgets from [lindex [array names ::clock_arrival::chosen] 0]"
}

# Picoseconds in the timer's units
set ps [sta::time_sta_ui 1e-12]

# Targets and guards, in ps. A hold swap needs this much setup slack through
# the cell after it; a setup or slew swap needs this much hold slack.
# Hold is repaired to 8 ps, not to zero, because a chip's flat timing reads
# hold inside a block a few ps worse than the block's own sign-off does, and
# r32 ended with three network paths between +3.0 and +3.2 ps at FF.
set hold_target   8.0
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

# The clock buffers above a register or macro, nearest first, up to LEVELS;
# the walk stops at a clock gate, a port or any cell that is not a buffer
proc clock_chain {cell pin_name levels} {
  set chain {}
  set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
  while {$pin ne "" && [llength $chain] < $levels} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set buffer [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $buffer ref_name]]} {
      break
    }
    lappend chain $buffer
    set pin [get_pins -quiet [get_full_name $buffer]/A]
  }
  return $chain
}

# An inverter that the tree builder hangs on a clock net as a load alone:
# its output drives nothing
proc dummy_load {cell} {
  set out [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {$out eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $out]
  expr {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0}
}

# The registers that a clock buffer clocks, through buffers only; empty when
# a clock gate, a macro or anything else hangs below it
proc registers_below {buffer} {
  set registers {}
  set frontier [list $buffer]
  while {[llength $frontier]} {
    set frontier [lassign $frontier cell]
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {$net in {"" NULL}} {
      continue
    }
    foreach sink [get_pins -of_objects $net -filter "direction == input"] {
      set below [get_cells -of_objects $sink]
      set master [get_property $below ref_name]
      if {[string match BUF* $master]} {
        lappend frontier $below
      } elseif {[string match SDF* $master] && [get_name $sink] eq "CLK"} {
        lappend registers $below
      } elseif {[regexp {^(INV|CKINV)} $master] && [dummy_load $below]} {
        continue
      } else {
        utl::info FLW 987 "[get_full_name $buffer] is left: [get_full_name $sink] ($master) hangs below it"
        return {}
      }
    }
  }
  return $registers
}

# Guards for a clock buffer whose registers are clocked earlier or later: an
# earlier clock takes setup from their inputs and hold from their outputs, a
# later one the reverse. No slack may fall below the smaller of its value now
# and the stage's guard.
proc clock_guards {registers direction} {
  global ps setup_guard hold_target
  set guards {}
  foreach register $registers {
    foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
      if {[get_name $pin] eq "CLK"} {
        continue
      }
      if {$direction eq "earlier"} {
        set slack [slack_of $pin max]
        if {$slack < 1e29} {
          lappend guards [list $pin max [expr {min($slack, $setup_guard * $ps)}]]
        }
      } else {
        set slack [slack_of $pin min]
        if {$slack < 1e29} {
          lappend guards [list $pin min [expr {min($slack, $hold_target * $ps)}]]
        }
      }
    }
    foreach pin [get_pins -quiet -of_objects $register -filter "direction == output"] {
      set kind [expr {$direction eq "earlier" ? "min" : "max"}]
      set floor [expr {$direction eq "earlier" ? $hold_target : $setup_guard}]
      set slack [slack_of $pin $kind]
      if {$slack < 1e29} {
        lappend guards [list $pin $kind [expr {min($slack, $floor * $ps)}]]
      }
    }
  }
  return $guards
}

# Worst slack and negative slack total of the design, counted over the path
# ends that the timer enumerates. Its worst_slack and total_negative_slack,
# read between swaps, went stale: on r31's database worst_slack -max read
# -1,839 ps after a clock buffer swap, where report_checks on the same state
# gave +30.22 ps, the figure that a fresh extraction and sign-off gave too.
proc design_worst {kind} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

proc design_tns {kind} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $kind -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + min(0.0, [get_property $path_end slack])}]
  }
  return $total
}

# A clock buffer swap also keeps the design's hold TNS and worst setup
proc try_clock_swap {buffer master endpoint guards} {
  global ps setup_guard
  set old [master_of $buffer]
  set tns [design_tns min]
  set setup [design_worst max]
  set before [slack_of $endpoint min]
  set name [get_full_name $buffer]
  if {![try_swap $buffer $master $endpoint min $guards]} {
    utl::info FLW 985 "$name to $master for [get_full_name $endpoint]\
      ([format %.2f [expr {$before / $ps}]] ps): a guard or the endpoint refused it"
    return 0
  }
  set tns_now [design_tns min]
  set setup_now [design_worst max]
  if {$tns_now < $tns || $setup_now < min($setup, $setup_guard * $ps)} {
    utl::info FLW 985 "$name to $master for [get_full_name $endpoint]: hold TNS\
      [format %.2f [expr {$tns / $ps}]] to [format %.2f [expr {$tns_now / $ps}]] ps,\
      worst setup [format %.2f [expr {$setup_now / $ps}]] ps; undone"
    swap $buffer $old
    incr ::undone
    return 0
  }
  utl::info FLW 986 "$name to $master for [get_full_name $endpoint]:\
    [format %.2f [expr {$before / $ps}]] to [format %.2f [expr {[slack_of $endpoint min] / $ps}]] ps"
  return 1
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
# SRAM leads at the slow corner
# ------------------------------------------------------------------------------
# Each SRAM's lead over the registers on its pins is measured as the project's
# clock_skew check measures it (late rising arrivals at the slow corner), here
# with the constraints' late derate of 1.05 taken out. Where it lies outside the
# window, less a margin, the macro's own clock buffer, which clocks that macro
# alone, goes one flavour slower (lead too large) or faster (too small). The
# swap stays if the lead moves toward the window and the design's worst setup
# and its hold TNS and worst hold do not get worse.
set lead_window {30.0 120.0}
set lead_margin  5.0
set late_derate  1.05

proc is_register {cell} {
  string match SDF* [get_property $cell ref_name]
}

# Registers that drive (upstream) or are reached from the macro's pins through
# logic alone, by full name
proc registers_on_macro {macro} {
  set found [dict create]
  foreach direction {input output} {
    set upstream [expr {$direction eq "input"}]
    set seen [dict create]
    set frontier {}
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == $direction"] {
      if {[get_name $pin] eq "clk"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL}} {
        lappend frontier $net
      }
    }
    while {[llength $frontier]} {
      set frontier [lassign $frontier net]
      set net_name [get_full_name $net]
      if {[dict exists $seen $net_name]} {
        continue
      }
      dict set seen $net_name 1
      set far [expr {$upstream ? "output" : "input"}]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == $far"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[is_register $cell]} {
          dict set found [get_full_name $cell] 1
        } elseif {![regexp {^(ICG|DLL|fakeram|TIE)} $master]} {
          set near [expr {$upstream ? "input" : "output"}]
          foreach next [get_pins -quiet -of_objects $cell -filter "direction == $near"] {
            set next_net [get_nets -quiet -of_objects $next]
            if {$next_net ni {"" NULL}} {
              lappend frontier $next_net
            }
          }
        }
      }
    }
  }
  dict keys $found
}

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  expr {$value / $::ps / $::late_derate}
}

array set leads_before {}
array set leads_after {}
set lead_swaps 0
foreach macro [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  set name [get_full_name $macro]
  set clock_pin [get_pins -quiet $name/clk]
  set registers [registers_on_macro $macro]
  if {$clock_pin eq "" || [llength $registers] == 0} {
    continue
  }
  set times {}
  foreach register $registers {
    set time [late_arrival [get_pins $register/CLK]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set clock [late_arrival $clock_pin]
  if {$clock eq "" || [llength $times] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set lead [expr {$mean - $clock}]
  set leads_before($name) $lead
  set leads_after($name) $lead
  lassign $lead_window low high
  if {$lead > $high - $lead_margin} {
    set direction slower
  } elseif {$lead < $low + $lead_margin} {
    set direction faster
  } else {
    continue
  }
  set net [get_nets -of_objects $clock_pin]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
    continue
  }
  set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {![string match BUF* [get_property $buffer ref_name]] || ![swappable $buffer 1]} {
    continue
  }
  set new [next_master [master_of $buffer] $direction]
  if {$new eq ""} {
    continue
  }
  set old [master_of $buffer]
  set setup [design_worst max]
  set hold [design_worst min]
  set tns [design_tns min]
  swap $buffer $new
  set moved [expr {$mean - [late_arrival $clock_pin]}]
  set toward [expr {$direction eq "slower" ? $moved < $lead : $moved > $lead}]
  if {!$toward || [design_worst max] < min($setup, $setup_guard * $ps)
      || [design_worst min] < $hold || [design_tns min] < $tns} {
    swap $buffer $old
    incr undone
    continue
  }
  set leads_after($name) $moved
  incr lead_swaps
  utl::info FLW 984 "$name: lead [format %.1f $lead] to [format %.1f $moved] ps,\
    [get_full_name $buffer] $old to $new"
}

# ------------------------------------------------------------------------------
# Hold, worst over both corners
# ------------------------------------------------------------------------------
# On each failing path: the launch register and the data-side cells one
# flavour slower, then the capture register in the other flavours, then the
# launch register's leaf clock buffer and the one above it one flavour slower,
# then the capture register's two one flavour faster. A clock buffer moves
# every register below it, so it must keep the slacks that its direction takes
# from all of them (clock_guards), the design's hold TNS and its worst setup.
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
    # The launch register's clock buffers one flavour slower, then the capture
    # register's one flavour faster, each over every register it clocks
    set launch [lindex $names 0]
    foreach {register direction} [list $launch later $capture earlier] {
      if {$register eq "" || [get_cells -quiet $register] eq ""} {
        continue
      }
      foreach buffer [clock_chain [get_cells $register] CLK 2] {
        if {[slack_of $endpoint min] >= $hold_target * $ps} {
          break
        }
        if {![swappable $buffer 1]} {
          continue
        }
        set new [next_master [master_of $buffer] [expr {$direction eq "later" ? "slower" : "faster"}]]
        if {$new eq ""} {
          utl::info FLW 988 "[get_full_name $buffer] ([master_of $buffer]) has no flavour [expr {$direction eq "later" ? "slower" : "faster"}]"
          continue
        }
        set registers [registers_below $buffer]
        if {[llength $registers] == 0} {
          continue
        }
        if {[try_clock_swap $buffer $new $endpoint [clock_guards $registers $direction]]} {
          incr swaps(clock)
          incr changed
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
    if {$net in {"" NULL}} {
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

# The library's limit is 320 ps. Drivers are repaired to 20 ps inside it, so
# that the routed block keeps a margin at every corner (r31 left 317.0 ps at SS
# on u_fft/u_network/write_data[125]/D), and the limit is put back after.
set slew_limit  320.0
set slew_margin  20.0
set_max_transition [expr {($slew_limit - $slew_margin) * $ps}] [current_design]
set slew_near [sta::max_slew_violation_count]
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
set slew_near_after [sta::max_slew_violation_count]
set_max_transition [expr {$slew_limit * $ps}] [current_design]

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
lappend lines [format "%-28s %10d %10d" "pins within $slew_margin ps of slew" $slew_near $slew_near_after]
lappend lines [format "%-28s %21d" "hold swaps (slower)" $swaps(hold)]
lappend lines [format "%-28s %21d" "setup swaps (faster)" $swaps(setup)]
lappend lines [format "%-28s %21d" "slew swaps (faster)" $swaps(slew)]
lappend lines [format "%-28s %21d" "clock buffer swaps" $swaps(clock)]
lappend lines [format "%-28s %21d" "SRAM clock buffer swaps" $lead_swaps]
lappend lines [format "%-28s %21d" "swaps undone" $undone]
lappend lines [format "%-28s %21.2f" "SLVT share of cells (%)" $share]
lappend lines "Timing of the flow's constraints (scan enable free), both corners,"
if {$trial} {
  lappend lines "on the global route's parasitics (trial, nothing written)."
} else {
  lappend lines "on the routed database's extraction; sign-off times each mode and corner."
}

lappend lines ""
lappend lines [format "%-28s %10s %10s" "SRAM lead over its registers" "before" "after"]
foreach name [lsort [array names leads_before]] {
  lappend lines [format "%-28s %10.1f %10.1f" $name $leads_before($name) $leads_after($name)]
}
lappend lines "Leads in ps at the slow corner, late derate taken out; after the lead step,"
lappend lines "timed on the parasitics as read before it."

set summary [open $::env(REPORTS_DIR)/5_route_eco[expr {$trial ? "_trial" : ""}].rpt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
