.. ===========================================================================
.. r23_eco_on_r19.rst    ECO stage on r19's routed database
.. ===========================================================================

r23 ECO stage on r19's routed database
======================================

r21 made the ECO stage route only the nets that repair changes, on a test bed
of 15,179 instances. r23 runs the stage (flow/eco.tcl) on the routed database
of the block itself, r19's ``route.odb`` (125,147 cells, 10 macros), on 8
threads, in a build folder of its own beside r22's run. Each try below
started from the same routed database; the commit of each change is named.

Tries
-----

=====  ===========================================  =====================================================
Try    Script                                       Outcome
=====  ===========================================  =====================================================
1      commit 31a5aac's stage with an SRAM lead     eight BUFx2 delay buffers moved the leads by 90 to
       step (BUFx2 delay buffers)                   160 ps each; 825 hold endpoints, 82 hold buffers;
                                                    stopped: 498 changed nets without guides (FLW-0965)
2      the same with placement estimates of the     one BUFx2 took 63.8 ps of lead to -60.5 ps and was
       split nets and undo on overshoot             taken out again; stopped on a script fault (the
                                                    buffer's name is prefixed with its hierarchy)
3      the same, fault mended                       every delay buffer overshot and was taken out;
                                                    740 hold endpoints, 49 hold buffers; stopped:
                                                    357 changed nets without guides, all new
                                                    hold-buffer nets
4      BUFx12 delay buffers, guides for local nets  BUFx12 steps of 24 to 114 ps, one kept; stopped on
                                                    the guide call's arguments
5      delay buffers only where the clock driver    no lead is moved (every clock driver of r19 stands
       stands within 20 um; guides mended           31 to 190 um from its macro); 525 hold endpoints,
       (commit a6ef3aa)                             49 hold buffers, 531 cells and 1,055 nets changed,
                                                    265 local nets guided; the router's first pass
                                                    held 30.2 GB at 10% and 38.4 GB at 20%, and the
                                                    trial was stopped to keep r22 safe
6      as 5, with MALLOC_ARENA_MAX=2                pin access took 56 minutes against 11 (the threads
                                                    wait on the allocator), and the router's first pass
                                                    went from 6.5 to 12.6 GB within its first minute;
                                                    stopped by a watchdog at 12 GB beside r22's route
=====  ===========================================  =====================================================

Findings
--------

* The macros' clock pins load 25 fF. A BUFx2 in front of one added 240 ps
  and a 198 ps slew at SS (placement estimate, u_power.u_alloc), so a delay
  buffer there must be strong; the stage uses the tree's BUFx12.
* A buffer that splits a routed clock net takes that net's extraction away,
  and the placement estimate of a long clock net was 60 to 110 ps off the
  extraction: a BUFx12 step, about 30 ps of cell delay, moved a lead by up
  to 114 ps. Only a macro whose clock driver stands within 20 um has its
  lead moved in the stage; on r19 none qualifies.
* The incremental global route gives a new net no guides when all its pins
  lie in one gcell (the hold buffers' output nets); the full run gives every
  net guides (0 unguided multi-pin nets in r19's routed database). The stage
  now guides such nets by their pins' box on M1 to M3.
* The detailed router's first pass grows in memory with the area that it has
  swept, whatever the number of nets to route: r19's full route held 20.6 GB
  at 10% of its first pass, the ECO's 30.2 GB, with all wires already in
  place, and 38.4 GB at 20%. That leaves no room beside any other run on the
  machine's 47 GB; whether it stays within 47 GB alone was not tried.
* One allocator arena per two threads did not stop the growth (try 6), so
  the memory is the router's own and not the allocator's spare.

Verdict
-------

The repair half of the stage works on the block: with extracted parasitics it
finds 525 hold endpoints under its 10 ps margin and mends them with 49 hold
buffers, repairs the one slew net that repair_design sees, and hands 1,055
changed nets, 265 of them local, to the incremental global route with guides
for each. Its detailed route was not completed: the router's first pass
sweeps the whole die whatever the number of nets, at 30 GB for a tenth of it,
after 11 minutes of pin access over every instance. The stage is therefore
not in the path to GDS (flow/flow.mk), and the last hold and slew misses must
be met before detailed routing (signoff/pending).

Not tried: routing the changed nets in a scratch session where every kept
net is special, as 'signoff help closing' describes for sky130, and the
router's -no_pin_access option, whose behaviour with new cells was not read.
