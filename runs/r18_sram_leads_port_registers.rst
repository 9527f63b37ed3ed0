.. ===========================================================================
.. r18_sram_leads_port_registers.rst    Clock tree with SRAM leads from slacks
.. ===========================================================================

r18 Clock tree with SRAM leads from slacks and port-register moves
==================================================================

r18 ran the flow of commit bbd756f from synthesis through the clock tree, on
the RTL before the network change (commit 3d24df5). It was the first run of
three fixes: the notch's routing obstruction, each SRAM's clock lead taken
from its own read and write slacks (specification section 9.1, Clock), and
port registers moved to leaves near the mean arrival. Its global route was
stopped, and a second attempt at its clock tree was cut off when the machine
was replaced, so r18 has no routed figures. Its stage times were 506 s for
synthesis, 198 s for the floorplan, 1,632 s for placement and 904 s for the
tree.

SRAM leads
----------

The rule asked for a lead of 30 to 120 ps on each macro, from r14's
extracted read and write slacks. The clock script's arrivals after its rounds
are given below, against the lead that the rule asked for.

=====================  ==========  ==========
SRAM                   Asked       Reached
=====================  ==========  ==========
u_fft.u_buf0_m0        30.0 ps     25.3 ps
u_fft.u_buf0_m1        86.8 ps     86.8 ps
u_fft.u_buf1_m0        30.0 ps     22.0 ps
u_fft.u_buf1_m1        32.6 ps     32.6 ps
u_grid.u_bank0         101 ps      123.5 ps
u_grid.u_bank1         112 ps      123.1 ps
u_grid.u_bank2         120 ps      155.2 ps
u_grid.u_bank3         89.0 ps     89.0 ps
u_ingress.u_history    44 ps       30.5 ps
u_power.u_alloc        30.0 ps     24.3 ps
=====================  ==========  ==========

The grid banks were hung on the tree's trunk nets (clknet_0_clk_regs and its
neighbours), whose arrival steps are coarse, so banks 0 to 2 overshot. Four
macros stayed under 30 ps because no tap within reach arrived earlier. The
clock script of commit e2d2e59 reaches 60 um for macro taps and takes five
rounds.

Port registers
--------------

The port-register moves took reset_ingress from +28.6 ps to -5.8 ps of the
mean arrival. The power stage's gated registers then stood 79 ps and 99 ps
early, because the gated branches are not balanced against the free ones.

Timing after the tree
---------------------

The tree's repair ended at -28.58 ps of setup and -66.77 ps of hold. The hold
misses are scan hops from u_power partial_rows, clocked at 363 ps, into
registers clocked at 546 ps, and the registers behind the power stage's
second gate copy, which arrive 93.9 ps early. A trial of gated-branch
balancing on r18's tree database (three ranked taps within 60 um for each
gate more than 30 ps off the mean) took the second copy's registers from
-93.9 ps to +12.5 ps and left the first copy's at -38.1 ps. An earlier
version of that balancing, tried on r17's tree, made timing worse (setup
-29 to -52 ps, hold +14 to -3.5 ps) and was dropped. The version kept in
commit e2d2e59 tries one tap at a time and keeps only a gain.

The figures before and after, with r17's tree (the previous clock script) and
r14's sign-off for the port register, are given below.

=============================  ===============  ==========
Figure                         Before           r18
=============================  ===============  ==========
tree repair, worst setup       -6.1 ps (r17)    -28.58 ps
tree repair, worst hold        n/a              -66.77 ps
reset_ingress to mean arrival  +82.5 ps (r14)   -5.8 ps
=============================  ===============  ==========

r18's global route was stopped once the hold
misses were read, and the second attempt of its tree was lost with the
machine, so neither has a result. r19 carries all of these fixes on the new
network RTL.
