# ==============================================================================
# cts_repair.tcl    SRAM clocks, port budgets on the tree, then repair
# ==============================================================================

# Hooks are sourced inside a procedure, and the procedures below share these
global block rupa_macro_clocks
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

# The leaf nets of the tree under ROOT, each with the net one buffer above it
proc leaves_and_parents {root} {
  set found {}
  set frontier [list [list $root $root]]
  while {[llength $frontier]} {
    set following {}
    foreach pair $frontier {
      lassign $pair net parent
      set children [clock_children $net]
      if {![llength $children]} {
        lappend found [list $net $parent]
      }
      foreach child $children {
        lappend following [list $child $net]
      }
    }
    set frontier $following
  }
  return $found
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return inf
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM joins its own clock's tree one buffer above the leaf that clocks the
# registers nearest to it, so it leads them by one buffer delay.
foreach entry $rupa_macro_clocks {
  lassign $entry inst root_name
  set root [$block findNet $root_name]
  set pin  [$inst findITerm clk]
  set box  [$pin getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]

  set best $root
  set best_distance inf
  foreach pair [leaves_and_parents $root] {
    lassign $pair leaf parent
    set distance [driver_distance $leaf $x $y]
    if {$distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  $pin connect $best
  utl::info FLW 942 "[$inst getName] clocked from [$best getName]"
}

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
