..
   ===========================================================================
   design_review.rst    Review findings, fixes and covering runs
   ===========================================================================

===============================
Concretion-RUPA design review
===============================

1. Review of the plan
=====================

The architecture plan was reviewed against the requirements before any design
work. Every finding was shown with a concrete failing case, and the plan was
then fixed. A finding is serious when it leads to wrong results, a hang or a
layout that cannot be built, and moderate when it loses data in an edge case
or leaves a budget to fail late. Sections cited below are those of the
Concretion-RUPA specification and the Concretion-RUPA interface document. A
bench run passes when every run of the specification's section 14 passes
in Verilator. The findings of the plan's review are listed below.

+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| ID    | Failing case                                 | Severity | Fix, or reason for none                      | Covered by               | Status             |
+=======+==============================================+==========+==============================================+==========================+====================+
| DR-1  | Tone power is that of the unscaled           | serious  | None to the format, because the requirements | bench run saturation,    | fixed in the       |
|       | transform. A full-band 320 MHz symbol with I |          | fix exact tone power and saturating 48-bit   | with the saturated       | design; bench run  |
|       | and Q at -18 dBFS RMS gives about 2^49       |          | sums. The range is stated (specification 4), | entries checked          | passes             |
|       | against a 48-bit sum, so a full-band station |          | and a saturated sum reads 2^48 - 1.          | bit-exactly              |                    |
|       | saturates in its first symbol and a 26-tone  |          |                                              |                          |                    |
|       | station after about 77.                      |          |                                              |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| DR-2  | In replay a table write between data symbols | serious  | The table is written only while no burst is  | bench runs table_write   | fixed in the       |
|       | 10 and 11 held ``s_axis_tready`` low until   |          | in process. A write during a burst is        | (mid-burst in replay and | design; bench run  |
|       | the power stage released the table, while    |          | refused and counted and never stalls the     | live, right after a      | passes             |
|       | the rest of the burst queued behind the      |          | stream, and in replay a write after the      | burst in replay and      |                    |
|       | write, so the block hung. In live operation  |          | burst's last data symbol waits for the last  | live) and he_mu (a       |                    |
|       | the words and about 290 samples were lost,   |          | walk. The rule for a live configuration      | waiting packet accepted  |                    |
|       | and the rest of the burst was measured with  |          | source is stated (interface 7).              | after a burst)           |                    |
|       | the new table.                               |          |                                              |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| DR-3  | With ``m_axis_tready`` low for 20 us in live | serious  | The bit CONTROL.LIVE marks a live source. In | bench runs               | fixed in the       |
|       | operation, the next burst's L-STF arrived    |          | live operation output backpressure never     | live_backpressure and    | design; bench run  |
|       | while input was refused, and the burst       |          | lowers ``s_axis_tready``, and what cannot be | record_queue             | passes             |
|       | vanished with no record. A configuration     |          | processed is counted in saturating counters  |                          |                    |
|       | packet cut by a reset was parsed from its    |          | of lost beats, configuration words and       |                          |                    |
|       | middle.                                      |          | bursts, reported in the next SIG record.     |                          |                    |
|       |                                              |          | Configuration words are dropped until the    |                          |                    |
|       |                                              |          | next first-word mark.                        |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| DR-4  | A flip-flop behind a clock gate sees no edge | serious  | The enable of every clock gate is the        | zero-start simulation    | fixed in the       |
|       | in reset when the gate's enable flip-flop    |          | functional enable or the unit's reset        | (bench run he_tb with    | design; zero-start |
|       | starts at 0, so the pass counter and the     |          | (specification 9.4).                         | every flip-flop started  | run passes,        |
|       | exponent registers kept their power-up       |          |                                              | at 0), and the           | gate-level runs    |
|       | values into the first symbol. A four-state   |          |                                              | gate-level runs of       | pending            |
|       | simulation hides this.                       |          |                                              | sign-off from random     |                    |
|       |                                              |          |                                              | starts                   |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| DR-5  | The units were reset on the second edge      | moderate | Both stream ports are gated by the port      | bench run reset, which   | fixed in the       |
|       | after ``rst_n`` was sampled low, while       |          | reset register, and the first word of every  | checks that no transfer  | design; bench run  |
|       | ``s_axis_tready`` and ``m_axis_tvalid`` were |          | record is marked in ``m_axis_tuser[0]``      | completes after          | passes             |
|       | still high, so a beat was taken by logic in  |          | (specification 9.2).                         | ``rst_n`` is sampled low |                    |
|       | reset and a record was cut without TLAST and |          |                                              | and makes a transfer in  |                    |
|       | merged with the next.                        |          |                                              | the first cycle after    |                    |
|       |                                              |          |                                              | the clear                |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| DR-6  | Every butterfly takes the same lane of four  | moderate | Read and write group registers that hold a   | read-latency assertion   | fixed in the       |
|       | words that arrive over two cycles, and a     |          | group in the butterfly while the next is     | in all twelve bench      | design; bench run  |
|       | result word is complete only after the       |          | read (1,152 and 1,088 bits), and the three   | runs, and the cell count | passes             |
|       | group's last butterfly. About 2,400 bits of  |          | cycles measured to the read group register   | per unit in the run      |                    |
|       | group registers were missing from the plan   |          | (specification 6.3 to 6.5).                  | record "r01 Trial        |                    |
|       | and its cell count, and the three-cycle read |          |                                              | synthesis"               |                    |
|       | latency held only for the second read.       |          |                                              |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| DR-7  | With the grid sum registered, an update of   | moderate | The bank schedule is stated (two entries of  | bench run grid_conflict  | fixed in the       |
|       | entry A reads at edge 1 and writes at edge   |          | one bank in four cycles, one entry in        |                          | design; bench run  |
|       | 3, so an update of another entry of the same |          | consecutive cycles through the bypass with   |                          | passes             |
|       | bank two cycles later meets A's write on the |          | no read), and the power stage stalls on a    |                          |                    |
|       | single port.                                 |          | conflict (specification 3.3).                |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| DR-8  | M6 and M8 are both horizontal, so the        | serious  | Vertical M7 straps (0.544 um, a pair every   | grid check of the first  | flow run pending   |
|       | planned vias from M6 to M8 had no crossing,  |          | 10.8 um) join M6 to M8, and about 89% of the | floorplan, and the first |                    |
|       | and the lower grid and every macro were left |          | M7 tracks remain for signals (specification  | global route, not yet    |                    |
|       | without a path to the M9 pins.               |          | 13).                                         | run                      |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| DR-9  | The macros' supply pins are horizontal M4    | serious  | No macro is turned. The west-arm macros face | global route, not yet    | flow run pending   |
|       | strips, so west-arm macros turned by 90      |          | east (MY), each onto its own channel into    | run, of the placement in |                    |
|       | degrees had them parallel to the M5 straps   |          | the hub, and the south-arm crossing is       | the run record "r02      |                    |
|       | and their signal pins on a horizontal edge.  |          | budgeted on M6 over the near macro and on M4 | First placement", and    |                    |
|       | In the south arm only M6 runs east to west   |          | and M6 above it (specification 12.3 and      | its congestion map at    |                    |
|       | over the near macro, and the far macro's 522 |          | 12.4).                                       | the macro pin edges      |                    |
|       | wires take about 60% of its usable tracks    |          |                                              |                          |                    |
|       | there.                                       |          |                                              |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| DR-10 | At LANES = 4 the butterfly needs twelve      | moderate | The engine is budgeted at 25,000 cells and   | run record "r01 Trial    | fixed; first       |
|       | pipelined 18 x 16 multipliers, about 8,000   |          | the block at about 61,000. The butterfly and | synthesis", which set    | synthesis run r01  |
|       | to 12,000 cells before the twiddle table, so |          | the twiddle table are synthesized alone      | LANES = 2                |                    |
|       | the engine needs about 25,000 cells rather   |          | first, and the outline is sized from the     |                          |                    |
|       | than 18,000. LANES = 2 saves only about a    |          | measured area (specification 2 and 12.1).    |                          |                    |
|       | third of the multipliers.                    |          |                                              |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+

2. Review of the changes
========================

The rules that followed from the first review (burst ends, settings per
burst, table packets and reset) were reviewed in the same way. R2-6 was found
later, while the reference model was written. The cases are listed below.

+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| ID    | Failing case                                 | Severity | Fix, or reason for none                      | Covered by               | Status             |
+=======+==============================================+==========+==============================================+==========================+====================+
| R2-1  | A rejected or dropped burst had no defined   | serious  | Every burst has a defined end. An accepted   | bench run reject, whose  | fixed in the       |
|       | end. In replay its table lock was never      |          | burst ends after its last walk, a rejected   | rejected bursts are each | design; bench run  |
|       | released, so a table write after it held the |          | or dropped one at E_end, one with an invalid | followed by a further    | passes             |
|       | stream for ever, and the ingress could stay  |          | L-SIG at once, and an abandoned detection    | burst                    |                    |
|       | out of search and miss the next burst.       |          | 3,000 samples after detection (specification |                          |                    |
|       |                                              |          | 5.9, interface 6.6).                         |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| R2-2  | The settings of the next burst took effect   | serious  | The acquisition copy is frozen for each      | bench run eht_tb, which  | fixed in the       |
|       | while the previous burst was still           |          | burst, and BINS and BIN_SYMBOLS travel with  | changes BINS between     | design; bench run  |
|       | processed, so its bins were sent or cleared  |          | the burst to the power stage and the output  | bursts while the first   | passes             |
|       | with the new BINS.                           |          | unit (interface 3.3).                        | is still processed       |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| R2-3  | A detection during an allocation table       | serious  | A table packet is accepted or refused as a   | bench run table_write,   | fixed in the       |
|       | packet let the burst walk a table that was   |          | whole at its header, an accepted packet runs | with a packet refused in | design; bench run  |
|       | partly old and partly new.                   |          | to its end, and a burst whose table packet   | mid-burst and a burst    | passes             |
|       |                                              |          | is still open at its SIG decision is         | rejected with TABLE_OPEN |                    |
|       |                                              |          | rejected with TABLE_OPEN (interface 4.2).    |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| R2-4  | After a reset in the middle of a             | moderate | The first word of every packet is marked in  | bench runs reset and     | fixed in the       |
|       | configuration packet, the rest of the packet |          | ``s_axis_tuser[1]``, and configuration words | live_backpressure        | design; bench run  |
|       | was decoded as a new packet, so data words   |          | are dropped until that mark after reset and  |                          | passes             |
|       | were taken as a header.                      |          | after any drop (interface 3.1).              |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| R2-5  | With a reset of one cycle, the port reset    | moderate | Each stream port is gated by the port reset  | bench run reset, with a  | fixed in the       |
|       | register was high again while the units were |          | register and by its unit's reset register    | one-cycle reset in       | design; bench run  |
|       | still in reset, so the ports transferred     |          | (specification 9.2).                         | mid-traffic              | passes             |
|       | beats to logic in reset.                     |          |                                              |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| R2-6  | An invalid L-SIG ended the burst at once,    | serious  | After an invalid L-SIG the detection count z | bench run reject, whose  | fixed in the       |
|       | and the ingress searched again before the    |          | is held at 0 until sample R+4352, when the   | third burst is an HE     | design; bench run  |
|       | RL-SIG guard interval. That interval repeats |          | correlation window has passed the RL-SIG     | burst with an L-SIG      | passes             |
|       | the end of L-SIG at the 256-sample lag of    |          | guard interval (specification 5.3).          | parity error, and a      |                    |
|       | the correlation, so an HE burst with an      |          |                                              | self-check of the model  |                    |
|       | L-SIG parity error was detected again at     |          |                                              | that detects the burst   |                    |
|       | about R+4100 and gave a second record with a |          |                                              | twice without the hold   |                    |
|       | new burst number.                            |          |                                              |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+

3. Review of the network write change
=====================================

The write path to the buffer macros was restructured after RTL freeze, because
r14's sign-off missed setup by 89.5 ps on it (run record "r14 First full
sign-off"). The changed sections of the specification (2, 6.3 to 6.5, 9.4 and
11.2) were reviewed against the requirements alone, without the RTL, by
working the cases of latency, read-after-write spacing, port collisions,
reset, scan, bus widths and throughput through the text. The findings are
listed below.

+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| ID    | Failing case                                 | Severity | Fix, or reason for none                      | Covered by               | Status             |
+=======+==============================================+==========+==============================================+==========================+====================+
| R3-1  | An engine write at offset 12 loads the four  | moderate | None to the structure. The two buffers lie   | global route of r19      | no overflow at     |
|       | write data registers with W0, W1 and the     |          | in different arms, so a shared 512-bit bus   | (usage of the channels   | r19's global route |
|       | fill word twice, so 1,024 write bits leave   |          | forked at the hub before the change too, and | where the arms meet the  | or the trial's     |
|       | the hub where the plan has a 512-bit write   |          | each arm still receives the 512 bits of its  | hub)                     |                    |
|       | path. The second pair of selects serves only |          | own buffer. Separate selects let each arm's  |                          |                    |
|       | to keep the two buffers' registers apart.    |          | wire end at a register of its own, where     |                          |                    |
|       |                                              |          | synthesis would merge shared ones. The cost  |                          |                    |
|       |                                              |          | is routing at the hub, which is judged at    |                          |                    |
|       |                                              |          | global route.                                |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| R3-2  | A reset whose first edge falls between a     | moderate | Reset clears the enable bits of the write    | bench run reset, whose   | fixed in the text; |
|       | write request and the macro's edge had no    |          | request and port registers, and the outcome  | sixteen one-cycle resets | edge cases         |
|       | stated outcome, and an unreset request       |          | for each edge is stated (specification 6.4). | put the first reset edge | covered, their     |
|       | enable would leave the macro's write enable  |          | The RTL already reset both.                  | on each edge of both     | write outcome not  |
|       | unknown after a one-cycle reset.             |          |                                              | engine write requests    | checked            |
|       |                                              |          |                                              | and of fill writes, each |                    |
|       |                                              |          |                                              | followed by a record     |                    |
|       |                                              |          |                                              | that must arrive, and    |                    |
|       |                                              |          |                                              | the write-latency        |                    |
|       |                                              |          |                                              | assertion in every run.  |                    |
|       |                                              |          |                                              | Whether a write is       |                    |
|       |                                              |          |                                              | dropped or completes is  |                    |
|       |                                              |          |                                              | not visible at the       |                    |
|       |                                              |          |                                              | ports.                   |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| R3-3  | Section 11.2 left out the select registers'  | low      | Columns for the select pins (620 ps, margin  | placed and routed timing | fixed in the text  |
|       | path to 512 multiplexer select pins and the  |          | 213 ps) and for the write data with the      | of r19                   |                    |
|       | address cycle.                               |          | address (540 ps, margin 293 ps) are added.   |                          |                    |
|       |                                              |          | The select path is counted with the whole    |                          |                    |
|       |                                              |          | hub-to-macro wire, so it holds wherever      |                          |                    |
|       |                                              |          | placement puts the merged register.          |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| R3-4  | A fill write requested at offset 6 and a     | low      | No fault in the design: a buffer's fill      | assertion that no read   | fixed in the text  |
|       | readout read at offset 7 would both load a   |          | starts only when the buffer is free, which   | request meets a waiting  |                    |
|       | macro's port registers at the end of offset  |          | it becomes after its readout's last word.    | write, in every bench    |                    |
|       | 7, and the text ordered fill and readout     |          | The rule is stated for both modes            | run, live_backpressure   |                    |
|       | only in replay.                              |          | (specification 6.3).                         | among them               |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| R3-5  | The throughput limit is written as 24,600 /  | low      | None to the limit, which is the              | bench run workload       | fixed in the text  |
|       | LANES + 1,050 where the requirements give    |          | specification's reading of 'about'. The text |                          |                    |
|       | about 24,600 / LANES + 1,000.                |          | gives both, and 12,384 cycles meet both      |                          |                    |
|       |                                              |          | (13,350 and 13,300).                         |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
| R3-6  | The size paragraph added 1,062 flip-flops to | low      | The paragraph now counts from the flow       | synthesis and placement  | fixed in the text  |
|       | the first synthesis's 14,658 and claimed     |          | mapping at LANES = 2 (15,521 flip-flops      | of r19                   |                    |
|       | every count within the 100,000-cell limit    |          | before the change, 16,583 after) and states  |                          |                    |
|       | beside 105,204 and 109,239 cells.            |          | that the block is 9% over the size limit and |                          |                    |
|       |                                              |          | within the half that a synthesized netlist   |                          |                    |
|       |                                              |          | may exceed it by. The placed utilization of  |                          |                    |
|       |                                              |          | r19 is recorded in its run record.           |                          |                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------+--------------------+
