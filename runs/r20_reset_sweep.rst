.. ===========================================================================
.. r20_reset_sweep.rst    Survivors 98 and 109, resets on the write path
.. ===========================================================================

r20 Survivors 98 and 109 and resets on the network write path
==============================================================

After the network write change (commit 3d24df5) the mutant check passed with
28 of 30 and 17 of 20 mutants caught, and five survivors::

    survivor 98 (control): rtl/rupa_sig.sv:245: u_sig.pending_lsig inverted
    as the condition of 'viterbi_start = 1'b1;', in the logic of
    u_sig.decide_plain
    survivor 109 (control): rtl/rupa_sig_demap.sv:193:
    'following_position[5:2] != attribute_position[5:2]' stuck at 0, in the
    logic of u_sig.u_demap.slot_closes_beat

Neither file has changed since commit 2ce74e3. The two survivors carry the
text and lines of r09's survivors 97 and 108, so only their numbers moved with
the network change. Survivors 20, 28 and 91 are those of r09.

1. Survivor 98
--------------

The mutant inverts ``pending_lsig`` only where it feeds ``decide_plain``.
Both the design and the mutant raise ``decide_plain`` only with
``siga_missing`` set, which needs a SIG2 walk that counts while
``sig1_taken`` is clear. The ingress frames the windows of a burst in the
order L-LTF, L-SIG, RL-SIG, SIG1, SIG2 and never skips one, and every framed
window is transformed and read out in that order. A SIG2 readout is decoded
only while the burst is live and its L-SIG readout was decoded, so its SIG1
readout came before it, was decoded and set ``sig1_taken``. An L-LTF readout
of a new burst clears ``sig1_taken``, but it also sets ``estimate_pending``,
which stops the old burst's SIG2 walk from counting. ``decide_plain`` is
therefore 0 on every legal input, with or without the mutant. It is the logic
of the removed skipped-window rule that the README lists as open.

2. Survivor 109
---------------

The mutant leaves ``slot_closes_beat`` set only for the walk's last slot. A
beat whose last needed slot is another one is then held one cycle past the
capture of that slot, and the next beat is offered one cycle later. The next
capture waits for the estimate ring, which brings the next slot to the tap
four cycles after the previous one at the earliest. The beat comes in time
for it, because the readout runs ahead of the demap and waits in its buffer.
Every capture, and with it every coded bit, keeps its cycle. Only the
handshake between the readout and the SIG decoder moves, and no port follows
it.

3. Runs on the mutated RTL
--------------------------

Both mutations were applied by hand to copies of the RTL in the build folder.
The bench copy there also hashed every output port in every cycle, and the
RTL copies counted the events named above. All 12 runs passed on both copies,
and each run's hash equalled that of the unmutated RTL. The events over the
12 runs are listed below.

======================================================  ======
Event (12 runs)                                         Count
======================================================  ======
SIG2 walks counted                                      29
of them without a SIG1 readout decoded                  0
cycles with ``decide_plain``                            0
slots captured by the demap                             7,556
beats closed only by the position compare (mutant 109)  2,069
cycles in which the demap held a valid beat             43,396
======================================================  ======

The demap held the readout for the same number of cycles with mutant 109 as
without it, in every run.

No test was added for either survivor, because neither changes a port value.

4. Resets on the write path
---------------------------

Row R3-2 of the design review left three cases uncovered: the first reset
edge on the edge that registers a write request, on the edge at which the
request enters the macro port registers, and on the edge at which the macro
takes the write. The reset run had one reset, whose first edge fell at frame
offset 5 in the drain of pass 4, with no write in flight.

The bench now reads any number of resets from a case. The first keeps its
meaning and may cut records, and the words before every later reset must all
arrive before it is due. The reset case adds 16 parts after its first reset.
Each part holds a burst with an L-SIG parity error, whose SIG record shows that
the block works after the previous reset. The part is cut one sample later
than the part before, after that record, while the engine transforms the
burst's RL-SIG window and its SIG1 window takes one sample per cycle, so the
16 resets fall on 16 consecutive frame offsets. A copy of the RTL printed the
state at each first reset edge, listed below for the offsets that meet a
write.

=======  ============================================  ===========================
Offset   Engine write requests (offsets 12 and 13)     Fill write (buffer 1, m1)
=======  ============================================  ===========================
12       first request registered at this edge         none
13       second registered, first into port registers  none
14       second into port registers, first written     registered
15       second written                                into port registers
0        none                                          written
5, 6, 7  none                                          registered, into port
                                                       registers, written
=======  ============================================  ===========================

The engine wrote buffer 0 in pass 2 of the RL-SIG transform at every one of
these edges. ``SWEEP_OFFSET`` in model/cases.py places the cuts, and a change
of the RTL's latency up to that transform can move them out of the pass.

Each new check was run on a bad input:

====================================================  ==========  ==============================================
Bad input                                             Old bench   New bench
====================================================  ==========  ==============================================
``engine_write_second`` takes ``engine_write_first``  12 of 12    reset fails: word 0 before reset 3, SIG record
in reset                                              pass        ``0001080200000000`` expected,
                                                                  ``0001080000000000`` received
reset case with 5 words before reset 2 (4 are sent)   not read    ``reset 2 is due at cycle 72922 with 4 of the
                                                                  5 words before it received``
``store_request`` without reset                       not run     reset passes, 311,020 cycles as unmutated
``macro_enable`` and ``macro_write`` without reset    not run     reset passes, 311,020 cycles as unmutated
====================================================  ==========  ==============================================

The first copy keeps ``engine_write_second`` set after the reset at offset 12,
when the first write request of a group was in flight, and the next part's SIG
record comes out wrong. The old reset run passes on it because its reset meets
no write. The last two copies complete a write that the specification drops,
or write once more after reset. The buffer is filled again before any read, so
no port shows it, and the specification gives the buffers' contents as
undefined after a reset. The dropped or completed write of the Concretion-RUPA
specification, section 6.4, is therefore not checked by the bench, and the
write-latency assertion skips the two edges after a reset.

5. Results
----------

The function checks were run on the worktree with
``signoff run signoff/rupa.toml --only lock,design,bench,coverage,mutants -j 4``.
The figures before and after are compared below.

===========================  ====================  ====================
Figure                       Before                After
===========================  ====================  ====================
reset run                    1 reset, 111,780      17 resets, 311,020
                             cycles                cycles
RTL simulation of 12 runs    19.8 s                25.0 s
lines, branches              98.5%, 98.4%          98.5%, 98.4%
mutants, all                 28 of 30              28 of 30
mutants, control             17 of 20              17 of 20
survivors                    20, 28, 91, 98, 109   20, 28, 91, 98, 109
===========================  ====================  ====================

Lock, design, bench, coverage and mutants passed. The simulation times were
taken on a shared machine and are rough. ``python3 -m model.cases`` writes tests/cases again
without a difference, and only the reset case changed.

6. Not checked
--------------

The dropped or completed write itself, as explained above. The sweep covers
LANES = 2 only. The state at each reset edge was read from a printing copy of
the RTL, which is not part of the bench, so a later change of latency is not
caught by any run. The model gives every outcome of the reset case, but the
cycle at which each cut falls comes from the RTL run.
