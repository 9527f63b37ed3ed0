.. ===========================================================================
.. r18_grt_signoff_correlation.rst    Global-route timing against sign-off
.. ===========================================================================

r18 Global-route timing against sign-off
========================================

r14's global route repaired setup to -12.66 ps, and sign-off found -89.46 ps
on the same layout after extraction. This record measures the gap path by
path on r14 and sets the correction and the margins of r18's global route.

Method
------

The flow's view is r14's global-route database in a session that loads the
slow corner alone, with the flow's SDC, the flow's layer values and the
global-route estimate. It gives -12.66 ps and -15.65 ps of TNS, as the flow's
log does. Sign-off's view is its layout with the SS libraries, its SS
parasitics, the func SDC, propagated clocks and derates. It gives -89.46 ps,
and every endpoint agrees with sign-off's own figures within 0.05 ps. The
worst 100 setup endpoints of each class were timed in both sessions from the
same startpoint to the same endpoint. Hold buffers and repair were all added
at global route, so both databases have the same 119,551 nets, and 495 of
the 503 paths have identical stages.

Gap by path class
-----------------

The gap is sign-off's slack minus global route's, in ps, negative where
sign-off is worse. Cell, wire and clock are the shares of the mean gap.

+------------------------+-------+------------+----------------+----------------+-------+-------+-------+
| Class                  | Paths | GRT mean / | Sign-off mean  | Gap mean /     | Cell  | Wire  | Clock |
|                        |       | worst      | / worst        | worst          |       |       |       |
+========================+=======+============+================+================+=======+=======+=======+
| network write to a     | 100   | 23.1 / 1.0 | -22.0 / -89.5  | -45.1 / -124.2 | -5.0  | -48.8 | +8.8  |
| buffer macro           |       |            |                |                |       |       |       |
+------------------------+-------+------------+----------------+----------------+-------+-------+-------+
| network read from a    | 100   | 353.5 /    | 336.4 / 199.0  | -17.1 / -74.5  | +0.4  | -11.5 | -5.8  |
| buffer macro           |       | 172.4      |                |                |       |       |       |
+------------------------+-------+------------+----------------+----------------+-------+-------+-------+
| other SRAM paths       | 100   | 102.2 /    | 113.6 / 12.7   | +11.4 / +0.2   | +8.3  | -1.0  | +4.0  |
|                        |       | 0.0        |                |                |       |       |       |
+------------------------+-------+------------+----------------+----------------+-------+-------+-------+
| register to register   | 100   | 25.2 / 0.3 | 6.0 / -22.7    | -19.2 / -42.8  | +3.5  | -15.4 | -7.2  |
+------------------------+-------+------------+----------------+----------------+-------+-------+-------+
| clock-gate enables     | 3     | 28.5 /     | 70.5 / 34.0    | +42.0 / +35.5  | +16.5 | +2.1  | +20.1 |
|                        |       | -12.7      |                |                |       |       |       |
+------------------------+-------+------------+----------------+----------------+-------+-------+-------+
| ports                  | 100   | 55.9 / 1.5 | 89.2 / 22.7    | +33.3 / -13.2  | +21.6 | +3.8  | +7.6  |
+------------------------+-------+------------+----------------+----------------+-------+-------+-------+

Library setup, uncertainty and port delays differ by 0.3 ps or less in every
class but the clock gates (2.9 ps). Sign-off's 131 failing endpoints are 108
network writes and 23 register paths.

Cause
-----

