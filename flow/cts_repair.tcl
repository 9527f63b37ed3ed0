# ==============================================================================
# cts_repair.tcl    SRAM clocks, port budgets on the tree, then repair
# ==============================================================================

# Hooks are sourced inside a procedure, and the procedures below share these
global block rupa_macro_clocks rupa_macro_lead rupa_wire_per_um rupa_distance_cost clock_root
global rupa_macros macro_input correction best_net best_error lead best_tap best_offset leaf_of depth_of
set block [ord::get_db_block]

# Clock nets one buffer below NET
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [$output getNet]
      }
    }
  }
  return $children
}

# Every net of the tree under ROOT, ROOT included
proc tree_nets {root} {
  set found [list $root]
  set frontier [list $root]
  while {[llength $frontier]} {
    set following {}
    foreach net $frontier {
      foreach child [clock_children $net] {
        lappend found $child
        lappend following $child
      }
    }
    set frontier $following
  }
  return $found
}

# Driver pin of a net as a timing pin, with its location in um
proc net_driver {net} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [list $pin [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [get_ports [$bterm getName]] [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
  }
  return {}
}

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
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    foreach pin $clock_pins {
      set arrival [rise_arrival $pin]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM joins its own clock's tree through a buffer, at the tap whose
# arrival, with an allowance for the wire, lies nearest to 60 ps ahead of the
# mean arrival at the registers that talk to it (specification, section 9.1).
set rupa_macro_lead    60.0
set rupa_wire_per_um   0.12
set rupa_distance_cost 0.05

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Registers left on the trunk
# ------------------------------------------------------------------------------
# The tree builder can leave a register on a net that also feeds the next
# level's clock buffers, far from that net's driver. On r28 two did so:
# u_power/square_rows[0][3] hung 94 um from its level-2 buffer and reset_power
# 49 um from its buffer, and their clock pins slewed 123 and 67 ps at TT after
# extraction against the limit of 60 ps. Each such register moves to the net
# below its own that feeds registers and whose driver lies nearest to it, so
# that a short leaf wire clocks it as it clocks its neighbours. The nets below
# are those of the same branch, behind the same clock gate.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc feeds_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}
set trunk_moves 0
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [clock_children $net]] >= 2} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} {
    continue
  }
  set below {}
  foreach child [lrange [tree_nets $net] 1 end] {
    if {[feeds_registers $child]} {
      lassign [net_driver $child] pin x y
      lappend below [list $child $x $y]
    }
  }
  if {![llength $below]} {
    utl::warn FLW 966 "[$net getName] feeds [llength $registers] registers and no net below it does"
    continue
  }
  lassign [net_driver $net] pin trunk_x trunk_y
  foreach iterm $registers {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $units}]
    set y [expr {double($y) / $units}]
    set best ""
    set best_distance inf
    foreach entry $below {
      lassign $entry child child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$distance < $best_distance} {
        set best $child
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr trunk_moves
    utl::info FLW 965 "[$inst getName]: clock moved from the trunk net [$net getName]\
      ([format %.1f [expr {abs($trunk_x - $x) + abs($trunk_y - $y)}]] um from its driver) to [$best getName]\
      ([format %.1f $best_distance] um)"
  }
}
utl::info FLW 967 "$trunk_moves registers moved from trunk nets to leaves"
estimate_parasitics -placement

