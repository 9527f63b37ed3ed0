..
   ===========================================================================
   integration.rst    Hand-off views and chip integration requirements
   ===========================================================================

=====================================
Concretion-RUPA integration notes
=====================================

1. Block
========

``rupa`` is the OFDMA resource-unit power analyzer of one receive port. The
analyzer ASIC carries four instances, one per port of the 4x4 receiver. Each
instance takes the capture of its port from the digitizer's resampler on the
west edge and sends its records to the capture controller on the notch edge.
The block is a flat ASAP7 hard macro with one clock, one synchronous reset
and 16 scan chains, and it has no other domain.

The outline is an L whose northeast quarter is notched for the capture
controller's record-memory macros. It is fixed and never grows: a bounding
box of 316.008 x 287.28 um with a notch of 158.004 x 143.64 um, so the L
covers 68,087 um2. The abstract LEF gives the same polygon.

2. Hand-off views
=================

The views below are built from the final routed database of the block. The
SRAM macros inside the block have typical timing views only, so the block's
internal timing rests on them with a 10% derate.

+--------------+------------------------------------------------------------------------+
| View         | Content                                                                |
+==============+========================================================================+
| GDS          | layout of the block, drawn as the L polygon                            |
+--------------+------------------------------------------------------------------------+
| abstract LEF | L outline, signal pins, M9 supply pins, and obstructions on every      |
|              | layer up to M8 over the L, so no chip signal crosses the block         |
+--------------+------------------------------------------------------------------------+
| netlist      | Verilog netlist with the scan chains stitched, supply nets not         |
|              | included                                                               |
+--------------+------------------------------------------------------------------------+
| Liberty SS   | 0.63 V, 100 C, the setup corner                                        |
+--------------+------------------------------------------------------------------------+
| Liberty FF   | 0.77 V, 0 C, the fast hold corner                                      |
+--------------+------------------------------------------------------------------------+
| SPEF         | parasitics of the routed block, from the kit's single extraction rule  |
|              | set                                                                    |
+--------------+------------------------------------------------------------------------+
| SDC          | the block's constraints in the modes func and shift, as signed off     |
+--------------+------------------------------------------------------------------------+

Each Liberty view is written in a session that loads its own corner alone,
from the block's constraints without a driving cell on the clock port, so its
arcs do not count that cell's delay.

3. Supply
=========

The block has one supply pair, VDD and VSS, at 0.70 V typical. Its pins are
the vertical M9 straps of the block's mesh, which cover the whole L. The
block's own grid runs from M9 down through M8, M7, M6 and M5 to the rails on
M1 and M2, and M8 and M9 carry no signal.

The static IR drop allowed is 3% of the supply on each rail, from the chip's
supply to any cell. The drops of the chip grid and of the block grid add, so
the 3% is split between the two levels as below.

+----------------------------------------------+-------+-----------+
| Part                                         | Share | At 0.70 V |
+==============================================+=======+===========+
| block, from its M9 pins to every cell and    | 2%    | 14 mV     |
| macro pin                                    |       |           |
+----------------------------------------------+-------+-----------+
| chip, from its supply to the block's M9 pins | 1%    | 7 mV      |
+----------------------------------------------+-------+-----------+
| total                                        | 3%    | 21 mV     |
+----------------------------------------------+-------+-----------+

The block's analysis holds every M9 pin at the supply along its whole length,
so the drop along the M9 straps themselves belongs to the chip's share. The
chip must join every M9 strap of the block, with feed points close enough that
the drop along any strap stays inside the chip's share. The block's sign-off
checks the specification's limit of 3% on its own grid, and the 2% share is
the block's design target within it. The block's power is
taken from the routed run with the activity of the sustained replay workload.
The SRAM part of it is an estimate of 19.6 mW (3.0 mW for each of the four
256x256 macros, 2.0 for the 256x128, 1.2 for each of the four 256x64 and 0.8
for the 256x32).

===========================  ===============================
Figure                       Value
===========================  ===============================
block power, func, workload  to be given from the routed run
block IR drop, VDD and VSS   to be given from the routed run
===========================  ===============================

4. Pins
=======

The signal pins lie on the edges below. Their exact positions and layers are
those of the abstract LEF.

