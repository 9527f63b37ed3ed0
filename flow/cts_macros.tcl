# ==============================================================================
# cts_macros.tcl    Take the SRAM clock pins off the tree builder
# ==============================================================================

# The tree builder puts the SRAMs on a short tree of their own, which clocks them
# far ahead of the registers that talk to them. Their clock pins are taken off
# here and hung on the register tree once it is built (cts_repair.tcl), one
# buffer above the leaves, so that they lead their registers by about 60 ps.
global rupa_macro_clocks
set rupa_macro_clocks {}

set_wire_rc -clock -layer M5

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend rupa_macro_clocks [list $inst [list [$net getName]]]
  $pin disconnect
}
utl::info FLW 941 "[llength $rupa_macro_clocks] SRAM clock pins held back from the tree"

# ------------------------------------------------------------------------------
# Power-stage clock gate
# ------------------------------------------------------------------------------
# The power stage's registers spread over most of the block's width, so the
# tree under its one clock gate was about 350 ps deep and the gate's clock pin
# arrived that much ahead of the registers that drive its enable. The gate is
# copied once for each quarter of its registers, taken by x, and each copy is
# placed among its own registers, so that each subtree stays local and shallow.
set rupa_gate_copies 4
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set gate  [$block findInst u_power/u_clock_gate/u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 948 "power-stage clock gate u_power/u_clock_gate/u_icg not found"
}
set gated_net [[$gate findITerm GCLK] getNet]

set sinks {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
}
set sinks [lsort -integer -index 1 $sinks]
set share [expr {int(ceil(double([llength $sinks]) / $rupa_gate_copies))}]

for {set copy 0} {$copy < $rupa_gate_copies} {incr copy} {
  set group [lrange $sinks [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
  if {$copy == 0} {
    set inst $gate
    set net  $gated_net
  } else {
    set inst [odb::dbInst_create $block [$gate getMaster] u_power/u_clock_gate/u_icg_copy$copy]
    set net  [odb::dbNet_create $block u_power/u_clock_gate/gated_clk_copy$copy]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$inst findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
  }

  set sum_x 0.0
  set sum_y 0.0
  foreach sink $group {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  $inst setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
  $inst setPlacementStatus PLACED
  utl::info FLW 949 "[$inst getName] clocks [llength $group] registers from\
    ([format %.1f [expr {$sum_x / [llength $group] / $units}]], [format %.1f [expr {$sum_y / [llength $group] / $units}]]) um"
}

# A macro behind the gate may take its clock from any copy's tree
set gated_names [list [$gated_net getName]]
for {set copy 1} {$copy < $rupa_gate_copies} {incr copy} {
  lappend gated_names u_power/u_clock_gate/gated_clk_copy$copy
}
set rupa_macro_clocks [lmap entry $rupa_macro_clocks {
  lassign $entry inst roots
  expr {$roots eq [list [$gated_net getName]] ? [list $inst $gated_names] : $entry}
}]
