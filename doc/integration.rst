..
   ===========================================================================
   integration.rst    Datasheet of the hard macro rupa for chip integration
   ===========================================================================

=====================================
Concretion-RUPA integration datasheet
=====================================

1. Block
========

``rupa`` is the OFDMA resource-unit power analyzer of one receive port. The
analyzer ASIC carries four instances, one per port of the 4x4 receiver. Each
instance takes the capture of its port from the digitizer's resampler on its
west edge and sends its records to the capture controller on its notch edge.
The block is a flat ASAP7 hard macro with one clock, one synchronous reset
and 16 scan chains. It has no other clock domain and no asynchronous input.

Figures that a run measured are collected in section 12, each with the run
that measured it. The hand-off views of section 11 come from run r39,
whose whole sign-off run passed (SIGNOFF PASS), also at the release bars,
and whose views pass their check.

2. Outline
==========

The block is an L whose northeast quarter is notched. The notch is kept free
for the capture controller's record-memory macros, and the block never uses
it. The outline is fixed and never grows. Its corners are listed below in um,
counter-clockwise from the block's origin at the southwest corner.

+--------+----------+----------+
| Corner | x        | y        |
+========+==========+==========+
| 1      | 0        | 0        |
+--------+----------+----------+
| 2      | 316.008  | 0        |
+--------+----------+----------+
| 3      | 316.008  | 143.640  |
+--------+----------+----------+
| 4      | 158.004  | 143.640  |
+--------+----------+----------+
| 5      | 158.004  | 287.280  |
+--------+----------+----------+
| 6      | 0        | 287.280  |
+--------+----------+----------+

The bounding box is 316.008 x 287.28 um (90,783 um2), the notch 158.004 x
143.64 um (22,696 um2), and the L covers 68,087 um2. The core lies 1.08 um
inside every edge of the L. The Liberty views give the L's area.

LEF has no outline other than a rectangle, so the abstract's SIZE is the
bounding box. The L is given by the obstructions instead. Every routing layer
from M1 to M9 is obstructed over the L and nowhere else, with the pin shapes
left open, so the notch is free on every layer. A placer that reads the
abstract treats the bounding box as the block's footprint, and the notch
macros must be placed with that in mind (for example with the block's
placement blockage cut back to the L). The abstract's header lists the six
corners.

3. Pins
=======

The signal pins lie on the edges below. Every pin is a rectangle of 0.024 x
0.3 um whose outer end lies on the outline, on M4 on a vertical edge and on
M5 on a horizontal one. The pins of a group are spread evenly over the span
given, in bus-bit order.

+-------------------------------------+-------+-----------------------+-------+---------------------------+
| Pins                                | Count | Edge                  | Layer | Span (um)                 |
+=====================================+=======+=======================+=======+===========================+
| ``s_axis_tdata``, ``s_axis_tuser``, | 37    | west, x = 0           | M4    | y 35.91 to 107.73         |
| ``s_axis_tlast``, ``s_axis_tvalid``,|       |                       |       |                           |
| ``s_axis_tready``                   |       |                       |       |                           |
+-------------------------------------+-------+-----------------------+-------+---------------------------+
| ``m_axis_tdata``, ``m_axis_tuser``, | 69    | notch edge of the     | M5    | x 244.906 to 314.008      |
| ``m_axis_tlast``, ``m_axis_tvalid``,|       | south arm, y = 143.64 |       |                           |
| ``m_axis_tready``                   |       |                       |       |                           |
+-------------------------------------+-------+-----------------------+-------+---------------------------+
| ``scan_in[0:7]``, ``scan_out[0:7]`` | 17    | south, y = 0          | M5    | x 39.002 to 78.002        |
| in pairs, then ``rst_n``            |       |                       |       |                           |
+-------------------------------------+-------+-----------------------+-------+---------------------------+
| ``clk``                             | 1     | south, y = 0          | M5    | x 79.002                  |
+-------------------------------------+-------+-----------------------+-------+---------------------------+
| ``scan_en``, then ``scan_in[8:15]`` | 17    | south, y = 0          | M5    | x 80.002 to 119.002       |
| and ``scan_out[8:15]`` in pairs     |       |                       |       |                           |
+-------------------------------------+-------+-----------------------+-------+---------------------------+

The function of every port is given in the Concretion-RUPA interface
document, section 1. The exact pin boxes are those of the abstract LEF.

4. Supply and power grid
========================

