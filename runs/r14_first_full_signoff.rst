.. ===========================================================================
.. r14_first_full_signoff.rst    Frozen RTL routed, one whole sign-off run
.. ===========================================================================

r14 Frozen RTL routed, one whole sign-off run
=============================================

r14 takes the frozen RTL (commit 3a888dd) from r13's clock tree through global
route, detailed route, the final views and GDS on 8 threads. The stages up to
detailed route ran with the flow of commit 3a888dd. The final views were
written by the final script of commit 12c549e, and the sign-off run was made
from commit 413283d with
``signoff run signoff/rupa.toml --record -j 7`` (64 minutes). Its figures are
in runs/signoff.csv.

Implementation
--------------

Global route repaired setup to -12.7 ps on the power stage's gate enable,
with 758 hold buffers and no overflow (M2 27.8%, M3 33.4%). Detailed route
took 2.25 hours and 37.9 GB. It ended with one marker, which stayed through
its last 40 iterations::

    [INFO DRT-0199]   Number of violations = 1.
    violation type: Metal Spacing
        srcs: obstruction: ... net:u_fft/net24543
        bbox = (157.9910, 169.5060) - (158.0040, 169.5240) on Layer M2

The marker lies on the notch's west edge (x = 158.004 um), against one of the
obstructions that the L outline creates.

The first sign-off run stopped in every netlist check. Each SRAM clock buffer
and its output net were both named rupa_sram_clock_N, which Verilog does not
allow::

    ERROR: Cannot add cell `\rupa_sram_clock_0' because a signal with the
    same name was already created

The clock script now names the nets apart, and the final script renames any
net that has an instance's name (10 in r14). The views were written again and
the run restarted.

Sign-off
--------

The verdict line::

    SIGNOFF FAIL rupa (not signed off): 23 passed; failed: routing;
    open: rtl, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every check ran. The results, with the figures of r08 (netlist of commit
f54732b, checks run in groups) beside them, are listed below.

===========  ==========================================  ======================================
Check        r14                                         r08
===========  ==========================================  ======================================
gatesim      24 of 24 pass                               synthesized netlist failed 12 of 12
slack        setup SS -89.5 ps (131 endpoints)           setup SS -69.5 ps (212 endpoints)
slack        hold FF -7.8 ps (32), SS -7.8 (1), TT -2.4  hold FF -9.2 ps (27), TT -2.9 (4)
clocks       port skew 82.5 ps (reset_ingress)           96.2 ps (8 registers)
electrical   34 slew pins at SS, worst 402 ps            14 pins, worst 401 ps
routing      1 router marker (M2 spacing)                pass
rtl          661 of 15,272 registers                     547 of 15,502 registers
drc          pass, 258 rules, 186 of 928 windows         pass
lvs          pass, 0 opens and 0 shorts of 119,617 nets  pass
power        90.4 mW at TT on the workload               90.3 mW
ir           VDD 1.03%, VSS 1.01% (7.2 mV)               VDD 1.05%, VSS 1.11%
mutants      93.3% and 85%                               93.3% and 85%
===========  ==========================================  ======================================

size, design, bench, coverage, equiv, structure, crossings, placement,
macros, grid, corners, parasitics, sdc, constrained, exceptions, lock and
goals pass too.

Causes
------

The gate-level failure of r08 came from the bench, which judged the port
registers' power-up state at the first edge, before any edge had sampled
rst_n. Commit 9ad21b2 counts that edge as reset, and both netlists now pass
from three random starts and from all ones.

The worst setup paths are the network writes into the buffer macros, as in
r08, and the worst slews are the repair buffers in front of their write pins.
TT and FF setup pass (+29.4 ps, +91.2 ps). Hold misses at FF are scan shift
paths inside the network's write groups.

The rtl check pairs registers by name. Synthesis had widened register arrays
and moved word selects into read ports, so about 600 registers of the RTL had
no partner. Commit 97d4859 maps the arrays before synthesis (a trial view
passes), but r14's netlist predates it.

reset_ingress is a port register in the check's sense and is clocked 83 ps
after the mean arrival. The project's clock_skew check finds the same
picture: the s_axis port registers reach +66.4 ps, and the grid banks lead
their registers by only 17 to 29 ps on r14's tree.

Not done in r14: the ECO stage (runs/r16_eco_trial.rst) and the clock tree
changes of r15 and r17, which came after r14's tree. drc ran its deck on 186
of the die's 928 windows, as the check draws them.
