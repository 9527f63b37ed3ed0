.. ===========================================================================
.. r34_hold_buffer_eco.rst    Hold buffers on the routed database, with routing
.. ===========================================================================

r34 Hold buffers on the routed database, with routing of the changed nets
=========================================================================

Up to r33 the ECO stage mended the routed database by threshold-voltage swaps
alone (flow/eco.tcl), since r23 had not finished a detailed route of changed
nets on the block: the router's first pass held 30.2 GB at 10% and 38.4 GB at
20% beside another run, and was stopped. The swaps reach the 8 ps hold target
only where a path's data side or clock buffers have a slower flavour left. On
r31's routed database they left one input port path, s_axis_tuser[0] into
u_ingress/port_entry[32], at +3.46 ps (runs/r33_repeaters_hold_target.rst).

r34 adds a stage after the swaps, flow/eco_buffer.tcl (commit 5c10ffc), and
tries it on that database: r31's routed database after the swap stage of
f3ba7d5, in a build folder of its own, on 12 threads, with nothing else on
the machine while the router ran.

The stage
---------

1. The input database is extracted in a session of its own
   (flow/eco_extract.tcl), since extraction rewrites every routed wire and
   the router then finds those wires broken (runs/r21_eco_incremental_route.rst).
2. The flow's constraints are read after the extraction, as in the swap stage,
   and the hold endpoints under 8 ps are counted at both corners. With none,
   the input is written unchanged and the router is not run.
3. Fillers are removed; ``repair_timing -hold -hold_margin 8 -setup_margin 20``
   inserts the buffers, new cells are legalised with every other cell locked.
4. Each net whose pins, the cells on them or whose wire changed loses its wire
   and goes to the incremental global route; a changed net within one gcell
   gets guides over its pins' box (r23: the hold buffers' output nets).
5. Every other net loses its guides, and the clock root its non-default rule,
   while the detailed router runs, since the router routes every net that has
   guides. Guides and rules come back afterwards.
6. A net that the router stops on for want of an access point (seen at
   another block's ECO, DRT-1231), though untouched, loses its wire too and
   the router runs again, up to three times. This branch did not run in r34
   and has not been seen to work.
7. Fillers and supply connections again; the written database is extracted
   and timed afresh in a session of its own for the report.

The flow's own antenna repair, which calls the router again in the same
session after repair_antennas, does not run on this kit: its technology LEF
has no antenna rules and the platform sets no antenna iterations, so the
route stage's log has no repair_antennas round and sign-off's antenna check
is not applicable. That pattern was read in the flow's route script only.
r21 had seen a second router run in one session drop the wires of nets that
the first had routed, so the stage runs the router once per try.

Run
---

The stage's own lines::

    [INFO FLW-0940] 1 hold endpoints under 8.0 ps, worst 3.46 ps
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0952] 1 cells added, resized or moved; 2 nets routed again
    [INFO FLW-0974] 0 changed nets within their gcells guided by their pins' box
    [INFO DRT-0157] Number of guides:     6
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:40:38, elapsed time = 00:09:45, memory = 37696.54 (MB), peak = 40656.71 (MB)

=================================  ===============================================
Step                               Time and memory
=================================  ===============================================
pin access over every instance     3 min 57 s, 6.1 GB
first router pass                  9 min 45 s, no violation at any tenth; 29.9 GB
                                   at 10%, 38.0 GB at 20%, 39.7 GB at 90%
two extractions, timing, repair,   417 s, the whole stage less the two rows
fill and writing                   above
whole stage                        1,239 s, peak 41.6 GB
=================================  ===============================================

The router's memory is that of a full route (r33: 36.9 GB peak), although
only 2 nets had guides: its first pass sweeps every region of the die with
the kept wires in it, as r23 found. Alone on the machine's 47 GB it fits;
beside any other run it does not, and r34's first try, started while a
sign-off run held 17 GB, was stopped by a memory watchdog at 20% of the
first pass. ``make signoff`` runs its stages one after another, so the stage
never routes beside sign-off there.

The buffer is a BUFx2_ASAP7_75t_R. The stage's report
(reports/5_route_eco_buffer.rpt)::

                                       before      after
    worst setup slack (ps)              30.22      29.99
    setup TNS (ps)                       0.00       0.00
    worst hold slack (ps)                3.46       8.16
    hold TNS (ps)                        0.00       0.00
    slew violators                          0          0
    capacitance violators                   0          0
    hold endpoints under 8.0 ps             1          0
    cells added or resized                             1
    nets routed again                                  2
    router runs                                        1
    router violations                                  0
    antenna nets                                       0

Sign-off on the result
----------------------

The written database went through flow/final.tcl (final database, DEF,
netlist, extraction) in a scratch build, and ``signoff run --only
timing,routing,electrical,clocks`` judged it (SIGNOFF PARTIAL, as with any
--only run: 9 of 9 groups passed, the others not run):

==========================  =====================================================
Group                       r34's database
==========================  =====================================================
slack                       36 of 36; setup +30.0 ps at SS (u_fft/second_token[2]
                            into the network's second chain); hold at FF
                            +8.17 ps (u_fft/u_network/write_data[87] into
                            write_data[83], scan), at SS +19.6, at TT +14.4 ps,
                            both modes; s_axis_tuser[0] into
                            u_ingress/port_entry[32] is no longer the worst
routing                     6 of 6: 0 of 110,305 signal nets open, 0 shorts, 0
                            router rule violations, no net above M7;
                            818,822 um of wire
electrical                  13 of 13; worst slew 317.0 ps at SS on
                            u_fft/u_network/write_data[125]/D (r31's wires,
                            which have no long-wire repeaters)
clocks, sdc, constrained,   pass
exceptions, corners,
parasitics
==========================  =====================================================

The stage's after column and sign-off agree to 0.01 ps on hold at FF
(+8.16 against +8.17 ps) and to 0.01 ps on setup at SS.

On r33's swapped database, where every path reached 8 ps by swaps, the stage
found no endpoint under the target and wrote the input database back byte
for byte in 129 s (3.0 GB).

Verdict
-------

The ECO stage now reaches the hold target where swaps cannot, and routes
only the nets that it changed, with no router marker and no open, within the
machine's memory when it runs alone. It is in the path to GDS from commit
5c10ffc (flow/flow.mk), between the swap stage and the final views. Its cost
when it inserts anything is a whole-die router pass: about 20 minutes and
41.6 GB on 12 threads, whatever the number of buffers.

Fewer threads
-------------

The stage ran again on the same input with 6 threads instead of 12 (after
r35's sign-off, beside a CI run), to see whether the router's peak follows
the thread count:

==========================  ==============  ==============
Figure                      12 threads      6 threads
==========================  ==============  ==============
router's first pass         9 min 45 s      19 min 42 s
router's peak memory        40.7 GB         38.3 GB
whole stage, peak memory    41.6 GB         39.2 GB
whole stage, time           1,239 s         2,094 s
written database            same file       same file
==========================  ==============  ==============

Both runs wrote the same database, byte for byte. Halving the threads saves
2.4 GB and doubles the router's time, so the memory is the router's
whole-die state and not its workers'. The flow keeps 12 threads.

Not tried: the router's -no_pin_access option, and the rerouting branch for
a net without an access point.
