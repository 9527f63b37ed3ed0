.. ===========================================================================
.. r03_mutant_flow_reading.rst    Bench on the RTL as Yosys reads it
.. ===========================================================================

r03 Bench on the Yosys reading of the RTL
=========================================

The first run of the mutant check (``signoff run signoff/rupa.toml --only
coverage,mutants``) stopped before drawing any mutant, because the bench did not
pass on the RTL as Yosys reads it, although every run passed on the RTL in
Verilator. Coverage in the same run was 98.3% of lines and 98.0% of branches.
The tool's line::

    error run: with no mutant on, run test=workload of rupa_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL workload: watchdog: no transfer on
    either port for 100000 cycles at cycle 211673, 111398 of 111398 beats
    accepted, 0 of 904 words received

Diagnosis
---------

Each unit was replaced in turn by its own Yosys reading (the same passes as the
check: ``read_slang``, ``proc``, ``flatten``, ``opt_expr -mux_undef``) with the
rest of the RTL left as written, and one bench run was made. Only ``u_ingress``
failed, and none of its submodules did. A trace of the ingress's ports and
registers in both simulations first differed at ``history_gather``, the register
that gathers four samples for the history macro, written as::

    history_gather[32*sample_count[1:0] +: 32] <= head_data;

In the Yosys reading only the lowest slot was ever written, so the history
held one sample in four and no burst was detected. ``fill_gather`` was written
the same way.

Fix
---

Both registers are now written through a loop over constant slots with a
compare, which both tools read alike. After the fix the ingress's Yosys reading
passes the bench, and the mutant check then passed at 26 of 30 and 14 of 20
(r04 covers the survivors). No variable part-select stands on the left side of
an assignment anywhere in rtl/.

Because synthesis reads the RTL the same way, the first synthesis (r01) holds a
netlist of the faulty reading. Its cell count is not affected in any way that
matters for the decisions taken from it.