The block has one supply pair, VDD and VSS, at 0.70 V typical. Its pins are
the vertical M9 straps of the block's own mesh, 1.6 um wide, in pairs on a
pitch of 21.6 um. The first VSS strap lies at x = 5.28 um and the first VDD
strap at x = 8.48 um. The 15 pairs run from y = 1.07 um up to y = 286.21 um
over the west arm and up to y = 142.64 um over the south arm. Below them the
block's grid has an M8 mesh (horizontal, same pitch), straps on M7, M6 and
M5, and rails on M2 and M1.

The chip must join every M9 strap of every instance, with its own straps laid
on the block's pins. The chip may lay nothing else on M9 over the L, and
nothing on M8 over the L, because the abstract obstructs both there.

The static IR drop allowed to a cell of the block is 3% of the supply on each
rail. The block's sign-off uses that 3% inside the block alone, from its M9
pins, held ideal along their whole length, to every cell and macro pin. The
drop of the chip's grid down to the M9 pins, including the drop along the
straps, adds to it. If the chip holds every cell of the block to the same 3%
overall, the chip's share is what the block's measured drop leaves, as
listed in section 12. A chip that keeps to that share must verify it against
the figure of the run it integrates, because the block's own allowance is the
whole 3%.

The block's power on the sustained replay workload at TT is given in section
12. Its SRAM part rests on estimates (3.0 mW for each 256x256 macro, 2.0 for
the 256x128, 1.2 for each 256x64 and 0.8 for the 256x32), because the kit's
macro models carry no power data.

5. Routing layers
=================

Inside the block, signals are routed on M1 to M7 and M8 and M9 carry only
power. The chip routes nothing over the L on M1 to M8. It may route freely
over the notch on every layer, and it reaches the signal pins from outside
the L on M4 (west edge) and M5 (south and notch edges).

6. Clock
========

``clk`` is the only clock, 1.2 GHz (833.3 ps) from the digitizer's
synthesizer. It enters at one pin in the middle of the hub's south edge, where
the block's tree is rooted. The block's timing assumes an ideal edge at that
pin, with no source latency, and it keeps the clock uncertainty of 25 ps for
setup and 8 ps for hold as its only margin for jitter and for skew between
the chip's registers and its own.

The insertion delay is the mean clock arrival at the block's registers,
counted from the clk pin. Section 12 gives it at SS, TT and FF. It is counted
without a driver on the pin. Sign-off models the chip's driver as a
BUFx2_ASAP7_75t_R, which adds the delay listed in section 12. The port
budgets of section 7 count from the mean register arrival. The chip must
therefore deliver the edge to each instance's clk pin one insertion delay
ahead of the registers that exchange data with it (the resampler and the
capture controller), at every corner.

The registers at the ports lie within the port skew of section 12 of the
mean. Inside the block each SRAM macro is clocked ahead of the registers
that talk to it, by a lead chosen from its own read and write slacks (section
12 gives the routed leads). This is part of the block's own timing and needs
nothing from the chip.

7. Timing at the ports
======================

7.1 Budgets
-----------

The chip-level paths to and from the block must meet the budgets below in the
func mode. The outside figure is the part of the cycle that the chip may use,
counted from the mean register arrival, and the block keeps the rest less the
25 ps setup uncertainty. Minimum delays are 0, so the chip must hold its
outputs to the block until the mean register arrival. The block's sign-off
assumed a BUFx2_ASAP7_75t_R driving each input and a load of 5 fF on each
output.

+--------------------------------------+-----------------------------+--------------+-------------+
| Ports                                | Chip side                   | Outside (ps) | Inside (ps) |
+======================================+=============================+==============+=============+
| ``s_axis_tdata``, ``tuser``,         | resampler to block          | 330          | 478         |
| ``tlast``, ``tvalid``                |                             |              |             |
+--------------------------------------+-----------------------------+--------------+-------------+
| ``s_axis_tready``                    | block to resampler          | 330          | 478         |
+--------------------------------------+-----------------------------+--------------+-------------+
| ``m_axis_tdata``, ``tuser``,         | block to capture controller | 300          | 508         |
| ``tlast``, ``tvalid``                |                             |              |             |
+--------------------------------------+-----------------------------+--------------+-------------+
| ``m_axis_tready``                    | capture controller to block | 300          | 508         |
+--------------------------------------+-----------------------------+--------------+-------------+
| ``rst_n``, ``scan_in``,              | chip control                | 417          | 392         |
| ``scan_out``                         |                             |              |             |
+--------------------------------------+-----------------------------+--------------+-------------+

In the shift mode every port has 2.0 ns outside the block. That is the only
budget of ``scan_en``, which the func mode holds at 0. The chip must bring it
to the block's pin within that time, counted from the mean register arrival.
Inside the block its tree takes 103.6 to 1,228.8 ps at SS and 49.4 to 683.9 ps
at FF to the 16,464 SE pins (section 12).

