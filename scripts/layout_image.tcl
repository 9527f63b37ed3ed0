# ==============================================================================
# layout_image.tcl    Layout picture of a rupa database
# ==============================================================================

# Run as: ODB=DB PNG=FILE MODE=place|route|overview [HILITE="u_fft u_power ..."] [WIDTH=pixels]
#         openroad -gui -no_init scripts/layout_image.tcl   (under xvfb-run)
read_db $::env(ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/*" visible false

# Routed view: signal wires and the supply straps. The overview shows cells and
# macros only, since the wires and the supply grid would hide the units.
if {$::env(MODE) eq "route"} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Special Routing/*" visible true
} elseif {$::env(MODE) eq "overview"} {
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  foreach layer {M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}

# Units in their own colours
if {[info exists ::env(HILITE)]} {
  set group 0
  foreach unit $::env(HILITE) {
    catch {select -type Inst -name "${unit}/*" -highlight $group}
    incr group
  }
  gui::clear_selections
}

set box  [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1400}]
save_image -width $width -area $area $::env(PNG)
exit
