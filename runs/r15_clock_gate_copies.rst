.. ===========================================================================
.. r15_clock_gate_copies.rst    Power-stage clock gate in four copies
.. ===========================================================================

r15 Power-stage clock gate in four copies
=========================================

r13 showed that the power stage's clock gate drove 1,941 registers spread
from x = 27 um to x = 307 um, so the tree under it was about 350 ps deep and
its clock pin arrived far ahead of the registers that drive its enable. r15
starts from r13's placed database (RTL of commit 3a888dd) and changes only the
clock tree script of commit 9ad21b2. Before the tree is built, the gate is
copied three times. Each of the four gates takes a quarter of the registers,
sorted by x, and is placed at their centre. The enable and test enable nets
drive all four. The SRAM behind the gate may take its clock from any copy's
tree.

The first attempt left the SRAM on the tree of the first copy, 200 um away,
which clocked it 409 ps late (setup skew 477.9 ps into u_power.u_entries). It
was stopped, and the macro's search was widened to every copy's tree.

Gate clock pins after the tree::

    [INFO FLW-0951] u_power/u_clock_gate/u_icg clock pin at 329.4 ps
    [INFO FLW-0951] u_power/u_clock_gate/u_icg_copy1 clock pin at 322.9 ps
    [INFO FLW-0951] u_power/u_clock_gate/u_icg_copy2 clock pin at 286.4 ps
    [INFO FLW-0951] u_power/u_clock_gate/u_icg_copy3 clock pin at 334.4 ps
    [INFO FLW-0951] u_fft/u_clock_gate/u_icg clock pin at 207.3 ps

Figures of the two runs on the same placement follow. Repair's last row and
the global-route report are the flow's, on its own parasitics.

================================  ===============  ===================
Figure                            r13 (one gate)   r15 (four copies)
================================  ===============  ===================
power gate clock pin              187.2 ps         286.4 to 334.4 ps
worst at the tree, before repair  -333.1 ps (ENA)  -523.6 ps (ENA)
tree repair, last row             -22.9 ps (ENA)   -1.9 ps (network)
hold buffers at the tree          5,757            5,162
global route, worst setup         -12.7 ps (ENA)   -2.0 ps (butterfly)
global route, hold buffers        758              633
global route, worst hold (FF)     not read         +9.7 ps
global-route overflow             0                0
u_power.u_alloc lead              68.8 ps          13.2 ps
================================  ===============  ===================

The enable is worse before repair, because one net now reaches four gates
across the block, but repair buffers it and the gate stops limiting. At global
route the worst paths are butterfly operand registers (u_fft.u_butterfly
in_imag, nine endpoints within 2.1 ps).

Open after this run: u_power.u_alloc now leads its registers by 13.2 ps only,
since the copies' trees offer no tap early enough near it, and the grid banks
still lead by 5 to 16 ps on the grid gate's tree. The gate of the
FFT (clock pin at 207 ps, setup skew 349.9 ps from reset_fft) has the same
depth. r15 was not routed, because r14 already held the detailed router and
two routers do not fit in memory.