# Tap of the trees under ROOTS for a macro pin at (X, Y) whose arrival should
# be TARGET, within REACH um. Distance costs a little on its own, so that of
# two taps with the same arrival the nearer one wins. The own buffers of
# macros and port registers are no taps.
proc choose_tap {roots x y target {reach inf}} {
  global rupa_wire_per_um rupa_distance_cost
  set best ""
  set best_cost inf
  foreach net [concat {*}[lmap root $roots {tree_nets $root}]] {
    set driver [net_driver $net]
    if {![llength $driver]} {
      continue
    }
    lassign $driver driver_pin driver_x driver_y
    set arrival [rise_arrival $driver_pin]
    if {$arrival eq ""} {
      continue
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $reach || [string match rupa_* [get_full_name $driver_pin]]} {
      continue
    }
    set cost [expr {abs($arrival + $rupa_wire_per_um * $distance - $target) + $rupa_distance_cost * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------
# The tree builder balances a gated branch against the free ones coarsely. In
# r18 two of the power stage's gate copies clocked their registers 80 to 100 ps
# ahead of the block's mean. Each gate's clock pin moves to the tap of the free
# tree that brings the mean arrival at its registers nearest to the block's
# mean, where they lie more than 30 ps from it, and a clock buffer left
# without a load goes.
proc registers_under {net} {
  set pins {}
  foreach branch [tree_nets $net] {
    foreach iterm [$branch getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# Taps of the free tree within REACH um of (X, Y), nearest estimated arrival to
# TARGET first
proc ranked_taps {x y target reach count} {
  global rupa_wire_per_um clock_root
  set ranked {}
  foreach net [tree_nets $clock_root] {
    set driver [net_driver $net]
    if {![llength $driver] || [string match rupa_* [get_full_name [lindex $driver 0]]]} {
      continue
    }
    lassign $driver driver_pin driver_x driver_y
    set arrival [rise_arrival $driver_pin]
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$arrival ne "" && $distance <= $reach} {
      lappend ranked [list $net [expr {abs($arrival + $rupa_wire_per_um * $distance - $target)}]]
    }
  }
  return [lmap entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]] {lindex $entry 0}]
}

set units      [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_root [$block findNet clk]
set block_mean [mean_arrival [all_registers -clock_pins]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match rupa_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set pins [registers_under [[$inst findITerm GCLK] getNet]]
  set gate_offset [mean_arrival $pins]
  if {$gate_offset eq ""} {
    continue
  }
  set gate_offset [expr {$gate_offset - $block_mean}]
  if {abs($gate_offset) <= 30.0} {
    utl::info FLW 964 "$name: [llength $pins] registers [format %+.1f $gate_offset] ps from the mean of [format %.1f $block_mean] ps"
    continue
  }

  # Each candidate tap is tried alone, and the gate keeps the best, its own
  # branch included
  lassign [$inst getLocation] x y
  set clock_iterm [$inst findITerm CLK]
  set from   [$clock_iterm getNet]
  set best   $from
  set gate_best_offset $gate_offset
  set target [expr {[rise_arrival [get_pins $name/CLK]] - $gate_offset}]
  foreach tap [ranked_taps [expr {double($x) / $units}] [expr {double($y) / $units}] $target 60.0 3] {
    $clock_iterm disconnect
    $clock_iterm connect $tap
    estimate_parasitics -placement
    set now [expr {[mean_arrival $pins] - $block_mean}]
    if {abs($now) < abs($gate_best_offset)} {
      set best $tap
      set gate_best_offset $now
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  if {$best ne $from && [llength [$from getITerms]] == 1} {
    set driver [[lindex [$from getITerms] 0] getInst]
    if {[regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
      [$driver findITerm A] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $from
    }
  }
  estimate_parasitics -placement
  utl::info FLW 963 "$name: [llength $pins] registers [format %+.1f $gate_offset] -> [format %+.1f $gate_best_offset] ps\
    from the mean of [format %.1f $block_mean] ps, clock pin on [$best getName]"
}

# Targets from the registers' arrivals, before any macro is hung on the tree
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set rupa_macros {}
foreach entry $rupa_macro_clocks {
  lassign $entry inst root_names
  set name [$inst getName]
  set pin  [$inst findITerm clk]
  set box  [$pin getBBox]
  set x    [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
  set y    [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
  set registers [register_arrival $name]
  if {$registers eq ""} {
    utl::error FLW 943 "$name: no clocked register found on its pins"
  }
  set roots [lmap root_name $root_names {$block findNet $root_name}]
  lappend rupa_macros [list $inst $roots $x $y $registers]
}

# Each macro gets a clock buffer of its own at its clock pin, fed from the tap
# by a second buffer that stands beside the tap's driver, so that the tap sees
# one buffer input and the long wire runs between two buffers. The buffer and
# wire delay is not known ahead, so each round corrects the target by the
# error of the round before, and the best tap wins.
#
# Up to r30 a macro without a clock gate took its clock from one buffer at the
# tap, which drove the long wire into the macro's clock pin. Those leads grew by
# up to 52.7 ps from the tree's estimate once routed and extracted (u_buf1_m1,
# 155 um of wire, 186 ps of slew at its pin at SS on r28), while the macros
# with a gate copy and a buffer at the pin moved by -13.7 to +10.5 ps (r28,
# r29).
#
# A macro behind a clock gate gets a copy of the gate of its own between the
# feed and its buffer. On the gate's own tree no tap came early enough: the
# grid banks led their registers by 5 to 16 ps only.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clock_root    [$block findNet clk]
array set correction {}
array set best_net {}
array set best_error {}
array set macro_input {}
set index 0
set gated {}
foreach macro $rupa_macros {
  lassign $macro inst roots x y registers
  set name   [$inst getName]
  set buffer [odb::dbInst_create $block $buffer_master rupa_sram_clock_$index]
  set net    [odb::dbNet_create $block rupa_sram_clock_net_$index]
  $net setSigType CLOCK
  $buffer setLocation [expr {round(($x - 3.0) * $units)}] [expr {round($y * $units)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net

  set gate ""
  foreach iterm [[lindex $roots 0] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  set feed     [odb::dbInst_create $block $buffer_master rupa_sram_feed_$index]
  set feed_net [odb::dbNet_create $block rupa_sram_feed_net_$index]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  $feed setLocation [expr {round(($x - 9.0) * $units)}] [expr {round($y * $units)}]
  $feed setPlacementStatus PLACED
  set macro_input($name) [$feed findITerm A]
  if {$gate ne ""} {
    set copy     [odb::dbInst_create $block [$gate getMaster] rupa_sram_gate_$index]
    set gate_net [odb::dbNet_create $block rupa_sram_gated_$index]
    $gate_net setSigType CLOCK
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $gate_net
    [$buffer findITerm A] connect $gate_net
    [$copy findITerm CLK] connect $feed_net
    $copy setLocation [expr {round(($x - 6.0) * $units)}] [expr {round($y * $units)}]
    $copy setPlacementStatus PLACED
    lset rupa_macros $index 1 [list $clock_root]
    lappend gated $name
  } else {
    [$buffer findITerm A] connect $feed_net
  }
  set correction($name) [expr {$gate ne "" ? 55.0 : 40.0}]
  incr index
}
if {[llength $gated]} {
  utl::info FLW 954 "own gate copies for [join $gated {, }]"
}

# The feed buffer that takes a macro's clock from the tap stands beside the
# tap's driver and drives the long wire to the macro's own buffer, or to its
# gate copy, both of which stay at the macro. Hung by a long wire on the tap
# itself, the banks of r18 slowed the trunk nets, and within 60 um of the
# macros r19 found no tap early enough. A gate copy beside an early tap left
# its enable 67 ps short at r19's global route, and a copy that drove its
# macro directly added about 200 ps, so that no bank could lead.
proc place_feed {name tap} {
  global macro_input
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set driver [net_driver $tap]
  if {[llength $driver]} {
    lassign $driver driver_pin driver_x driver_y
    [$macro_input($name) getInst] setLocation [expr {round(($driver_x + 1.0) * $units)}] [expr {round($driver_y * $units)}]
  }
}

# Hangs every macro at the tap that brings its clock pin nearest to its lead
# ahead of its registers, in up to five rounds
proc hang_macros {} {
  global rupa_macros macro_input correction best_net best_error lead
  array unset best_net
  array unset best_error
  foreach macro $rupa_macros {
    $macro_input([[lindex $macro 0] getName]) disconnect
  }
  for {set round 1} {$round <= 5} {incr round} {
    foreach macro $rupa_macros {
      lassign $macro inst roots x y registers
      set name [$inst getName]
      set target [expr {$registers - $lead($name) - $correction($name)}]
      set tap [choose_tap $roots $x $y $target 200.0]
      $macro_input($name) connect $tap
      place_feed $name $tap
    }
    estimate_parasitics -placement
    set settled 1
    foreach macro $rupa_macros {
      lassign $macro inst roots x y registers
      set name    [$inst getName]
      set input   $macro_input($name)
      set arrival [rise_arrival [get_pins $name/clk]]
      if {$arrival eq ""} {
        utl::warn FLW 945 "$name: no clock arrival through [[$input getNet] getName] in round $round"
        set settled 0
        $input disconnect
        continue
      }
      set error [expr {$arrival - ($registers - $lead($name))}]
      if {![info exists best_error($name)] || abs($error) < abs($best_error($name))} {
        set best_error($name) $error
        set best_net($name) [$input getNet]
      }
      set correction($name) [expr {$correction($name) + $error}]
      if {abs($error) > 15.0} {
        set settled 0
      }
      $input disconnect
    }
    if {$settled} {
      break
    }
  }

  foreach macro $rupa_macros {
    lassign $macro inst roots x y registers
    set name [$inst getName]
    if {![info exists best_net($name)]} {
      utl::warn FLW 946 "$name: no round gave an arrival, so it hangs on its tree's root"
      set best_net($name) [lindex $roots 0]
    }
    $macro_input($name) connect $best_net($name)
    place_feed $name $best_net($name)
  }
  estimate_parasitics -placement
  foreach macro $rupa_macros {
    lassign $macro inst roots x y registers
    set name [$inst getName]
    set arrival [rise_arrival [get_pins $name/clk]]
    if {$arrival eq ""} {
      utl::warn FLW 947 "$name clocked from [$best_net($name) getName], with no arrival"
      continue
    }
    utl::info FLW 944 "$name clocked from [$best_net($name) getName] at [format %.1f $arrival] ps,\
      [format %.1f [expr {$registers - $arrival}]] ps ahead of its registers (target $lead($name))"
  }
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

# First at the planned lead
foreach macro $rupa_macros {
  set lead([[lindex $macro 0] getName]) $rupa_macro_lead
}
hang_macros

# ------------------------------------------------------------------------------
# Lead from each macro's own slacks
# ------------------------------------------------------------------------------
# Every picosecond of lead comes off the macro's write paths and goes to its
# read paths. Each macro's lead moves by half the difference between its worst
# write and read slacks at the slow corner, so that the two come out equal. It
# stays within 30 ps, below which the lead no longer covers the macros' 50 ps
# input hold, and 120 ps, and is aimed 15 ps inside that range: the tree's
# estimate settles within 15 ps of the aim, and routing moved the leads of
# macros with a buffer at their clock pin by -13.7 to +10.5 ps (r28, r29), so
# that an aim at either end of the range, as u_buf1_m1's at 120 ps in r29,
# left the routed lead outside it.
set rupa_lead_range {45.0 105.0}
set moved 0
foreach macro $rupa_macros {
  set name [[lindex $macro 0] getName]
  lassign [macro_slacks $name] read write
  if {$read eq "" || $write eq ""} {
    utl::info FLW 956 "$name: read slack '$read', write slack '$write', lead stays at $lead($name) ps"
    continue
  }
  set wanted [expr {$lead($name) + ($write - $read) / 2.0}]
  set wanted [expr {min(max($wanted, [lindex $rupa_lead_range 0]), [lindex $rupa_lead_range 1])}]
  set wanted [expr {round($wanted)}]
  utl::info FLW 956 "$name: read slack [format %.1f $read] ps, write slack [format %.1f $write] ps,\
    lead $lead($name) -> $wanted ps"
  if {abs($wanted - $lead($name)) > 5} {
    incr moved
  }
  set lead($name) $wanted
}
if {$moved} {
  hang_macros
}

# ------------------------------------------------------------------------------
# Flavours of each macro's two buffers
# ------------------------------------------------------------------------------
# The taps' arrivals come in steps, so the best tap can leave a lead 15 to 20 ps
# from its aim (r31's first tree: u_ingress/u_history 24.3 ps against 45, with
# the range's lower end at 30). The macro's own buffer and its feed then take
# the pair of threshold-voltage flavours, of the same footprint, that brings
# the lead nearest to its aim; a flavour moves a lead by about 5 to 10 ps. A
# swap drops the parasitics of the nets on the swapped cell, so each pair is
# timed after a new estimate (r31's second tree, which timed the pairs without
# one, read leads 2 to 76 ps off), and only macros more than 5 ps from their
# aim are tried.
proc tune_macros {} {
  global rupa_macros macro_input lead
  set db [ord::get_db]
  foreach macro $rupa_macros {
    lassign $macro inst roots x y registers
    set name  [$inst getName]
    set feed  [$macro_input($name) getInst]
    set own {}
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend own [$iterm getInst]
      }
    }
    if {[llength $own] != 1} {
      utl::warn FLW 942 "$name: no single driver on its clock pin, flavours left"
      continue
    }
    set arrival [rise_arrival [get_pins $name/clk]]
    if {$arrival eq ""} {
      continue
    }
    set start [expr {$registers - $arrival}]
    set best_error [expr {abs($start - $lead($name))}]
    if {$best_error <= 5.0} {
      continue
    }
    set best [list [[$own getMaster] getName] [[$feed getMaster] getName]]
    foreach own_flavour {L R SL} {
      foreach feed_flavour {L R SL} {
        set pair [list BUFx12_ASAP7_75t_$own_flavour BUFx12_ASAP7_75t_$feed_flavour]
        if {$pair eq [list [[$own getMaster] getName] [[$feed getMaster] getName]]} {
          set arrival [rise_arrival [get_pins $name/clk]]
        } else {
          $own  swapMaster [$db findMaster [lindex $pair 0]]
          $feed swapMaster [$db findMaster [lindex $pair 1]]
          estimate_parasitics -placement
          set arrival [rise_arrival [get_pins $name/clk]]
        }
        if {$arrival eq ""} {
          continue
        }
        set error [expr {abs($registers - $arrival - $lead($name))}]
        if {$error < $best_error - 0.5} {
          set best_error $error
          set best $pair
        }
      }
    }
    $own  swapMaster [$db findMaster [lindex $best 0]]
    $feed swapMaster [$db findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set lead_now [expr {$registers - [rise_arrival [get_pins $name/clk]]}]
    utl::info FLW 969 "$name: own clock buffer [lindex $best 0], feed [lindex $best 1],\
      lead [format %.1f $start] -> [format %.1f $lead_now] ps (aim $lead($name))"
  }
}
tune_macros
estimate_parasitics -placement
foreach macro $rupa_macros {
  set name [[lindex $macro 0] getName]
  lassign [macro_slacks $name] read write
  utl::info FLW 957 "$name: lead $lead($name) ps, read slack [format %.1f $read] ps, write slack [format %.1f $write] ps"
}

# Clock gates' clock pins, for the enable paths
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set arrival [rise_arrival [get_pins [$inst getName]/CLK]]
    utl::info FLW 951 "[$inst getName] clock pin at [expr {$arrival eq {} ? {no arrival} : [format {%.1f ps} $arrival]}]"
  }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Port delays count from the mean register arrival, so a port register clocked
# away from it hands its offset across the port (r14's reset register was 83 ps
# late). A port register more than 20 ps off the mean moves to the leaf of the
# free-running tree whose arrival brings it nearest to the mean.
set clock_pins [all_registers -clock_pins]
set total 0.0
set count 0
foreach pin $clock_pins {
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set mean [expr {$total / $count}]

set leaves {}
foreach net [tree_nets $clock_root] {
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr sinks
    }
  }
  if {$sinks} {
    set driver [net_driver $net]
    if {[llength $driver] && [rise_arrival [lindex $driver 0]] ne ""} {
      lappend leaves [list $net {*}$driver [rise_arrival [lindex $driver 0]]]
    }
  }
}
set leaf_names [lmap leaf $leaves {[lindex $leaf 0] getName}]

# Flip-flops that drive NETS (upstream) or that NETS reach, through logic alone
proc registers_behind {nets upstream} {
  set found {}
  array set seen {}
  set frontier $nets
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL" || [info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    foreach iterm [$net getITerms] {
      if {!($upstream ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isCore]} {
        continue
      }
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]]} {
          lappend found [$inst getName]
        }
        continue
      }
      foreach term [$inst getITerms] {
        if {$upstream ? [$term isInputSignal] : [$term isOutputSignal]} {
          lappend frontier [$term getNet]
        }
      }
    }
  }
  return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk scan_en} || [$bterm getNet] eq "NULL"} {
    continue
  }
  lappend port_registers {*}[registers_behind [list [$bterm getNet]] [expr {[$bterm getIoType] eq "OUTPUT"}]]
}
set port_registers [lsort -unique $port_registers]

# Leaves within 30 um, nearest estimated arrival first. The estimate misses the
# leaf's own wire and load, so each round keeps a move only where it brought
# the register nearer to the mean, and the next round tries the next leaf.
array set offset {}
array set original {}
array set candidates {}
foreach name $port_registers {
  set clock_iterm [[$block findInst $name] findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set arrival [rise_arrival [get_pins $name/CLK]]
  if {$arrival eq "" || abs($arrival - $mean) <= 20.0} {
    continue
  }
  set current [$clock_iterm getNet]
  if {[lsearch -exact $leaf_names [$current getName]] < 0} {
    utl::info FLW 958 "$name: clocked [format %+.1f [expr {$arrival - $mean}]] ps from the mean, not on a leaf of the free-running tree"
    continue
  }
  lassign [[$block findInst $name] getLocation] x y
  set x [expr {double($x) / $units}]
  set y [expr {double($y) / $units}]
  set ranked {}
  foreach leaf $leaves {
    lassign $leaf net driver_pin driver_x driver_y driver_arrival
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= 30.0 && $net ne $current} {
      lappend ranked [list $net [expr {abs($driver_arrival + $rupa_wire_per_um * $distance - $mean)}]]
    }
  }
  set offset($name) [expr {$arrival - $mean}]
  set original($name) $current
  set candidates($name) [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}]
}

for {set round 0} {$round < 3} {incr round} {
  set trying {}
  foreach name [array names candidates] {
    if {[llength $candidates($name)] > $round && abs($offset($name)) > 20.0} {
      set clock_iterm [[$block findInst $name] findITerm CLK]
      set from [$clock_iterm getNet]
      $clock_iterm disconnect
      $clock_iterm connect [lindex $candidates($name) $round]
      lappend trying [list $name $from]
    }
  }
  if {![llength $trying]} {
    break
  }
  estimate_parasitics -placement
  foreach entry $trying {
    lassign $entry name from
    set clock_iterm [[$block findInst $name] findITerm CLK]
    set now [expr {[rise_arrival [get_pins $name/CLK]] - $mean}]
    if {abs($now) < abs($offset($name))} {
      utl::info FLW 959 "$name: [format %+.1f $offset($name)] -> [format %+.1f $now] ps from the mean on [[$clock_iterm getNet] getName]"
      set offset($name) $now
    } else {
      $clock_iterm disconnect
      $clock_iterm connect $from
    }
  }
}
estimate_parasitics -placement

# Where every leaf nearby is late, the register gets a clock buffer of its own
# on the tap within 80 um whose arrival brings it to the mean, found in rounds
# as for the macros. Taps are taken from the two levels above its leaf only,
# since a long wire on the trunk would move the arrival at every register
# below it (a trial on r17 lost 34 ps of setup so).
set depth_of [dict create]
set level [list $clock_root]
set depth 0
while {[llength $level]} {
  set following {}
  foreach net $level {
    dict set depth_of [$net getName] $depth
    lappend following {*}[clock_children $net]
  }
  set level $following
  incr depth
}

proc port_tap {x y target lowest} {
  global rupa_wire_per_um rupa_distance_cost depth_of block
  set best ""
  set best_cost inf
  dict for {name depth} $depth_of {
    if {$depth < $lowest || [string match rupa_* $name]} {
      continue
    }
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {![llength $driver] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign $driver driver_pin driver_x driver_y
    set arrival [rise_arrival $driver_pin]
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$arrival eq "" || $distance > 80.0} {
      continue
    }
    set cost [expr {abs($arrival + $rupa_wire_per_um * $distance - $target) + $rupa_distance_cost * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}
set own {}
foreach name [array names offset] {
  if {abs($offset($name)) > 35.0} {
    set inst   [$block findInst $name]
    set index  [llength $own]
    set buffer [odb::dbInst_create $block $buffer_master rupa_port_clock_$index]
    set net    [odb::dbNet_create $block rupa_port_clock_net_$index]
    $net setSigType CLOCK
    lassign [$inst getLocation] x y
    $buffer setLocation [expr {$x - round(2.0 * $units)}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    set clock_iterm [$inst findITerm CLK]
    set leaf_of($name) [$clock_iterm getNet]
    set best_tap($name) ""
    set best_offset($name) $offset($name)
    $clock_iterm disconnect
    $clock_iterm connect $net
    lappend own [list $name $buffer [expr {double($x) / $units}] [expr {double($y) / $units}] 25.0]
  }
}
for {set round 1} {$round <= 3 && [llength $own]} {incr round} {
  foreach entry $own {
    lassign $entry name buffer x y delay
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [port_tap $x $y [expr {$mean - $delay}] [expr {[dict get $depth_of [$leaf_of($name) getName]] - 2}]]
  }
  estimate_parasitics -placement
  set own [lmap entry $own {
    lassign $entry name buffer x y delay
    set now [expr {[rise_arrival [get_pins $name/CLK]] - $mean}]
    if {abs($now) < abs($best_offset($name))} {
      set best_offset($name) $now
      set best_tap($name) [[$buffer findITerm A] getNet]
    }
    list $name $buffer $x $y [expr {$delay + $now}]
  }]
}
# A register that no tap brought nearer goes back to its leaf
foreach entry $own {
  lassign $entry name buffer
  set input [$buffer findITerm A]
  $input disconnect
  if {$best_tap($name) ne ""} {
    $input connect $best_tap($name)
  } else {
    set clock_iterm [[$block findInst $name] findITerm CLK]
    set net [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $leaf_of($name)
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}
set kept {}
foreach entry $own {
  if {$best_tap([lindex $entry 0]) ne ""} {
    lappend kept $entry
  }
}
set own $kept
if {[llength $own]} {
  estimate_parasitics -placement
}
foreach entry $own {
  lassign $entry name buffer
  set now [expr {[rise_arrival [get_pins $name/CLK]] - $mean}]
  utl::info FLW 962 "$name: [format %+.1f $offset($name)] -> [format %+.1f $now] ps from the mean through its own buffer on\
    [[[$buffer findITerm A] getNet] getName]"
  set offset($name) $now
}

set moved 0
foreach name [array names original] {
  set clock_iterm [[$block findInst $name] findITerm CLK]
  if {[$clock_iterm getNet] ne $original($name)} {
    incr moved
  }
}
foreach name $port_registers {
  if {[[$block findInst $name] findITerm CLK] eq "NULL"} {
    continue
  }
  set arrival [rise_arrival [get_pins $name/CLK]]
  if {$arrival ne "" && abs($arrival - $mean) > 20.0} {
    utl::info FLW 960 "$name: clocked [format %+.1f [expr {$arrival - $mean}]] ps from the mean"
  }
}
utl::info FLW 961 "[llength $port_registers] port registers, $moved moved to another leaf; mean register arrival [format %.1f $mean] ps"

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------
# Port delays count from the tree's mean arrival, which exists only now
set ::clock_tree_built 1
source [file join $::env(RUPA_ROOT) constraints flow.sdc]

estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
