# ==============================================================================
# fanout.tcl    Fanout bound for the resizer's design repair after placement
# ==============================================================================

# The resizer judges a net's slew with placement parasitics, one layer's RC for
# every wire. A net with many loads in a small area routes on the lower
# layers, whose resistance then sets the slew at its far pins: on r28 one
# buffer (u_ingress/u_nco/u_table/place14271, BUFx10) drove 89 inputs of the
# NCO's sine table within 10 x 14 um, with 17.7 fF of wire and 66.3 fF of pins
# at FF, and its far pins saw 330 ps of slew at FF after extraction (limit
# 320 ps) behind 110 ps of wire delay, although placement had judged the net
# within the limit less its 20% margin. A fanout bound splits such nets when
# the resizer first repairs the design. It is the flow's own: the sign-off
# constraints set no fanout limit, and the bound is not in them.
set rupa_max_fanout 40
set_max_fanout $rupa_max_fanout [current_design]
utl::info FLW 968 "resizer's fanout bound: $rupa_max_fanout loads a net"
