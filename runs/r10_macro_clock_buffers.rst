.. ===========================================================================
.. r10_macro_clock_buffers.rst    Second pass: SRAM clock buffers, registered detection
.. ===========================================================================

r10 SRAM clock buffers and registered detection
===============================================

The RTL of commit 27051c3 (the detection result registered on arrival, the
port ready chosen by a two-way select) went through synthesis, floorplan,
placement, clock tree and global route with the clock hook of commit 1150c3e.
It ran beside r08 on 8 threads, and was stopped before detailed routing, since
two detailed routes of this size do not fit the machine's memory together.

Clock tree
----------

In r08 the SRAM clock pins were hung on tree nets directly, and four of the
ten macros trailed their registers by 48 to 73 ps::

    [INFO FLW-0944] u_fft/u_buf1_m1/u_macro clocked from clknet_7_95__leaf_clk_regs at 589.8 ps, -53.4 ps ahead of its registers
    [INFO FLW-0944] u_grid/u_bank0/u_macro clocked from clknet_2_3__leaf_u_grid\/bank_clk at 559.1 ps, -73.1 ps ahead of its registers
    [INFO FLW-0944] u_power/u_alloc/u_macro clocked from net23988 at 593.4 ps, -58.9 ps ahead of its registers

The macro's clock pin and the wire to it loaded the chosen net, so the arrival
came out 60 to 70 ps later than the tap's own. In r10 each macro has a
BUFx12 of its own beside its clock pin, and the tap is chosen for the
buffer's input. Every macro now leads its registers::

    [INFO FLW-0944] u_fft/u_buf0_m0/u_macro clocked from clknet_6_37_0_clk_regs at 472.4 ps, 36.8 ps ahead of its registers
    [INFO FLW-0944] u_fft/u_buf0_m1/u_macro clocked from clknet_4_8_0_clk_regs at 460.8 ps, 48.6 ps ahead of its registers
    [INFO FLW-0944] u_fft/u_buf1_m0/u_macro clocked from clknet_3_3_0_clk_regs at 421.6 ps, 87.7 ps ahead of its registers
    [INFO FLW-0944] u_fft/u_buf1_m1/u_macro clocked from clknet_3_2_0_clk_regs at 452.6 ps, 57.0 ps ahead of its registers
    [INFO FLW-0944] u_grid/u_bank0/u_macro clocked from clknet_0_u_grid\/bank_clk at 471.1 ps, 3.0 ps ahead of its registers
    [INFO FLW-0944] u_grid/u_bank1/u_macro clocked from clknet_0_u_grid\/bank_clk at 461.6 ps, 12.6 ps ahead of its registers
    [INFO FLW-0944] u_grid/u_bank2/u_macro clocked from clknet_0_u_grid\/bank_clk at 469.9 ps, 4.2 ps ahead of its registers
    [INFO FLW-0944] u_grid/u_bank3/u_macro clocked from clknet_0_u_grid\/bank_clk at 460.4 ps, 13.9 ps ahead of its registers
    [INFO FLW-0944] u_ingress/u_history/u_macro clocked from clknet_4_6_0_clk_regs at 457.9 ps, 34.4 ps ahead of its registers
    [INFO FLW-0944] u_power/u_alloc/u_macro clocked from clknet_1_1_0_u_power\/power_clk at 432.3 ps, 57.6 ps ahead of its registers

The grid banks hang on the root of the grid's gated tree, which is the
earliest point of that clock, and lead by 3 to 14 ps only. A larger lead needs
the grid's clock gate higher in the tree. Hold repair after the tree inserted
5,178 buffers, against 7,177 in r08.

Figures
-------

The table compares the two runs. Slack is at SS in mode func with the flow's
parasitics estimates; hold at FF.

=========================================  ==============  ==============
Figure                                     r08             r10
=========================================  ==============  ==============
cells after synthesis                      105,353         105,517
placed WNS before repair (ps)              -258.0          -124.5
placed TNS before repair (ns)              -1.56           -3.05
failing endpoints at placement             43              128
WNS after the tree and repair (ps)         -8.4            -15.7
hold buffers after the tree                7,177           5,178
global-route WNS after repair (ps)         -1.07           -3.96
global-route hold at FF (ps)               +6.2            +9.2
global-route overflow                      0               0
M2 / M3 usage                              27.6% / 33.1%   27.4% / 32.3%
clock tree and global route time (s)       1,059 / 1,671   1,066 / 1,928
=========================================  ==============  ==============

Diagnosis
---------

The worst placed paths moved with the placement, as in every run so far. In
r10 they were the grid's clear-done level, which crosses the block into the
admission decisions (-124 ps), and the lag slot's select, which fans out to
the three lags ahead of the correlator's adders (-98 ps). Both were fixed in
the RTL of commit 49537e7 (r11). After the tree and repair the only failing
endpoint at global route is the enable of the power stage's clock gate
(-3.96 ps): the gate's clock pin arrives at 163 ps and the enable's registers
at 545 ps, which leaves the enable logic 384 ps less than a full cycle.

Not run: detailed routing, extraction and sign-off on this database.
