.. ===========================================================================
.. r09_mutant_survivors.rst    Mutant survivors after the datapath timing pass
.. ===========================================================================

r09 Mutant survivors after the datapath timing pass
===================================================

On the RTL of commit f54732b the mutant check passed with 28 of 30 mutants
caught over all modules and 16 of 20 in control logic. Five of its six
survivors are those of r04. Survivor 98 was new::

    survivor 98 (control): rtl/rupa_output.sv:377: 'skid_valid & skid_user[1]'
    stuck at 0 in 'assign grid_busy = slot_valid[0]', in the logic of
    u_ingress.grid_busy

Cause
-----

grid_busy is the output unit's answer to whether data symbol 0 of a new burst
may be admitted. By the Concretion-RUPA interface, section 5.4, a grid record
counts as being sent until its last word is offered on ``m_axis``. When the
port stalls with the second-last grid word on it, the last word waits in the
output unit's skid register. The sender has then finished the readout, so
``sending_accepted`` is 0, the record's slot was freed at its SIG word 3 and
``done_credit`` was taken at the start. Only ``skid_valid & skid_user[1]``
keeps grid_busy high, and the mutant lets it fall while the last word is still
unsent.

The mutant changes port values. In live operation a burst whose data symbol 0
arrives in that state must be dropped with no record, and the next record must
count it in ``dropped_bursts``. With the mutant the burst is admitted and gets
its SIG and grid records. In replay the mutant only lets ``s_axis_tready`` rise
earlier on data symbol 0.

The previous bench held ``m_axis_tready`` low in ``live_backpressure`` from the
first burst's data symbol 0, before that burst's records were sent. At the
second burst's data symbol 0 the first burst's SIG record was still queued, so
``slot_valid[0]`` and ``sending_accepted`` both kept grid_busy high, and no
single stuck term of it could show. All 12 runs passed on a copy of the RTL
with the mutation applied.

Fix
---

The bench gained a hold that starts at the end of a grid record. With bit 2 of
the flags word in ``meta.hex`` set, the hold window opens at ``hold_start`` as
before, but ``m_axis_tready`` falls only after the third-last word of the next
grid record has been taken. The second-last word then waits on the port and
the last one has not been offered. The bench fails if no grid record reaches
that point before ``hold_end``. ``live_backpressure`` uses this hold, so its
second burst is now dropped while the first burst's grid record lacks only its
last word. The stimulus and the expected words are unchanged. The run's log
shows where the hold began::

    hold from cycle 84280, after word 147 of a 150-word grid record

On the copy with the mutation the run fails at the first word after the first
burst's records, where the third burst's SIG record is expected and the
second burst's arrives::

    live_backpressure    FAIL     2.5 s  BENCH FAIL live_backpressure: word 154:
    expected tdata=0003103f0001001b tuser=1 tlast=0, got tdata=0002103f0001001b
    tuser=1 tlast=0
    12 runs, 1 failed

On the unmutated RTL all 12 runs pass, with 232,797 cycles for
``live_backpressure`` as before.

Other survivors
---------------

The other survivors were compared with r04 by their text and by the history of
their files. ``rupa_sig.sv`` moved by 48 lines when its readout skid register
was added, and the power stage's ``busy`` gained the term of its new partial
square stage. The survivors are listed below.

========  ========  ==============================  =========================================================
Survivor  In r04    Place                           Logic
========  ========  ==============================  =========================================================
20        19        ``rupa_sig.sv:181``             extra CRC clear at an L-SIG trellis start
28        28        ``rupa_grid_accumulate.sv:33``  count increment on the bypass path
91        90, 91    ``rupa_power.sv:696``           power stage clock enable stuck on
97        97        ``rupa_sig.sv:245``             logic left unreachable by the removed skipped-window rule
108       106, 107  ``rupa_sig_demap.sv:193``       beat held one cycle longer in the demap ring
========  ========  ==============================  =========================================================

Each is the same expression feeding the same logic as in r04, so r04's
arguments stand and no test was added for them.

Results
-------

The check was run once on the repository with the new bench (``signoff run
signoff/rupa.toml -j 3 --only lock,design,bench,coverage,mutants``). Lock,
design, bench and coverage passed, and the RTL simulation of the 12 runs took
20.6 s of the 40 s allowed. The mutant part took 814 s on 3 cores::

    pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw before and after the bench change is compared below.

=========  =======================  =======================
Draw       Before                   After
=========  =======================  =======================
all        28 of 30                 28 of 30
control    16 of 20                 17 of 20
survivors  20, 28, 91, 97, 98, 108  20, 28, 91, 97, 108
=========  =======================  =======================

Not checked
-----------

``live_backpressure`` no longer drops a live burst for a record that is still
queued at its data symbol 0. That case had no single term of grid_busy to
itself, as shown above. The earlier rise of ``s_axis_tready`` that the mutant
gives in replay has no test, because the bench does not check the cycle at
which a replay wait ends. The before figures come from the check on the
previous bench and were not run again.
