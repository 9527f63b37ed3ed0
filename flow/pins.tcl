# ==============================================================================
# pins.tcl    Block pins by interface
# ==============================================================================

# Hooks are sourced inside a procedure, and the procedures below share these
global block dbu
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }

# Port names that match PATTERN, bus bits in index order
proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# Spreads NAMES evenly from FROM to TO along one edge. A vertical edge takes
# M4 pins at x = AT, a horizontal one M5 pins at y = AT. INWARD (1 or -1) gives
# the side of the edge on which the die lies, since a pin's location is its
# centre and the whole pin must lie inside the die.
proc spread {names side at inward from to} {
  set length 0.3
  set at [expr {$at + $inward * $length / 2}]
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    if {$side eq "vertical"} {
      place_pin -pin_name $name -layer M4 -location [list $at $position] -pin_size [list $length 0.024]
    } else {
      place_pin -pin_name $name -layer M5 -location [list $position $at] -pin_size [list 0.024 $length]
    }
    set position [expr {$position + $step}]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set die     [$block getDieArea]
set die_x1  [um [$die xMax]]
set points  [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax]
      && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch_x [um [$point getX]]
    set notch_y [um [$point getY]]
  }
}

# ------------------------------------------------------------------------------
# Input stream, west edge of the hub
# ------------------------------------------------------------------------------
set s_axis [concat [ports s_axis_tdata*] [ports s_axis_tuser*] \
  [ports s_axis_tlast] [ports s_axis_tvalid] [ports s_axis_tready]]
spread $s_axis vertical 0 1 [expr {0.25 * $notch_y}] [expr {0.75 * $notch_y}]

# ------------------------------------------------------------------------------
# Output stream, notch edge of the south arm above the readout cluster
# ------------------------------------------------------------------------------
set m_axis [concat [ports m_axis_tdata*] [ports m_axis_tuser*] \
  [ports m_axis_tlast] [ports m_axis_tvalid] [ports m_axis_tready]]
spread $m_axis horizontal $notch_y -1 [expr {$die_x1 - 0.45 * ($die_x1 - $notch_x)}] [expr {$die_x1 - 2.0}]

# ------------------------------------------------------------------------------
# Clock, reset and scan, south edge of the hub
# ------------------------------------------------------------------------------
# clk sits in the middle of the edge, where the tree is rooted. Each chain's
# input and output pins stand side by side, in the chains' west-to-east order.
set middle [expr {$notch_x / 2}]
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < 16} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < 8} { lappend west_scan {*}$pair } else { lappend east_scan {*}$pair }
}
spread [concat $west_scan rst_n] horizontal 0 1 [expr {$middle - 40.0}] [expr {$middle - 1.0}]
spread clk horizontal 0 1 [expr {$middle - 1.0}] [expr {$middle + 1.0}]
spread [concat scan_en $east_scan] horizontal 0 1 [expr {$middle + 1.0}] [expr {$middle + 40.0}]
