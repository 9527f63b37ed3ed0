# ==============================================================================
# grt_prepare.tcl    Margins and long-wire repeaters before global route
# ==============================================================================

source [file join $::env(RUPA_ROOT) flow grt_margins.tcl]

# ------------------------------------------------------------------------------
# Long wires
# ------------------------------------------------------------------------------
# The network's write registers stand at the buffer macros' pin edges, so
# their data comes over two-pin wires of 125 to 160 um, mostly on M3 beside
# the rest of the bus. Sign-off extracted their sink slew 1.3 to 1.6 times the
# global route's estimate (r32: 316.9 ps at write_data[125] against 244.8 ps),
# where short nets agreed within 1%. A repeater on every wire over 120 um is
# placed here, ahead of the global route and its repairs.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length 120 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
