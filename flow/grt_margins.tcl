# ==============================================================================
# grt_margins.tcl    Slow-corner wire correction and margins before routing
# ==============================================================================

# Sign-off's extraction of a long straight wire puts most of its coupling at
# the sink's end, so its wire delays came out 20 to 60% above the global
# route's estimate on r14 (run record "r18 Global-route timing against sign-off"). Scaling the
# signal layers' resistance by 1.2 at the slow corner brought the mean gap of
# the network writes to -4.8 ps. The fast corner keeps the layer values, so
# hold repair sees the wires as they are estimated.
foreach {layer resistance capacitance} {
  M2 5.548e-02 1.84542E-01
  M3 4.359e-02 1.53955E-01
  M4 2.437e-02 1.89434E-01
  M5 2.316e-02 1.71593E-01
  M6 1.423e-02 1.76146E-01
  M7 1.504e-02 1.47030E-01
} {
  set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance $capacitance
}

# Global route's repair is the last before detailed routing, so it works
# through every failing endpoint. The setup margin covers the tenth
# percentile of r14's remaining network-write gap and every register path.
# Hold keeps the tree's margin of 10 ps. With the worst fast-corner gap
# (24 ps) as its margin, r19 found 17,637 endpoints to repair, nearly every
# scan hop, and gained 2.9 ps in 20 minutes. The few endpoints with a larger
# gap are left to the ECO stage, which times extracted wires.
set ::env(TNS_END_PERCENT)    100
set ::env(SETUP_SLACK_MARGIN) 30
set ::env(HOLD_SLACK_MARGIN)  10