+------------------------+------------------------------+-------+-----------------------------+
| Edge                   | Pins                         | Count | Connects to                 |
+========================+==============================+=======+=============================+
| west edge of the hub   | ``s_axis_*``                 | 37    | the port's resampler        |
+------------------------+------------------------------+-------+-----------------------------+
| notch edge of the      | ``m_axis_*``                 | 69    | the capture controller      |
| south arm (y = 128 at  |                              |       |                             |
| the first outline)     |                              |       |                             |
+------------------------+------------------------------+-------+-----------------------------+
| middle of the hub's    | ``clk``                      | 1     | the chip clock tree         |
| south edge             |                              |       |                             |
+------------------------+------------------------------+-------+-----------------------------+
| hub's south edge       | ``rst_n``, ``scan_en``,      | 34    | chip reset and test control |
|                        | ``scan_in``, ``scan_out``    |       |                             |
+------------------------+------------------------------+-------+-----------------------------+

5. Clock
========

``clk`` is the only clock, 1.2 GHz from the digitizer's synthesizer, and it
enters at one pin in the middle of the hub's south edge. The block's port
budgets count from the mean clock arrival at its registers. The chip must
therefore balance its tree to each block's clk pin with the block's insertion
delay, so that the block's registers are clocked together with those of the
resampler and the capture controller. The figures below are to be given from
the routed run.

+------------------------------------------+--------+---------------------------------+
| Figure                                   | Corner | Value                           |
+==========================================+========+=================================+
| insertion delay, clk pin to registers    | SS     | to be given from the routed run |
| (mean)                                   |        |                                 |
+------------------------------------------+--------+---------------------------------+
| insertion delay, clk pin to registers    | FF     | to be given from the routed run |
| (mean)                                   |        |                                 |
+------------------------------------------+--------+---------------------------------+
| skew at the port registers               | SS     | to be given from the routed run |
+------------------------------------------+--------+---------------------------------+
| skew at the port registers               | FF     | to be given from the routed run |
+------------------------------------------+--------+---------------------------------+

Inside the block the symbol-buffer and grid macros are clocked about 60 ps
ahead of the registers that talk to them. This is part of the block's own
timing and needs nothing from the chip.

6. Reset
========

``rst_n`` is synchronous and active low, and the block has no synchronizer on
it. The chip must drive it from a register clocked by ``clk`` within the
budget of section 8. A reset of one cycle is enough. Each of the four
instances may be reset alone, because the reset of one block touches no other
block.

From the first edge after ``rst_n`` is sampled low, neither stream transfers.
A record that was being sent is cut without TLAST, so the capture controller
must find the next record by ``m_axis_tuser[0]`` and not by a count of words.
After the release ``s_axis_tready`` stays low for about 259 cycles while the
block clears its history and grid. The source must then open every
configuration packet with the first-word mark (``s_axis_tuser[1]``), because
the block drops configuration words until it sees one.

7. Scan
=======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, with
lengths balanced to within one flip-flop. ``scan_en`` selects shift and also
opens every clock gate. The chip's test controller connects to the chains
as listed below.

====================  ==================================
Item                  Value
====================  ==================================
chains                16
flip-flops per chain  to be given from the netlist
shift clock           ``clk`` at up to 200 MHz
scan_en in function   held at 0
port budget in shift  2.0 ns outside the block, each way
SRAM macros           not in the chains
====================  ==================================

Capture at speed uses the func mode timing with ``scan_en`` at 0. Only the
modes func and shift are signed off.

8. Port budgets
===============

The chip-level paths to and from the block must meet the budgets below in the
func mode, counted from the mean clock arrival at the block's registers. The
outside figure is the part of the 833.3 ps cycle that the chip may use, and
the block keeps the rest less 25 ps of setup uncertainty. Minimum delays are
0, so the chip must hold its outputs to the block until the clock edge at the
block's registers. The block's timing assumes a BUFx2_ASAP7_75t_R driving each
input and a load of 5 fF on each output.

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
| ``rst_n``, ``scan_en``, ``scan_in``, | chip control                | 417          | 392         |
| ``scan_out``                         |                             |              |             |
+--------------------------------------+-----------------------------+--------------+-------------+

9. Configuration source
=======================

The configuration packets come in the same stream as the samples. With a live
source, a table packet sent while a burst is in process is refused, and
this includes the time after the burst's last sample in which its last data
symbol is still processed. The configuration source must therefore leave about
13,500 cycles (11.3 us) after the last sample of a burst before it sends a table
packet, and send none between the next burst's L-STF and its end. The rule
and its figure are given in the Concretion-RUPA interface document,
section 7. A replay source needs no such gap, because the block holds it with
``s_axis_tready``.
