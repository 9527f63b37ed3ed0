.. ===========================================================================
.. r04_mutant_survivors.rst    Surviving mutants and the tests added
.. ===========================================================================

r04 Mutant survivors
====================

With the bench passing on the Yosys reading (r03), the mutant check caught 26
of 30 mutants over all modules and 14 of 20 in control logic, which meets the
bars of 85% and 70%. Each of the ten survivors was applied by hand to a copy of
the RTL and studied.

Four survivors changed port behaviour under stimulus that no run had, and each
got a test:

======  ===================================  ==============================================================================
Mutant  Place                                Test that now fails on it
======  ===================================  ==============================================================================
13      u_grid bank clock enable at readout  record_queue: an accepted burst with N = 0 starts a readout with the grid idle
16      u_output record queue full           record_queue: three rejected records under a held m_axis
94      u_ingress hold after invalid L-SIG   reject: the source slows so the result lands before the RL-SIG guard clears
107     u_power touched vector               grid_conflict: one station with two separate entries
======  ===================================  ==============================================================================

Six survivors change no port value in any run (a copy of the bench hashed every
port in every cycle and the hashes equal the unmutated RTL's), and each was
argued to be unable to:

* 19: an extra clear of the CRC register at an L-SIG trellis start, which the SIG-A trellis always clears again at its own start.
* 28: the count increment on the bypass path, which never carries a row's first update of a symbol because symbols are far apart.
* 90: the power stage's clock enable stuck on, which only adds idle clock edges.
* 97, 106, 109: logic that the removed skipped-window rule left unreachable (97), a beat held one cycle longer in the demap ring with no effect on its output (106), and an early end flag that a later condition always overrides (109).

Mutant 97 marks logic that no longer serves the function. It is listed as
open in the README until the logic is removed.

After the new tests the check caught 28 of 30 and 16 of 20::

    pass all: 93.333 % (at least 85), 28 of 30 caught
    pass control: 80 % (at least 70), 16 of 20 caught

On the RTL of r06 the same draw caught 28 of 30 and 17 of 20, with survivors
19, 28, 91 (the former 90), 97 and 107 (the former 106), all of the kinds argued
above.