7.2 Liberty arcs
----------------

The Liberty views count every arc from the clk pin, so each arc includes the
insertion delay. Their figures are nominal at the corner. They carry neither
the 5% OCV derate nor the clock uncertainty, which the chip's timing applies
as it does to any cell. Each output has one clock-to-output table, the late
one, so a hold check at the chip on a path that starts at the block sees the
late figure. Section 12 gives the early figure beside it. The output tables
treat the routed wire between the last driver and the pin only roughly, and
section 12 gives their largest difference from the routed timing.

7.3 Worked example
------------------

The example takes ``m_axis_tvalid`` at SS with the r39 figures of section
12. Let the chip's tree bring the edge to the block's clk pin at time 0 and to
the capture controller's registers one insertion delay later, as section 6
requires. Then the following holds.

1. The block's registers are clocked at the mean arrival, 392.0 ps.
2. The Liberty arc at the 5 fF load gives the output at 741.6 ps, which is
   741.6 - 392.0 = 349.6 ps after the mean arrival. That is inside the
   block's budget of 508 ps.
3. The capture controller's next edge comes at 392.0 + 833.3 = 1,225.3 ps.
   Less the 25 ps uncertainty, the chip has 1,225.3 - 25 - 741.6 = 458.7 ps
   for its wire and its register's setup, against the 300 ps that the budget
   guarantees.

An input follows the same rule. At SS the setup arc of ``s_axis_tvalid``
(rising) is -149.5 ps, so data may reach the pin up to 149.5 ps after the
clk pin's capturing edge, at 833.3 + 149.5 = 982.8 ps. The resampler
launches at the mean arrival, 392.0 ps, so the budget of 330 ps brings the
data at 722.0 ps, and 982.8 - 722.0 - 25 = 235.8 ps remain. Its hold arc
(rising) of 230.0 ps asks that the data stay until 230.0 ps after the pin's
edge. The resampler's next data can leave no earlier than 392.0 ps with the
minimum delay of 0, so 392.0 - 230.0 - 8 = 154.0 ps remain at SS. At FF,
the corner that decides hold, the same sum gives 245.8 - 158.2 - 8 =
79.6 ps.

8. Reset
========

``rst_n`` is synchronous and active low, and the block has no synchronizer on
it. The chip must drive it from a register clocked by ``clk``, within the
budget of section 7. A reset of one cycle, sampled low at one edge, is
enough. Each instance may be reset alone, since the reset of one block
touches no other block. The port behaviour is listed below, for a reset
sampled low at edge k and high at edge j.

+----------------------------------+-------------------------------------------------------------+
| Time                             | Ports                                                       |
+==================================+=============================================================+
| edge k                           | a transfer at this edge may complete, and its beat or word  |
|                                  | is lost                                                     |
+----------------------------------+-------------------------------------------------------------+
| from edge k+1 until the units    | ``s_axis_tready`` and ``m_axis_tvalid`` are low, and        |
| leave reset at edge j+1          | ``s_axis_tvalid`` and ``m_axis_tready`` are ignored         |
+----------------------------------+-------------------------------------------------------------+
| from edge j+1                    | the block clears its history and grid in 256 cycles, and    |
|                                  | ``s_axis_tready`` stays low                                 |
+----------------------------------+-------------------------------------------------------------+
| edge j+259                       | ``s_axis_tready`` rises (the interface allows edges j+255   |
|                                  | to j+264), so the first beat can be taken at edge j+260     |
+----------------------------------+-------------------------------------------------------------+

A record that was being sent is cut without TLAST, so the capture controller
must find the next record by ``m_axis_tuser[0]`` and not by a count of words.
The source must open every configuration packet with the first-word mark
(``s_axis_tuser[1]``), because after reset the block drops configuration
words until it sees one. The Concretion-RUPA interface document, section 6.5,
gives every case.

9. Scan
=======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, balanced
to within one flip-flop. Their lengths are given in section 12. ``scan_en``
selects shift and also opens every clock gate through its test enable. The
SRAM macros are not in the chains. The test items are listed below.

====================  ========================================
Item                  Value
====================  ========================================
chains                16
shift clock           ``clk`` at up to 200 MHz
``scan_en``           1 in shift, held at 0 in function
port budget in shift  2.0 ns outside the block, each way, ``scan_en`` too
capture               at speed in the func mode timing
====================  ========================================