The wire gap is not in the total capacitance, the layers or the layer values.
The capacitance driven along the compared paths agrees within 2% (network
writes 178.3 fF estimated, 182.4 fF extracted), the detailed route keeps the
global route's layers and lengths (network-write nets 12,520 um of M3 routed
against 13,500 um of guides), and the layer values of the flow agree with the
extraction (median over single-layer nets: M3 resistance 0.97 and capacitance
1.05 times the flow's, M4 1.08 and 1.00, M5 1.07 and 0.93).

The extraction writes each long straight wire as one resistor and puts most
of its coupling capacitance on the sink's node, where the estimate spreads it
along the wire. On net23769, 104 um of M3 in front of the pair select's
buffers::

    estimate   3,789 ohm, 16.8 fF spread     wire step 34.8 ps
    extracted  3,159.9 ohm, 16.5 of 20.6 fF on the far node     57.3 ps

Elmore delays recomputed from both parasitic files, once as extracted and
once with each node's capacitance shared along its wires, put 89% of the
network writes' wire gap (43 of 49 ps), 94% of the reads' and 87% of the
register paths' on this lumping. Of 823 wire steps above 5 ps, 314 are over
20% slower as extracted than shared and none is 20% faster, so the effect
only ever makes sign-off slower. The flow cannot change sign-off's
extraction, so it corrects its own estimate toward it.

Correction and margins
----------------------

The global-route paths were timed again with the resistance of M2 to M7
scaled by 1.2 and by 1.5, capacitance unchanged.

+-----------------+--------+----------+-------+-------+--------+
| Class           | Factor | Gap mean | p10   | p5    | Worst  |
+=================+========+==========+=======+=======+========+
| network write   | 1.0    | -45.1    | -71.0 | -79.1 | -124.2 |
+-----------------+--------+----------+-------+-------+--------+
| network write   | 1.2    | -4.8     | -28.0 | -51.5 | -74.0  |
+-----------------+--------+----------+-------+-------+--------+
| network read    | 1.2    | -3.3     | -25.7 | -47.1 | -60.0  |
+-----------------+--------+----------+-------+-------+--------+
| register        | 1.0    | -19.2    | -35.2 | -38.7 | -42.8  |
+-----------------+--------+----------+-------+-------+--------+
| register        | 1.2    | +10.6    | -4.5  | -7.7  | -10.9  |
+-----------------+--------+----------+-------+-------+--------+

At 1.5 the estimate turns pessimistic by 56 ps on average. r18's global route
therefore scales the signal layers' resistance by 1.2 at the slow corner only
(flow/grt_margins.tcl) and repairs every failing endpoint (TNS_END_PERCENT 100)
to a setup margin of 30 ps, which covers the tenth percentile of the network
writes and every register path. The 5% of network writes beyond 30 ps are
left to the restructured network of r19 and to the ECO stage.

For hold, the 100 worst fast-corner endpoints of sign-off (32 failing, worst
-7.78 ps on u_fft/u_network/write_group[0][232] SI) had at least +10.0 ps on
the global-route estimate: a gap of -13.6 ps on average and -24.0 ps at worst.
The fast corner keeps the layer values, and the hold margin of global route's
repair is 25 ps.

Placed timing of r12
--------------------

r12's record quoted the flow's repair at +0.44 ps and the project's own
timing at -226.8 ps on u_grid/update_ready to u_power/write_select, as if on
one placed database. The two timers agree: on r12's placed database both give
-226.77 ps, with the same constraints (the flow's SDC sources sign-off's and
differs only in the scan_en handling), ideal clocks, the same parasitics and
derates. The flow's own report after detailed placement says
``wns max -226.77``. The +0.44 ps was taken on the database before
legalization, since the repair ran after resizing, and legalization then moved
two cells of the path out of the channel between u_buf0_m0 and u_buf0_m1 by
about 38 um each. r11's databases show it.

+------------------------------------+------------+----------------------+
| r11 database                       | WNS (ps)   | write_select slack   |
|                                    |            | (ps)                 |
+====================================+============+======================+
| after resizing, before legalizing  | -164.44    | +14.9                |
+------------------------------------+------------+----------------------+
| after legalizing                   | -230.71    | -230.7               |
+------------------------------------+------------+----------------------+

Placement repair now runs after legalization and legalizes its own buffers
(from r19). r14's legalization cost 1.1 ps, so r18 keeps the old order.

Not done
--------

The correction and the margins were not tried on r14's own repair, so their
effect on repair time and on hold is first seen in r18. The hold gap was
measured without the correction and was not split into terms. TT and FF setup
and the stages before global route were not compared. The shared-capacitance
split is an approximation, not a second extraction.
