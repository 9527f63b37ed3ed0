# ==============================================================================
# rows.tcl    Row under the notch's south edge (PRE_TAPCELL_TCL)
# ==============================================================================
# The core is an L (CORE_AREA in config.mk). The grid's followpins rails are cut
# to the core, and the rail on the top edge of the row whose top lies on the
# notch's south edge (y 142.56 um) is dropped east of the inner corner, since it
# lies on the core's edge there; the M5 straps then end at the last rail of
# their net below it. r24's cells in that row took their supply only along
# their own M1 rail from the inner corner, and sign-off's drop on VSS reached
# 3.45% there (runs/r27_notch_row.rst). This hook shortens that row to end at
# the inner corner, so that no cell sits under an unfed rail; the row below
# keeps both rails, each crossed by the straps.

set rupa_block [ord::get_db_block]
set rupa_dbu   [$rupa_block getDbUnitsPerMicron]

# Corners 3 and 4 of the core outline: (x3, y_notch) and (x_inner, y_notch)
set rupa_core_pts $::env(CORE_AREA)
if {[llength $rupa_core_pts] != 12} {
  error "rows.tcl: CORE_AREA has [llength $rupa_core_pts] numbers, expected the six corners of the L"
}
set rupa_notch_y [expr {round([lindex $rupa_core_pts 5] * $rupa_dbu)}]
set rupa_inner_x [expr {round([lindex $rupa_core_pts 6] * $rupa_dbu)}]
if {[expr {round([lindex $rupa_core_pts 7] * $rupa_dbu)}] != $rupa_notch_y} {
  error "rows.tcl: corners 3 and 4 of CORE_AREA do not share one y"
}

set rupa_cut 0
foreach row [$rupa_block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $rupa_notch_y || [$box xMax] <= $rupa_inner_x} {
    continue
  }
  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set x0      [$box xMin]
  set y0      [$box yMin]
  set sites   [expr {($rupa_inner_x - $x0) / $spacing}]
  set span "[expr {$x0 / double($rupa_dbu)}] to [expr {[$box xMax] / double($rupa_dbu)}] um at y [expr {$y0 / double($rupa_dbu)}] um"
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $rupa_block $name $site $x0 $y0 $orient HORIZONTAL $sites $spacing
    puts "rows.tcl: row $name ($span) now ends at the inner corner, x [expr {$rupa_inner_x / double($rupa_dbu)}] um, with $sites sites"
  } else {
    puts "rows.tcl: row $name ($span) lies east of the inner corner and is removed"
  }
  incr rupa_cut
}
if {$rupa_cut == 0} {
  error "rows.tcl: no row ends on the notch's south edge east of the inner corner"
}
