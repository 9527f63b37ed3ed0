.. ===========================================================================
.. r13_clock_gate_enable.rst    Power-stage gate enable from one register
.. ===========================================================================

r13 Power-stage clock gate enable from one register
===================================================

The frozen RTL of commit 3a888dd, in which the work term of the power stage's
gate enable comes from one free-running register, went through synthesis
(105,204 cells with the macros), placement with setup repair and the clock
tree on 8 threads. At landing time the run was still in the tree's timing
repair, and the figures below are those printed until then.

Setup repair at placement ended at +0.92 ps (207 endpoints repaired). After the
tree every SRAM led its registers, by 5 to 68 ps, and the gate's setup skew
was::

    Clock clk
     535.75 source latency u_power/work_held$_SDFF_PP0_/CLK ^
    -187.16 target latency u_power/u_clock_gate/u_icg/CLK ^
      25.00 clock uncertainty
     -14.46 CRPR
    --------------
     359.13 setup skew

    [INFO RSZ-0094] Found 305 endpoints with setup violations.
           0* | ... | -333.129 | ... | u_power/u_clock_gate/u_icg/ENA
         261* | ... |  -56.945 | ... | u_power/u_clock_gate/u_icg/ENA

The new register did not help. It is clocked at the leaves like every other
register of the block, so the 359 ps between its clock and the gate's clock
pin remain, and the enable path stayed at -57 ps after repair, as in r11
(-52 ps). The skew comes from the depth of the gate's own subtree, which
drives the whole power stage. Cloning the gate, so that each copy drives a
part of the stage, or building a shallower gated tree is the next step.

Not run: global route, detailed route and sign-off on this netlist.
