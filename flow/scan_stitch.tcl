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
# The flip-flops are cut into 16 strips of equal count from west to east. Each
# chain climbs the west half of its strip and comes back down the east half, so
# both its ends lie near the south edge where the scan pins are.
set flops [lsort -integer -index 1 $flops]
set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $count - 1}]]
  set start [expr {$start + $count}]

  set half   [expr {($count + 1) / 2}]
  set rising  [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set falling [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend orders [concat $rising $falling]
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

for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop [lindex $orders $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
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
