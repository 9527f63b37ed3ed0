.. ===========================================================================
.. r01_trial_synthesis.rst    First synthesis at full size, LANES decision
.. ===========================================================================

r01 Trial synthesis
===================

The first synthesis of the complete RTL ran in the flow's own Yosys step
(``make flow-synth``, hierarchical, ``SYNTH_ARGS = -noabc``, LVT first, worst-case
corner) with LANES = 4. It mapped 109,269 cells including the ten macros, with
14,658 flip-flops and 29,772 um2 of area of which 15,736 um2 are macros.

The count per unit, read from the flow's ``synth_stat.txt``, is given below
against the plan.

============  ========  ==========  =========
Unit          Cells     Area (um2)  Planned
============  ========  ==========  =========
u_fft         43,403    16,526      37,000
u_ingress     22,425     4,227       7,000
u_power       21,292     3,277       6,000
u_sig         13,733     1,930       6,000
u_grid         4,146     3,264       2,500
u_output       3,395       444       1,000
u_config         844       100       1,500
============  ========  ==========  =========

The areas include each unit's macros. The butterfly and its twiddle table were
synthesized on their own first (``unit_cells.sh``, ABC mapping at 833 ps), at
both values of LANES:

============================  ==========  ==========
Module                        LANES = 4   LANES = 2
============================  ==========  ==========
Butterfly and twiddle table   18,392      12,415
u_fft whole                   35,543      29,174
============================  ==========  ==========

With the other units at their own ABC counts (ingress 18,327, power 11,606,
SIG 8,423, grid 3,090, output 2,781, configuration 588) the block comes to
about 80,000 cells at LANES = 4 and 74,000 at LANES = 2. The flow's mapping
without ABC gives about a third more cells than ABC's, which is why the two
tables differ. Either way LANES = 2 lies nearer the planned 50,000 cells, so
LANES is set to 2 (commit "Set LANES to 2 from the first synthesis").

Decision and consequences
-------------------------

* LANES = 2. The bench's workload then measures 12,384 cycles per 4096-point
  symbol, 84 cycles over the butterfly work of 24,600/2, against the
  specification's bound of 1,050.
* The planned cell counts of the ingress, power stage and SIG decoder were low
  by a factor of two to three. Their arithmetic alone (the correlator and
  derotation multipliers, the four squarers, the 64-state ACS array and its
  survivor store) exceeds the plan. The specification's limit is 100,000 cells
  with synthesis allowed 1.5 times that, so the counts stand and the outline is
  sized from the measured area rather than the plan.

Not checked in this run: timing (synthesis only) and the Yosys reading of the
RTL against the bench (see r03).