Only the modes func and shift are signed off. The Liberty views leave
``scan_en`` free, so it and the scan ports have arcs. The hand-off func
constraints hold it at 0 by case analysis, and the shift constraints leave it
free, so the chip times its scan-enable tree in the shift mode.

10. Configuration source
========================

The configuration packets come in the same stream as the samples. With a live
source, a table packet sent while a burst is in process is refused, and
this includes the time after the burst's last sample in which its last data
symbol is still processed. The configuration source must therefore leave about
13,500 cycles (11.3 us) after the last sample of a burst before it sends a table
packet, and send none between the next burst's L-STF and its end. The rule
and its figure are given in the Concretion-RUPA interface document,
section 7. A replay source needs no such gap, because the block holds it with
``s_axis_tready``.

11. Hand-off views
==================

``make views`` writes the views below into build/views from the final
database and from sign-off's extraction, and then checks them. Each Liberty
view is written in a session that loads its corner alone, from the func mode
constraints without a driver on the ports, because with the driver every arc
from clk would count that cell's delay. The Liberty header comment and its
comment attribute state that SRAM timing rests on a typical-only macro
model, so arcs through the SRAM macros are estimates.

+------------------+-------------------------------------------------------------+--------------------+
| File             | Content                                                     | Corner             |
+==================+=============================================================+====================+
| rupa.gds         | layout, the file that sign-off judged                       |                    |
+------------------+-------------------------------------------------------------+--------------------+
| rupa.lef         | abstract: bounding box, pins, M9 supply pins, obstructions  |                    |
|                  | on M1 to M9 over the L                                      |                    |
+------------------+-------------------------------------------------------------+--------------------+
| rupa_ss.lib      | timing model, setup and clock-to-output                     | SS, 0.63 V, 100 C  |
+------------------+-------------------------------------------------------------+--------------------+
| rupa_tt.lib      | timing model                                                | TT, 0.70 V, 25 C   |
+------------------+-------------------------------------------------------------+--------------------+
| rupa_ff.lib      | timing model, hold                                          | FF, 0.77 V, 0 C    |
+------------------+-------------------------------------------------------------+--------------------+
| rupa.v           | netlist of the final database with the scan chains, no      |                    |
|                  | supply nets, fillers or taps, SRAM macros as black boxes    |                    |
+------------------+-------------------------------------------------------------+--------------------+
| rupa_ports.v     | the block's port list as a black-box module                 |                    |
+------------------+-------------------------------------------------------------+--------------------+
| rupa_ss.spef     | parasitics of sign-off's extraction, max RC                 | SS                 |
+------------------+-------------------------------------------------------------+--------------------+
| rupa_ff.spef     | parasitics of sign-off's extraction, min RC                 | FF                 |
+------------------+-------------------------------------------------------------+--------------------+
| rupa_func.sdc    | func mode constraints as signed off, with the budget        | reference register |
|                  | reference named                                             | chosen at SS       |
+------------------+-------------------------------------------------------------+--------------------+
| rupa_shift.sdc   | shift mode constraints as signed off, with the budget       | reference register |
|                  | reference named                                             | chosen at SS       |
+------------------+-------------------------------------------------------------+--------------------+

The kit's extraction rules have one corner, so the SS and FF parasitics are
the same extraction. The hand-off constraints count the port budgets from one
register, the one nearest the mean clock arrival at SS. Sign-off picks the
register nearest the mean at each corner, so at FF it counted from another
one.

The views are checked by scripts/check_views.py, which ``make views`` runs and
which fails on any miss. It holds the abstract's pins to the database (every
port, its layer, box, direction and edge) and its obstructions to the L. It
holds each Liberty view's ports, pin capacitances, clock pin, supply pins and
area to the database, and each arc to a timing report of the same corner
made in the same session without derates. It holds the netlist's ports,
instances, masters and pin connections to the database, and it times the
netlist with each hand-off constraint file in OpenSTA, which must leave no
port or endpoint unconstrained. It holds the SPEF files to sign-off's own,
and the GDS to the file that sign-off judged, with nothing drawn in the
notch. The SS and FF SPEF files cannot be checked for a difference between
max and min RC, because there is none.

12. Measured figures
====================

The figures below were measured on run r39. The timing figures come from
``make views`` on r39's final database with sign-off's extraction, the others
from r39's whole sign-off run (``make record``) and the project's own checks
(runs/r39_full_run.rst). Their table follows.

