.. ===========================================================================
.. r02_first_placement.rst    First placement of the full RTL at 833 ps
.. ===========================================================================

r02 First placement
===================

The netlist of r01 (LANES = 4) was placed in the L outline of
293.22 x 267.3 um with the macros in their planned regions. Global placement
was timing and routability driven and took 24 minutes on 6 threads, the whole
placement stage 41 minutes. Timing was read at SS with placement parasitics and
ideal clocks, before any timing repair.

The tool's totals counted 13,688 failing endpoints::

    tns max -1061836.88
    wns max -231.93

Diagnosis
---------

Of the failing endpoints, 12,656 were scan-enable pins of the scan flip-flops,
all from the port ``scan_en``. The flow's timing constraints leave scan_en free
so that the shift paths get hold repair, and at 833 ps its 14,000-pin tree
cannot be built in the half period left after its input delay. These paths do
not exist in functional mode, where signoff holds scan_en at 0.

The other 1,032 endpoints (TNS -41.3 ns) are functional paths. They share a
few causes:

==========================================  ==================  ==========
Start                                       End                 Worst (ps)
==========================================  ==================  ==========
u_fft buffer state (fill ready)             u_ingress admit     -232
merged unit reset register                  u_ingress history   -108
s_axis_tvalid                               u_ingress entry     -108
u_power current group                       u_power walk        -82
u_sig Viterbi state (readout ready)         u_fft readout       -60
u_grid update FIFO (update ready)           u_power walk        -51
u_ingress CORDIC step                       u_ingress CORDIC    -32
m_axis_tready                               u_output slots      -17
==========================================  ==================  ==========

Most are handshakes whose ready is computed from the other unit's state and
then fans out to hundreds of registers. The seven unit reset registers, being
identical, were merged by synthesis into one flop that drives every unit.

Fix
---

The RTL is restructured so that every ready and admit decision comes from a
register, the ports get skid stages, and each unit reset register is kept
separate. The scan enable is timed in the flow with the shift period it has in
shift mode. Results follow in the next placement record.
