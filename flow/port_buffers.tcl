# ==============================================================================
# port_buffers.tcl    Port buffers next to their pins, before legalization
# ==============================================================================

# Global placement puts the buffers that the flow adds at the ports wherever
# timing pulls them, and a long wire then runs between a buffer and its pin.
# The hand-off timing model treats that wire only roughly: on r28 the output
# buffers of m_axis_tuser[1] and scan_out[10] sat 64 and 95 um from their
# pins, and the SS model's clock-to-output lay up to 18.8 ps (m_axis) and
# 28.5 ps (scan_out) below the routed timing report. Each buffer that alone
# drives an output port, or is the only load of an input port, is moved here
# to its pin, so that the port's own net is short and the long wire lies
# inside the block, where the model times it as the report does. The
# legalizer then takes each to the nearest free site, and the placement's
# timing repair runs after it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set moved 0
set longest 0.0
set longest_name ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set pin   [$bterm getBBox]
  set box   [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($units)}]
  if {$distance > $longest} {
    set longest $distance
    set longest_name [$bterm getName]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  utl::error FLW 971 "port_buffers.tcl: no port buffer found"
}
utl::info FLW 972 "$moved port buffers moved to their pins, the farthest\
  [format %.1f $longest] um ($longest_name)"
