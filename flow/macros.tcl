# ==============================================================================
# macros.tcl    SRAM placement, pin-edge keep-outs, hub density
# ==============================================================================

# Hooks are sourced inside a procedure, and the procedures below share these
global block dbu
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }

# The macro whose instance path ends in PATH.u_macro, with either separator
proc find_macro {path} {
  set pattern "[string map {. {[./]}} $path]\[./\]u_macro$"
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "expected one macro for $path, found [llength $found]"
  }
  return [lindex $found 0]
}

proc width  {inst} { return [um [[$inst getMaster] getWidth]] }
proc height {inst} { return [um [[$inst getMaster] getHeight]] }

# Places a macro and returns its box as {x0 y0 x1 y1}
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# A keep-out is a hard placement blockage with no rows under it, so that no
# tap or endcap lands there either
proc keep_out {x0 y0 x1 y1} {
  set x0 [expr {round($x0 * $::dbu)}]
  set y0 [expr {round($y0 * $::dbu)}]
  set x1 [expr {round($x1 * $::dbu)}]
  set y1 [expr {round($y1 * $::dbu)}]
  set blockage [odb::dbBlockage_create $::block $x0 $y0 $x1 $y1]

  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site    [$row getSite]
    set step    [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row

    set west [expr {($x0 - $row_x) / $step}]
    if {$west > 0} {
      odb::dbRow_create $::block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west $spacing
    }
    set east_x [expr {$row_x + (($x1 - $row_x + $step - 1) / $step) * $step}]
    set east [expr {($row_end - $east_x) / $step}]
    if {$east > 0} {
      odb::dbRow_create $::block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east $spacing
    }
  }
  return $blockage
}

# The notch corner of an L polygon. The points inside its bounding box lie on
# the notch's two edges, which meet at their lowest x and y.
proc inner_corner {polygon} {
  set box [$polygon getEnclosingRect]
  set points [$polygon getPoints]
  set corner {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    set y [$point getY]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      if {![llength $corner]} {
        set corner [list $x $y]
      }
      set corner [list [expr {min($x, [lindex $corner 0])}] [expr {min($y, [lindex $corner 1])}]]
    }
  }
  if {![llength $corner]} {
    utl::error FLW 912 "the outline has no notch corner"
  }
  return [list [um [lindex $corner 0]] [um [lindex $corner 1]]]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
lassign [inner_corner [$block getDieAreaPolygon]]  notch_x notch_y
lassign [inner_corner [$block getCoreAreaPolygon]] core_notch_x core_notch_y

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set die_y1  [um [[$block getDieArea] yMax]]

# ------------------------------------------------------------------------------
# Notch edges
# ------------------------------------------------------------------------------
# The band between the core and the notch's two inner edges gets a routing
# obstruction on every signal layer. In r14 one write-data wire ran along the
# notch edge 13 nm from the outline, and the router spent its last 40 passes on
# that one spacing marker. The output stream's pins stand on the south edge of
# the notch from 245 um east, so the band ends 5 um short of them.
set notch_band_x1 240.0
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [expr {round($core_notch_x * $dbu)}] [expr {round($core_notch_y * $dbu)}] \
    [expr {round($notch_x * $dbu)}] [expr {round($die_y1 * $dbu)}]
  odb::dbObstruction_create $block $layer \
    [expr {round($notch_x * $dbu)}] [expr {round($core_notch_y * $dbu)}] \
    [expr {round($notch_band_x1 * $dbu)}] [expr {round($notch_y * $dbu)}]
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------
# Every pin edge keeps a channel free of cells. The west-arm channels carry the
# buffer 1 wires south into the hub on M3, M5 and M7. The far south macro's wires
# rise in the channel between the pair and cross the near macro on M6.
set arm_channel   20.0
set hub_channel   10.0
set pair_channel  10.0
set small_channel  5.0
set valley        20.0
set gap            2.0

# ------------------------------------------------------------------------------
# South arm, symbol buffer 0
# ------------------------------------------------------------------------------
# Flush with the south edge, pins west (R0), m0 next to the hub
set buf0_m0 [find_macro u_fft.u_buf0_m0]
set buf0_m1 [find_macro u_fft.u_buf0_m1]

lassign [place $buf0_m0 $notch_x $core_y0 R0] x0 y0 x1 y1
keep_out [expr {$x0 - $hub_channel}] $y0 $x0 $y1
set south_x $x1

