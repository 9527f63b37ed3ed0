.. ===========================================================================
.. r26_constant_logic.rst    Constant logic kept by hierarchical synthesis
.. ===========================================================================

r26 Constant logic kept by hierarchical synthesis
=================================================

r22's sign-off found 92 slew pins at SS, and r25's threshold-voltage ECO
left 49 of them. Their nets never switch: the twiddle table's 86-load net is
an INVx3 whose input is a tie cell, and the squarer's compressor net is a
MAJx2 whose inputs are tie cells through two levels of gates. The timer's
constant values are 0 and 1 along both, and no timed path runs through them
(``report_checks -through`` finds none), so the resizer's slew repair at
global route leaves them alone.

r26 counts such logic and tries two synthesis settings on it. Each count is
of cells, not tie cells, whose every output the timer holds at a constant
(``sta::pin_sim_logic_value``), read in OpenROAD from the database named.
The synthesis trials ran ORFS's ``synth`` target with the flow's settings
and one change each, in folders of their own beside r24 (RTL and flow of
commit c690bcd), and were not placed.

Why the logic stays
-------------------

The flow keeps every module of the hierarchy in synthesis
(SYNTH_HIERARCHICAL = 1, SYNTH_MINIMUM_KEEP_SIZE = 0), and the flattened
netlist is only put together afterwards. A constant at a module's port, such
as the unused high partial products that u_power's squarers hand to each
instance of their compressor, is then a tie cell outside the module, and
the logic inside the module is mapped as if the port could switch.

Figures
-------

=====================================================  ===========  ===============  ==============
Database                                               Cells        Constant-output  Their area
                                                                    cells            (um2)
=====================================================  ===========  ===============  ==============
r22 global route (flow as r22)                         n/a          6,338            902.5
r24 synthesis (c690bcd)                                109,229      6,502            915.8
  same with SYNTH_OPT_HIER = 1 (Yosys ``-hieropt``)    100,802      333              26.0
  same with SYNTH_MINIMUM_KEEP_SIZE = 500              108,480      not counted      not counted
=====================================================  ===========  ===============  ==============

In r22's global-route database, 6,165 of the 6,338 lie in u_power, 90 in
u_fft, 82 in u_output. In r24's synthesis, 6,187 lie in u_power. The
placement splits each tie net to one load (6,393 TIELO cells on r22), so
the constant logic costs about 12,700 of r22's 125,193 cells.

With Yosys's hierarchical optimisation, which carries constants across the
ports of kept modules, the mapped netlist has 8,427 fewer cells, and 333
constant-output cells remain (u_power 136, u_ingress 102, u_config 62).

What follows
------------

SYNTH_OPT_HIER = 1 removes the cause of the slew misses on r22 and r24 and
brings the mapped size to 100,802 cells against the planned 100,000. It
changes synthesis, so it needs a full run, and it is not in r24. Whether it
moves timing, the scan chains or the equivalence and rtl checks is not
known until that run.
