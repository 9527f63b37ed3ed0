# ==============================================================================
# scan_stitch.tcl    Stitch 16 scan chains by placement
# ==============================================================================

# Hooks are sourced inside a procedure, and the procedures below share these
global block
set block  [ord::get_db_block]
set chains 16

# ------------------------------------------------------------------------------
# Scan flip-flops by location
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 921 "only $total scan flip-flops for $chains chains"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# The flip-flops are cut into 16 strips of equal count from west to east.
# Within a strip they are grouped by the clock net at their clock pin (the
# free clock and the gated clocks of the FFT engine, the power stage and the
# grid banks), groups from south to north by their southernmost flip-flop.
# Each group climbs its west half and comes back down its east half, so the
# chain stays near the south edge where the scan pins are, and it changes
# clock tree at most three times. Stitched by location alone, r22's chains
# changed tree at 1,790 of 16,519 hops, and on r19 such hops between the free
# tree and the FFT engine's gated tree were four of the five worst hold misses
# at FF after extraction (-11.7 ps), where the global route had left 10 ps.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set flops [lsort -integer -index 1 $flops]
set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $count - 1}]]
  set start [expr {$start + $count}]

  set groups [dict create]
  foreach flop $strip {
    dict lappend groups [clock_of [lindex $flop 0]] $flop
  }
  set ranked {}
  dict for {clock members} $groups {
    set south [lindex [lsort -integer -index 2 $members] 0 2]
    lappend ranked [list $south $clock]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {
    set members [lsort -integer -index 1 [dict get $groups [lindex $entry 1]]]
    set half    [expr {([llength $members] + 1) / 2}]
    set rising  [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set falling [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    lappend order {*}$rising {*}$falling
  }
  lappend orders $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# SDFH has only QN, so every stage inverts the shifted data.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# A net left with its driver alone is removed with the driver, and so on back
# through the buffer to the tie cell that held scan_out low in the RTL
proc remove_dead {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    return
  }
  set driver [[lindex $iterms 0] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead $input
  }
}

# Where a chain changes clock tree, the skew between the trees after routing
# is not known at this point; four inverters ahead of the scan input add about
# 25 ps at FF to that hop. Inverters, since buffer removal ahead of
# timing-driven placement would take buffers out again, and a dont-touch
# buffer stopped the placement's repair_design (RSZ-3006).
#
# The inverters and their nets are numbered by change of tree. Names that
# carried the register's hierarchical name, with its dividers, did not match
# the parasitics in OpenROAD (STA-1648, STA-1650 on r30's 83 nets).
proc scan_delay {net capture index} {
  set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
  lassign [$capture getLocation] x y
  foreach stage {0 1 2 3} {
    set name "scan_delay_${index}_${stage}"
    set inverter [odb::dbInst_create $::block $master $name]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $::block "${name}_net"]
    [$inverter findITerm Y] connect $net
  }
  return $net
}

set delays 0
set open_outputs 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set previous_clock ""
  foreach flop [lindex $orders $chain] {
    set inst [lindex $flop 0]
    set clock [clock_of $inst]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set previous [scan_delay $previous $inst $delays]
      incr delays
    }
    set previous_clock $clock
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_q[incr open_outputs]"]
    }
    set previous [$output getNet]
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    remove_dead $tied
  }
  $output connect $previous
}

set lengths {}
foreach order $orders { lappend lengths [llength $order] }
utl::info FLW 922 "scan: $total flip-flops in $chains chains of [lsort -unique -integer $lengths]"
utl::info FLW 923 "scan: $delays changes of clock tree, each behind four inverters"