lassign [place $buf0_m1 [expr {$south_x + $pair_channel}] $core_y0 R0] x0 y0 x1 y1
keep_out [expr {$x0 - $pair_channel}] $y0 $x0 $y1
set south_x $x1

# ------------------------------------------------------------------------------
# East end of the south arm, readout cluster
# ------------------------------------------------------------------------------
# Two columns of grid banks hang from the notch edge with their pins facing one
# valley (MY on the west, R0 on the east) that holds the read-modify-write logic.
# The allocation table sits under the east column, pins west to the power stage.
set bank0 [find_macro u_grid.u_bank0]
set bank1 [find_macro u_grid.u_bank1]
set bank2 [find_macro u_grid.u_bank2]
set bank3 [find_macro u_grid.u_bank3]
set alloc [find_macro u_power.u_alloc]

set east_column [expr {$core_x1 - [width $bank0]}]
set west_column [expr {$east_column - $valley - [width $bank2]}]
set upper_y     [expr {$core_notch_y - [height $bank0] - 0.1}]
set lower_y     [expr {$upper_y - $gap - [height $bank1]}]
set alloc_top   [expr {$core_y0 + [height $alloc]}]

if {$west_column < $south_x + $gap || $alloc_top > $lower_y - $gap} {
  utl::error FLW 913 "the readout cluster does not fit east of the symbol buffers"
}

foreach {bank y} [list $bank0 $upper_y $bank1 $lower_y] {
  lassign [place $bank $east_column $y R0] x0 y0 x1 y1
  keep_out [expr {$x0 - $small_channel}] $y0 $x0 $y1
}
foreach {bank y} [list $bank2 $upper_y $bank3 $lower_y] {
  lassign [place $bank $west_column $y MY] x0 y0 x1 y1
  keep_out $x1 $y0 [expr {$x1 + $small_channel}] $y1
}

lassign [place $alloc [expr {$core_x1 - [width $alloc]}] $core_y0 R0] x0 y0 x1 y1
keep_out [expr {$x0 - $small_channel}] $y0 $x0 $y1

# ------------------------------------------------------------------------------
# West arm, history and symbol buffer 1
# ------------------------------------------------------------------------------
# All three stand on the hub's north edge with pins east (MY). The history sits
# at the west edge above the ingress, behind its own narrow channel. The buffer
# pair sits at the east end of the arm, next to the notch, so that each of its
# channels runs straight south into the hub network. The SIG decoder takes the
# space between and above them.
set history [find_macro u_ingress.u_history]
set buf1_m0 [find_macro u_fft.u_buf1_m0]
set buf1_m1 [find_macro u_fft.u_buf1_m1]

lassign [place $history $core_x0 $notch_y MY] x0 y0 x1 y1
keep_out $x1 $y0 [expr {$x1 + $small_channel}] $y1
set history_x [expr {$x1 + $small_channel}]

set west_x [expr {$core_notch_x - 2 * ($arm_channel + [width $buf1_m0])}]
if {$west_x < $history_x} {
  utl::error FLW 914 "the west arm is too narrow for the buffer 1 pair and its channels"
}
foreach buffer [list $buf1_m0 $buf1_m1] {
  lassign [place $buffer $west_x $notch_y MY] x0 y0 x1 y1
  keep_out $x1 $y0 [expr {$x1 + $arm_channel}] $y1
  set west_x [expr {$x1 + $arm_channel}]
}

# ------------------------------------------------------------------------------
# Hub network
# ------------------------------------------------------------------------------
# 2,100 macro signals converge where the channels enter the hub, so cells there
# are held to about 40%. Global placement fills a partial blockage with fixed
# area and then applies its own target density (0.60) to the rest, so 65% here
# gives that 40%. A limit of 40% kept the region at 13% and pushed the network
# logic away from the buffer pins.
set network_x0 [um [[$buf1_m0 getBBox] xMax]]
set network_x1 [expr {$notch_x - $hub_channel}]
set network_y0 [expr {$notch_y - 70.0}]
set network [odb::dbBlockage_create $block \
  [expr {round($network_x0 * $dbu)}] [expr {round($network_y0 * $dbu)}] \
  [expr {round($network_x1 * $dbu)}] [expr {round($notch_y * $dbu)}]]
$network setMaxDensity 65.0

foreach inst [list $buf0_m0 $buf0_m1 $bank0 $bank1 $bank2 $bank3 $alloc $history $buf1_m0 $buf1_m1] {
  $inst setPlacementStatus FIRM
}
