.. ===========================================================================
.. r17_sram_gate_copies.rst    SRAMs behind a gate get their own gate copy
.. ===========================================================================

r17 SRAMs behind a clock gate get a gate copy of their own
==========================================================

In r14 and r15 the grid banks led their registers by 5 to 29 ps and, in r15,
the power stage's allocation SRAM by 13 ps, against the 60 ps that the
specification plans (section 9.1, Clock). These SRAMs sit behind a clock gate,
and the clock script could only pick a tap on that gate's own tree, whose
earliest net already arrives close to the registers.

The clock script of commit 3fa735e gives each such SRAM a copy of its gate
ahead of its clock buffer. The copy takes its enable and test enable from the
gate, and its clock from a tap of the ungated tree chosen by arrival, with
three rounds of correction as before. r17 starts from r15's placed database
(RTL of commit 3a888dd, power-stage gate in four copies) and runs the tree and
global route with that script::

    [INFO FLW-0954] own gate copies for u_grid/u_bank0/u_macro, u_grid/u_bank1/u_macro,
                    u_grid/u_bank2/u_macro, u_grid/u_bank3/u_macro, u_power/u_alloc/u_macro
    [INFO FLW-0944] u_grid/u_bank0/u_macro clocked from clknet_2_2_0_clk_regs at 406.5 ps, 78.7 ps ahead of its registers
    [INFO FLW-0944] u_grid/u_bank1/u_macro clocked from clknet_2_3_0_clk_regs at 392.6 ps, 92.7 ps ahead of its registers
    [INFO FLW-0944] u_power/u_alloc/u_macro clocked from clknet_1_1_0_clk at 411.9 ps, 76.6 ps ahead of its registers

The lead of each SRAM over its registers, by the clock script's figures, is
given below. r14 is read by the project's clock_skew check on the routed
database.

=====================  ============  ============  ============
SRAM                   r14 (routed)  r15 (tree)    r17 (tree)
=====================  ============  ============  ============
u_fft.u_buf0_m0        71.5 ps       79.4 ps       31.6 ps
u_fft.u_buf0_m1        28.1 ps       39.8 ps       60.3 ps
u_fft.u_buf1_m0        70.3 ps       61.9 ps       61.9 ps
u_fft.u_buf1_m1        44.0 ps       90.2 ps       74.0 ps
u_grid.u_bank0         16.7 ps       4.7 ps        78.7 ps
u_grid.u_bank1         26.2 ps       14.1 ps       92.7 ps
u_grid.u_bank2         18.7 ps       6.0 ps        45.1 ps
u_grid.u_bank3         29.4 ps       15.5 ps       45.9 ps
u_ingress.u_history    51.6 ps       53.9 ps       53.9 ps
u_power.u_alloc        66.9 ps       13.2 ps       76.6 ps
=====================  ============  ============  ============

The gate copies' clock pins arrive at 308 to 359 ps, so their enables have
about 150 ps less than a leaf-clocked register would. None of them is among
the failing endpoints.

==============================  ===========  ===========
Figure                          r15          r17
==============================  ===========  ===========
tree repair, last row           -1.9 ps      -6.1 ps
hold buffers at the tree        5,162        5,297
global route, worst setup       -2.0 ps      -1.6 ps
global route, hold buffers      633          578
global route, worst hold (FF)   +9.7 ps      +9.7 ps
global-route overflow           0            0
==============================  ===========  ===========

Open after this run: u_grid.u_bank1 leads by 92.7 ps, just over the 90 ps
that the clock_skew check allows, and u_fft.u_buf0_m0 by 31.6 ps. The worst
setup endpoint at global route is again the power-stage gate's enable
(-1.6 ps). r17 was not routed, and its netlist predates the synthesis change
of commit 97d4859.
