.. ===========================================================================
.. index.rst    Table of runs of rupa
.. ===========================================================================

Runs of rupa
============

Every run that decided something has a record beside this file. Timing is read
at SS (0.63 V, 100 C) in mode func with 5% derates and 25 ps of setup
uncertainty, from placement parasitics with ideal clocks unless the record says
otherwise. Hold is read at FF. Area is standard cells and macros.

The table lists the runs in order.

====  ==================================  =========  ========  ===========  =======  =========  =====  ===========
Run   What changed                        Stage      WNS (ps)  TNS (ns)     Hold     Overflow   DRC    Area (um2)
====  ==================================  =========  ========  ===========  =======  =========  =====  ===========
r01   first synthesis, LANES 4            synthesis  n/a       n/a          n/a      n/a        n/a    29,772
r02   first placement, LANES 4            placement  -232      -41.3        -10.8    n/a        n/a    31,624
r03   bench on the Yosys reading          mutants    n/a       n/a          n/a      n/a        n/a    n/a
r04   tests for mutant survivors          mutants    n/a       n/a          n/a      n/a        n/a    n/a
@@ROWS@@
====  ==================================  =========  ========  ===========  =======  =========  =====  ===========

The TNS of r02 counts functional endpoints only. Its scan-enable endpoints
(12,656, TNS -1,020 ns) are explained in its record.