+-------------------------------------------+------------+----------------------------------------+-----+
| Figure                                    | Corner     | Value                                  | Run |
+===========================================+============+========================================+=====+
| sign-off verdict                          |            | SIGNOFF PASS, 28 groups pass (record   | r39 |
|                                           |            | not judged in a --record run)          |     |
+-------------------------------------------+------------+----------------------------------------+-----+
| worst setup slack, func                   | SS         | +24.1 ps                               | r39 |
+-------------------------------------------+------------+----------------------------------------+-----+
| worst hold slack, func and shift          | FF         | +8.0 ps (SS +30.4 ps, TT +17.1 ps)     | r39 |
+-------------------------------------------+------------+----------------------------------------+-----+
| insertion delay, clk pin to registers     | SS         | 392.0 ps                               | r39 |
| (mean)                                    |            |                                        |     |
+-------------------------------------------+------------+----------------------------------------+-----+
| insertion delay                           | TT         | 298.8 ps                               | r39 |
+-------------------------------------------+------------+----------------------------------------+-----+
| insertion delay                           | FF         | 245.8 ps                               | r39 |
+-------------------------------------------+------------+----------------------------------------+-----+
| added by the modelled BUFx2 driver on clk | SS, FF     | 22.1 ps, 9.0 ps                        | r39 |
+-------------------------------------------+------------+----------------------------------------+-----+
| port registers about the mean             | SS         | s_axis -9.7 ps, m_axis +4.1 ps         | r39 |
|                                           |            | (sign-off's port_skew passes)          |     |
+-------------------------------------------+------------+----------------------------------------+-----+
| SRAM leads over their registers           | SS         | 38.8 to 96.3 ps (planned 30 to 120)    | r39 |
+-------------------------------------------+------------+----------------------------------------+-----+
| ``m_axis_tvalid`` clock-to-output, rise,  | SS, FF     | 741.6 ps, 422.1 ps                     | r39 |
| Liberty at 5 fF                           |            |                                        |     |
+-------------------------------------------+------------+----------------------------------------+-----+
| ``m_axis_tvalid`` early clock-to-output,  | SS, FF     | 641.1 ps, 365.7 ps                     | r39 |
| rise, 5 fF, routed timing                 |            |                                        |     |
+-------------------------------------------+------------+----------------------------------------+-----+
| ``s_axis_tready`` clock-to-output, rise,  | SS, FF     | 720.7 ps, 445.2 ps                     | r39 |
| Liberty at 5 fF                           |            |                                        |     |
+-------------------------------------------+------------+----------------------------------------+-----+
| ``s_axis_tvalid`` setup, rise             | SS         | -149.5 ps                              | r39 |
+-------------------------------------------+------------+----------------------------------------+-----+
| ``s_axis_tvalid`` hold, rise              | SS, FF     | 230.0 ps, 158.2 ps                     | r39 |
+-------------------------------------------+------------+----------------------------------------+-----+
| ``s_axis_tdata[0]`` hold, rise            | SS, FF     | 219.2 ps, 142.2 ps                     | r39 |
+-------------------------------------------+------------+----------------------------------------+-----+
| largest difference of a Liberty output    | SS         | 15.5 ps above it on ``scan_out[8]``,   | r39 |
| table from the routed timing at 5 fF      |            | within the scan outputs' 30 ps; 11.2   |     |
|                                           |            | ps on ``s_axis_tready``, within the    |     |
|                                           |            | check's 15 ps                          |     |
+-------------------------------------------+------------+----------------------------------------+-----+
| ``scan_en`` to the 16,464 SE pins, no     | SS, TT, FF | 103.6 to 1,228.8 ps, 69.1 to 875.7 ps, | r39 |
| derate                                    |            | 49.4 to 683.9 ps                       |     |
+-------------------------------------------+------------+----------------------------------------+-----+
| ``scan_en`` slack in the shift mode       | SS, FF     | setup +1,468 ps, hold +10.1 ps         | r39 |
+-------------------------------------------+------------+----------------------------------------+-----+
| power on the workload                     | TT         | 92.2 mW (clock network 20.6, macros    | r39 |
|                                           |            | 37.8 from the SRAM estimates, leakage  |     |
|                                           |            | 1.4)                                   |     |
+-------------------------------------------+------------+----------------------------------------+-----+
| static IR drop inside the block           | TT         | VDD 1.28% (8.9 mV), VSS 1.14% (8.0 mV) | r39 |
+-------------------------------------------+------------+----------------------------------------+-----+
| left to the chip of an overall 3%         | TT         | VDD 1.72% (12.1 mV), VSS 1.86% (13.0   | r39 |
|                                           |            | mV)                                    |     |
+-------------------------------------------+------------+----------------------------------------+-----+
| flip-flops per scan chain                 |            | 1,028 to 1,029                         | r39 |
+-------------------------------------------+------------+----------------------------------------+-----+
