..
   ===========================================================================
   specification.rst    Design specification of the rupa block
   ===========================================================================

===============================
Concretion-RUPA specification
===============================

1. Design
=========

Concretion-RUPA measures the power of each station in 802.11ax and 802.11be
trigger-based and MU bursts up to 320 MHz wide. It takes one capture at
320 Msps on an AXI4-Stream input, either live from the digitizer's resampler
or replayed from a record. It finds each burst by its L-STF, takes timing and
frequency offset from the L-LTF, and transforms every symbol with a
memory-based radix-4 FFT. The SIG fields of the burst are decoded and checked
on the primary 20 MHz channel. For an accepted burst the power of every tone
is summed per station and time bin, and the grid of sums is sent on an
AXI4-Stream output after a record of the burst's SIG fields.

The block is one flat ASAP7 hard macro named ``rupa`` after its top module. At
LANES = 2 the flow's synthesis maps it to about 105,200 cells, the ten
single-port SRAM macros included (section 2). The RTL is frozen: later changes
need a reason from a report, a review or a failing test. One clock of 1.2 GHz (833.3 ps) runs the whole block, which gives
15 cycles for every four samples of a live capture. There is no other clock
domain. The block has the two modes below.

=====  ==================  =======  ============================
Mode   Clock               scan_en  Use
=====  ==================  =======  ============================
func   833.3 ps (1.2 GHz)  0        measurement
shift  5.0 ns (200 MHz)    1        scan shift through 16 chains
=====  ==================  =======  ============================

Ports, registers, records and the ordering rules seen at the ports are given
in the Concretion-RUPA interface document.

2. Units and pipeline
=====================

The units are modules of their own under ``rupa``, one module per file, with
the instance names below. Parts of a unit are modules named
``rupa_<unit>_<part>``.

+------------------------+---------------------+------------------+----------------------------------------------------+
| Unit                   | Instance            | Module           | Function                                           |
+========================+=====================+==================+====================================================+
| Ingress and            | ``u_ingress``       | ``rupa_ingress`` | splits configuration words from samples,           |
| acquisition            |                     |                  | correlation and detection, fine timing, frequency  |
|                        |                     |                  | offset, NCO derotation, symbol framing, gathers 8  |
|                        |                     |                  | samples per buffer word                            |
+------------------------+---------------------+------------------+----------------------------------------------------+
| Configuration          | ``u_config``        | ``rupa_config``  | packet parser, written registers, allocation table |
|                        |                     |                  | writes                                             |
+------------------------+---------------------+------------------+----------------------------------------------------+
| FFT engine             | ``u_fft``           | ``rupa_fft``     | pass sequencer, addresses, block floating point,   |
|                        |                     |                  | twiddle table, radix-4 butterfly of LANES lanes,   |
|                        |                     |                  | readout                                            |
+------------------------+---------------------+------------------+----------------------------------------------------+
| Permutation network    | ``u_fft.u_network`` | ``rupa_network`` | 512-bit read and write paths between the four      |
|                        |                     |                  | buffer macros and the butterfly, fill and readout  |
|                        |                     |                  | lanes, read and write group registers, write data  |
|                        |                     |                  | registers                                          |
+------------------------+---------------------+------------------+----------------------------------------------------+
| SIG decoder            | ``u_sig``           | ``rupa_sig``     | L-LTF estimate on the primary 20 MHz, demap,       |
|                        |                     |                  | deinterleave, Viterbi, L-SIG parity, HE-SIG-A or   |
|                        |                     |                  | U-SIG CRC, format check                            |
+------------------------+---------------------+------------------+----------------------------------------------------+
| Tone power stage       | ``u_power``         | ``rupa_power``   | tone power of 4 tones per cycle, walk of the       |
|                        |                     |                  | allocation table, segment sums                     |
+------------------------+---------------------+------------------+----------------------------------------------------+
| Grid                   | ``u_grid``          | ``rupa_grid``    | read-modify-write of four banks with bypass,       |
|                        |                     |                  | readout and clear                                  |
+------------------------+---------------------+------------------+----------------------------------------------------+
| Output                 | ``u_output``        | ``rupa_output``  | record queue, SIG and grid records on m_axis, drop |
|                        |                     |                  | counters                                           |
+------------------------+---------------------+------------------+----------------------------------------------------+

The top module holds the reset registers, the port gating of section 9.2 and
the readout demultiplexer, which passes readouts of data symbols to
``u_power`` and all others to ``u_sig``. Every SRAM macro sits behind a
wrapper module (section 3) and every clock gate behind ``rupa_clock_gate``
(section 9.4).

A symbol passes through the units in order. The ingress gathers the derotated
samples of a symbol window into words of eight and fills a free symbol buffer.
The engine transforms the buffer in place, and the readout then delivers four
tones per cycle in tone order. Legacy and SIG symbols go to the SIG decoder,
whose decision gates the data symbols. Data symbols go to the power stage,
which sends one grid update for every closed segment of tones. After the last
data symbol has been walked, the output unit sends the records and clears the
grid.

LANES is the number of complex samples per butterfly cycle. It may be 2 or 4
and is set to the value whose cell count lies nearest 50,000. The first
synthesis gave LANES = 2 (run record "r01 Trial synthesis"). LANES = 2 halves
the butterfly's throughput but saves only about a third of its multipliers,
because a radix-4 butterfly still needs 1.5 twiddle products per cycle. LANES
is a parameter of ``rupa_fft`` and is fixed at 2 in the top module.

The cell counts of the first synthesis are listed below. The flow mapping is
the flow's own synthesis of the whole block (hierarchical, without ABC) at
LANES = 4, which maps about a third more cells than ABC. The unit syntheses
map each unit alone with ABC at 833 ps, at both values of LANES. The network
is counted in ``u_fft`` in both.

+----------------------------+---------+--------------+--------------+--------------+
| Unit                       | Planned | Flow mapping | Unit         | Unit         |
|                            |         | LANES = 4    | synthesis    | synthesis    |
|                            |         |              | LANES = 4    | LANES = 2    |
+============================+=========+==============+==============+==============+
| ``u_ingress``              | 7,000   | 22,425       | 18,327       | 18,327       |
+----------------------------+---------+--------------+--------------+--------------+
| ``u_config``               | 1,500   | 844          | 588          | 588          |
+----------------------------+---------+--------------+--------------+--------------+
| ``u_fft`` with             | 37,000  | 43,403       | 35,543       | 29,174       |
| ``u_fft.u_network``        |         |              |              |              |
+----------------------------+---------+--------------+--------------+--------------+
| butterfly and twiddle      |         |              | 18,392       | 12,415       |
| table (in ``u_fft``)       |         |              |              |              |
+----------------------------+---------+--------------+--------------+--------------+
| ``u_sig``                  | 6,000   | 13,733       | 8,423        | 8,423        |
+----------------------------+---------+--------------+--------------+--------------+
| ``u_power``                | 6,000   | 21,292       | 11,606       | 11,606       |
+----------------------------+---------+--------------+--------------+--------------+
| ``u_grid``                 | 2,500   | 4,146        | 3,090        | 3,090        |
+----------------------------+---------+--------------+--------------+--------------+
| ``u_output``               | 1,000   | 3,395        | 2,781        | 2,781        |
+----------------------------+---------+--------------+--------------+--------------+
| block                      | 61,000  | 109,269      | about 80,000 | about 74,000 |
+----------------------------+---------+--------------+--------------+--------------+

The flow mapping's block count includes the ten macros and the top module's
own cells. It has 14,658 flip-flops and 29,772 um2 of area, of which
15,736 um2 are macros. The counts of the ingress, the power stage and the SIG
decoder exceed the plan by two to three times, because their arithmetic alone
(correlator and derotation multipliers, four squarers, the ACS array and its
survivor store) is larger than planned.

Corrected for LANES = 2, the planned size is therefore the flow mapping's,
not the first estimate of 61,000 cells. At RTL freeze the flow mapping at
LANES = 2 gives 105,204 cells with the macros (run record "r13"). The write
data registers of section 6.5 bring it to 109,239 cells and 16,583
flip-flops (synthesis of the network change, run record "r19"). Their part is
1,062 flip-flops (1,024 data bits, 36 write request bits and a second pair of
write selects) and a second set of write multiplexers, because each buffer
selects its own words. The block is therefore 9% over the specification's
size limit of 100,000 cells, and within the half by which a synthesized
netlist may exceed it. The ingress, the power stage and the SIG decoder hold
most of the excess over the first estimate.


3. Memories
===========

All ten macros are single-port kit macros with no write mask, so every write
replaces a whole word. Read data is valid only in the cycle after a read and
is never used after a write or an idle cycle. Each macro has a clock-to-output
time of 218 ps and a setup and hold time of 50 ps, given by a typical view
only, so its timing is signed off with a 10% derate. The macros and their
wrappers are listed below. Inside each wrapper the macro instance is named
``u_macro``.

+-------------------------+-----------------------+------------------+------------+------------+--------------------------+
| Instance                | Wrapper               | Kit cell         | Size (um)  | Words x    | Contents                 |
|                         |                       |                  |            | bits       |                          |
+=========================+=======================+==================+============+============+==========================+
| ``u_ingress.u_history`` | ``rupa_sram_256x128`` | fakeram_256x128  | 16.72 x 84 | 256 x 128  | last 1,024 input samples |
+-------------------------+-----------------------+------------------+------------+------------+--------------------------+
| ``u_fft.u_buf0_m0``,    | ``rupa_sram_256x256`` | fakeram7_256x256 | 33.25 x 84 | 256 x 256  | symbol buffer 0          |
| ``u_fft.u_buf0_m1``     |                       |                  |            |            |                          |
+-------------------------+-----------------------+------------------+------------+------------+--------------------------+
| ``u_fft.u_buf1_m0``,    | ``rupa_sram_256x256`` | fakeram7_256x256 | 33.25 x 84 | 256 x 256  | symbol buffer 1          |
| ``u_fft.u_buf1_m1``     |                       |                  |            |            |                          |
+-------------------------+-----------------------+------------------+------------+------------+--------------------------+
| ``u_power.u_alloc``     | ``rupa_sram_256x32``  | fakeram7_256x32  | 8.36 x 42  | 256 x 32   | allocation entries       |
+-------------------------+-----------------------+------------------+------------+------------+--------------------------+
| ``u_grid.u_bank0`` to   | ``rupa_sram_256x64``  | fakeram_256x64   | 16.72 x 42 | 256 x 64   | grid entries             |
| ``u_bank3``             |                       |                  |            |            |                          |
+-------------------------+-----------------------+------------------+------------+------------+--------------------------+

The wrappers have the ports ``clk``, ``enable``, ``write``, ``address[7:0]``,
``write_data`` and ``read_data``.

3.1 Sample history
------------------

The history holds the input samples x(n) of the last 1,024 sample beats, four
per word. Sample n is stored at word ``(n >> 2) mod 256`` in bits
``[32*(n mod 4) +: 32]`` as ``{Q, I}``. The macro is cleared to zero after
reset, so samples before the first beat read as zero.

The acquisition gets one access per cycle, tied to the admission of a
sample. Each word is written once, when its fourth sample arrives, and three
words are read for every four samples: the samples 256 and 512 beats back for
the running sums and the samples 1,024 beats back for the frequency-offset
sum. The reads of a word are made while the word before it is gathered, as
listed below for sample ``4*w + j``.

=====  ===============================  ========================
j      Access                           Address
=====  ===============================  ========================
0      read word w+1, 256 beats back    ``(w + 1 - 64) mod 256``
1      read word w+1, 512 beats back    ``(w + 1 - 128) mod 256``
2      read word w+1, 1,024 beats back  ``(w + 1) mod 256``
3      write word w                     ``w mod 256``
=====  ===============================  ========================

At one sample per cycle in replay these accesses fill every cycle. The word
1,024 beats back shares its address with the word that is written next, so
it is read one word ahead of that write.

3.2 Symbol buffers
------------------

Each buffer is made of two macros, m0 and m1, and holds 512 words of eight
samples. A sample is ``{Q[15:0], I[15:0]}`` and lane L lies in bits
``[32*L +: 32]``. Word address a (9 bits) lies in m0 when the parity of a is
even, otherwise in m1, at macro address ``a[8:1]``. Any two words that differ
in one address bit, and any four words that differ in two address bits, are
therefore split evenly between the two macros. A 4096-point symbol fills all
512 words, and a 1024-point symbol uses word addresses 0 to 127.

A buffer passes through the states FREE, FILLING, FULL, TRANSFORMING, DONE,
READING and back to FREE. There is one transform and one readout at a time,
both in symbol order. While the engine transforms one buffer, the ingress
fills the other or the readout empties it. A buffer is filled again only after
its readout has ended. The accesses of each phase are listed below.

+-----------+------------------------------------------------+------------------------------------+
| Phase     | Access                                         | Port use                           |
+===========+================================================+====================================+
| Fill      | sample n to word ``n >> 3``, lane ``n & 7``    | one word write per 8 samples       |
|           | (natural order)                                |                                    |
+-----------+------------------------------------------------+------------------------------------+
| Transform | each group of 4 words is read in 2 cycles and  | both macros in 4 of every          |
|           | written back in 2 later cycles, in place       | 32 / LANES cycles (section 6.3)    |
+-----------+------------------------------------------------+------------------------------------+
| Readout   | one word every 2 cycles, 4 tones per cycle in  | one macro per read                 |
|           | tone order                                     |                                    |
+-----------+------------------------------------------------+------------------------------------+

The storage order after the transform is given in section 6.2.

3.3 Grid banks
--------------

The grid has 149 rows (stations 0 to 147 and row 148 for unallocated tones)
and up to six time bins, which is 894 entries. Row r and bin b are stored in
bank ``r mod 4`` at address ``6*(r >> 2) + b``, so the highest address used is
227. An entry word holds the 48-bit power sum in bits [63:16] and the 16-bit
symbol count in bits [15:0].

The grid registers every update from the power stage before its read. An
update read in cycle t adds in cycle t+1 and writes in cycle t+2, which is 3
to 4 cycles after the grid took the update. The bank's read data goes
into the 48-bit saturating add without a register, and the sum is registered
at the edge that ends cycle t+1. When the same entry is updated in
consecutive cycles, the second update does not read. Its add takes the sum
still in flight through the bypass, and every update writes its own sum. One
bank port serves both the read and the write of an update, so two different
entries of one bank take four cycles. The schedule for updates A and B of one
bank follows.

=========================  ======  ======  =======  =======
Case                       t       t+1     t+2      t+3
=========================  ======  ======  =======  =======
A and B different entries  read A  read B  write A  write B
A then A (consecutive)     read A          write A  write A
=========================  ======  ======  =======  =======

A read waits while the write stage writes the same bank, and the power stage
stalls meanwhile, so a third entry of one bank reads at t+4 at the earliest.
An update of the same entry two cycles after another is held one cycle and
reads the word just written. A read that follows a write of the same entry
returns the new word, so every schedule gives the sums of the updates applied
in order. Updates of different banks proceed in parallel.

The readout of a burst starts when the output unit begins the burst's SIG
record, and it waits until the update pipeline is empty. It reads the entries
of the burst's bins in row order (row 0 bins 0 to BINS-1, then row 1, and so
on), one entry per cycle, and writes each entry to zero after reading it.
Entry (r, b) is read in the same cycle in which entry (r-1, b), which lies in
another bank, is zeroed. The grid takes no update from the power stage during
the post-reset clear and from the start of a readout to its last word. After
reset all 256 addresses of the four banks are written with zero in 256
cycles.

3.4 Allocation table
--------------------

The allocation macro holds up to 256 entries, one per word, in the format of
the interface document. Words are written only by an accepted table packet
(one per configuration word) and read only by the walks of the power stage.
The table lock of the interface document keeps the two apart, so a walk read
and a packet write never meet on the port. The entry count is held in a
register beside the macro and is 0 after reset. The macro is not cleared.

4. Number formats
=================

Every number rule below is bit-exact against the reference model.

+-----------------------+--------------------+----------------------------------------------------------+
| Quantity              | Format             | Rule                                                     |
+=======================+====================+==========================================================+
| Input sample x(n)     | 16-bit signed I    | I in ``tdata[15:0]``, Q in ``tdata[31:16]``, two's       |
|                       | and Q              | complement                                               |
+-----------------------+--------------------+----------------------------------------------------------+
| Reduced sample r(n)   | 8-bit signed       | ``(I >>> 8, Q >>> 8)``, arithmetic shift                 |
+-----------------------+--------------------+----------------------------------------------------------+
| Derotated sample y(n) | 16-bit signed      | section 5.5                                              |
+-----------------------+--------------------+----------------------------------------------------------+
| Twiddle W(e)          | 16-bit signed,     | ``Cw = round(16384*cos(2*pi*e/N))``,                     |
|                       | scale 2^14         | ``Sw = -round(16384*sin(2*pi*e/N))``, round half away    |
|                       |                    | from zero                                                |
+-----------------------+--------------------+----------------------------------------------------------+
| Butterfly sums        | 18-bit signed      | exact                                                    |
+-----------------------+--------------------+----------------------------------------------------------+
| Pass result           | 16-bit signed      | ``rhe(z*W, 14 + s_p)``, never saturates                  |
+-----------------------+--------------------+----------------------------------------------------------+
| Pass shift s_p        | 0 to 3             | 0 if M < 4096, 1 if M < 8192, 2 if M < 16384, else 3     |
+-----------------------+--------------------+----------------------------------------------------------+
| Symbol exponent e     | 0 to 18 (5 bits)   | sum of the shifts of the symbol's passes                 |
+-----------------------+--------------------+----------------------------------------------------------+
| Tone power p(u)       | 48-bit unsigned    | ``min((I^2 + Q^2) << (2*e), 2^48 - 1)``                  |
+-----------------------+--------------------+----------------------------------------------------------+
| Segment sum           | 48-bit unsigned    | saturating sum of the tone powers of the segment         |
+-----------------------+--------------------+----------------------------------------------------------+
| Grid sum              | 48-bit unsigned    | ``min(sum + segment sum, 2^48 - 1)``                     |
+-----------------------+--------------------+----------------------------------------------------------+
| Grid count            | 16-bit unsigned    | ``min(count + 1, 65535)``, once per row and symbol       |
+-----------------------+--------------------+----------------------------------------------------------+
| Record counters       | 16-bit unsigned    | saturate at 65535                                        |
+-----------------------+--------------------+----------------------------------------------------------+

``rhe(v, k)`` is v divided by 2^k and rounded to the nearest integer, with
ties to the even integer. M is the peak of the pass's input, the largest of
``|re|`` and ``|im|`` over all its values. For pass 0 it is the peak of the
window's samples, measured while the buffer fills (32768 is possible). For
every later pass it is the peak of the previous pass's results.

The tone power is exact and equals the power of the unscaled transform,
because the stored tone is scaled down by 2^e. By Parseval's theorem one
4096-point symbol therefore carries 4,096 times the energy of its samples,
and the 48-bit sums saturate at ordinary signal levels. The worked figures
below set the range.

* With I and Q each at an RMS of -18 dBFS (about 4,125), a sample carries
  about 2^25, and a full-band 320 MHz symbol gives
  4,096 x 4,096 x 2^25 = 2^49 in total.
* A single tone of constant amplitude 2^15 gives 2^54 on its own, and no tone
  can reach 2^55.
* A station that spans the full band therefore saturates its sum within its
  first symbol.
* Spread over about 3,980 occupied tones, a 26-tone station gains
  2^49 x 26 / 3,980 (about 2^41.7) per symbol and saturates after about
  3,980 / 52 = 77 symbols.

A saturated sum reads 2^48 - 1 (``0xFFFF_FFFF_FFFF``) until the grid is read
and cleared. The format is fixed by the demand for exact tone power and 48-bit
saturating sums, so this range belongs to the design and is not changed by
the implementation.

5. Acquisition
==============

5.1 Samples
-----------

n counts the sample beats (``s_axis_tuser[0] = 0``) accepted since reset,
starting at 0. x(n) is the sample ``(I, Q)`` and r(n) its reduced form, with
r(k) = 0 for k < 0. Every accepted sample goes to the running correlation and
to the history in both modes. A beat lost in live operation (section 5.8) is
never accepted, so it takes no index and reaches neither.

5.2 Running correlation
-----------------------

The correlation is computed on every sample from reset and never restarted.
All sums are exact integers.

* ``C(n)`` is the sum over k = n-255 to n of ``r(k) * conj(r(k-256))``.
* ``P(n)`` is the sum over k = n-255 to n of ``rI(k)^2 + rQ(k)^2``.
* ``m(n) = max(|Re C|, |Im C|) + (min(|Re C|, |Im C|) >> 1)``.
* ``cond(n)`` is true when ``8*m(n) >= THRESHOLD*P(n)`` and
  ``P(n) >= POWER_MIN``.

5.3 Detection and reference
---------------------------

In SEARCH a counter z holds the number of consecutive samples with cond true.
It starts at 0 when SEARCH is entered and counts from the first sample in
SEARCH, inclusive, so the earliest detection is at the 128th sample in SEARCH.
ENABLE = 0 holds z at 0. When z reaches 128 at sample n_det, the burst is
detected. The burst number (16 bits, wrapping, 1 for the first burst after
reset) is incremented, the acquisition copy of the registers is frozen and
the allocation table is locked. The ingress then enters PLATEAU.

In PLATEAU the fall n_fall is the first n > n_det with cond(n) false. The
reference of the burst is ``R = n_fall - 97``, and every later position is
counted from R. If no fall occurs by ``n_det + 3000``, the detection is
abandoned and SEARCH is entered at the next sample. The burst number stays
incremented, no record is sent, no counter changes and the table is unlocked.
The lock ends once sample n_det + 3000 has been taken. In live operation the
order of a table header against that end is free (interface document,
section 6.8).

The written registers are copied into the acquisition copy in every cycle in
which the ingress is in SEARCH. The copy is frozen from detection until the
ingress returns to SEARCH, and it drives detection, framing, the SIG checks
and LIVE.

After a burst has ended at once because its L-SIG is invalid, the ingress is
in SEARCH again, but z is held at 0 for every sample before R+4352. The RL-SIG
guard interval (R+3840 to R+4095) repeats the end of the L-SIG body at the
correlation's lag of 256 samples, so cond holds over it and would detect the
same burst a second time. By R+4352 the correlation window has passed the
guard interval. No other end needs the hold, because the others come after
the RL-SIG symbol or, for an abandoned detection, have no reference.

5.4 Frequency offset
--------------------

The offset is measured over the two halves of the L-LTF, 1,024 samples apart,
as the exact sum ``F = sum over k = R+1088 to R+1343 of r(k) * conj(r(k-1024))``.
Its angle ``theta = cordic_angle(F)`` is a 16-bit signed
value with 2*pi = 65536, computed as follows.

1. Take ``x = Re F`` and ``y = Im F`` as 28-bit signed values. If x < 0, set
   ``x = -x``, ``y = -y`` and ``z = 32768``, otherwise ``z = 0``.
2. For i = 0 to 15, if y >= 0 set ``(x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])``,
   otherwise ``(x - (y >>> i), y + (x >>> i), z - A[i])``.
3. ``theta`` is ``z mod 65536`` read as a signed 16-bit value.

The constants are ``A[i] = round(65536*atan(2^-i)/(2*pi))``, listed below. The
RTL carries them in a generated file. Because each part of F is at most 2^23
in magnitude, x and y stay below 2^25 with the CORDIC gain, and the RTL's
26-bit CORDIC gives the same theta as the 28 bits above.

====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==
i     0     1     2     3     4    5    6    7   8   9   10  11  12  13  14  15
====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==
A[i]  8192  4836  2555  1297  651  326  163  81  41  20  10  5   3   1   1   0
====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==

5.5 NCO and derotation
----------------------

The NCO phase ``phi(n)`` is 26 bits unsigned, modulo 2^26, with
``phi(R+1400) = 0`` and ``phi(n+1) = phi(n) + theta`` (theta sign-extended).
Every sample from R+1400 on is derotated with the 10-bit table index
``p = phi(n) >> 16``:

* ``c = ctab(p) = round(32767*cos(2*pi*p/1024))`` and
  ``s = stab(p) = round(32767*sin(2*pi*p/1024))``, rounded half away from zero,
* ``yI = sat16((I*c + Q*s + 16384) >>> 15)``,
* ``yQ = sat16((Q*c - I*s + 16384) >>> 15)``,

where ``sat16`` clamps to -32768 to 32767. The table in logic holds the first
octant only (p = 0 to 128, 129 entries of c and s), and the other octants
are folded onto it by symmetry.

5.6 Symbol windows
------------------

Each window is a run of consecutive derotated samples that starts 64 samples
before its symbol body, inside the guard interval. The windows and the tag
kind that travels with each symbol are listed below.

================  ============================  ======  =======
Window            Start n                       Points  Kind
================  ============================  ======  =======
L-LTF             R + 1472                      1024    0 LTF
L-SIG             R + 2752                      1024    1 LSIG
RL-SIG            R + 4032                      1024    2 RLSIG
SIG-A or U-SIG 1  R + 5312                      1024    3 SIG1
SIG-A or U-SIG 2  R + 6592                      1024    4 SIG2
Data symbol i     ``R + 7872 + SKIP + 4352*i``  4096    5 DATA
================  ============================  ======  =======

A symbol's tag (24 bits) holds the kind in [2:0], the last-data-symbol mark in
[3], the data symbol index i in [19:4], the bin
``min(i / BIN_SYMBOLS, BINS - 1)`` in [22:20] and the accumulate flag in [23].
The accumulate flag is 1 when the burst has been accepted, and the power stage
skips a data symbol whose flag is 0.

5.7 Burst length
----------------

The L-SIG result of the SIG decoder comes as soon as L-SIG is decoded. If
L-SIG is invalid (parity or rate), the burst ends at once, with the detection
hold of section 5.3. If it is valid, its LENGTH gives the end sample and the
number of data symbols:

* ``E_end = R + 3840 + 1280*ceil((LENGTH + 3) / 3)``,
* ``N = floor((1280*ceil((LENGTH + 3) / 3) - 3840 - SKIP) / 4352)``, or 0 if
  this is negative. N is 16 bits.

On a reject the burst has no data symbols. On an accept the data symbols
i = 0 to N-1 are framed.

5.8 Waits and lost beats
------------------------

A window needs a FREE buffer at its first sample. Data symbol 0 also needs
the final SIG decision, and it needs grid_busy to be 0 in the output unit.
grid_busy is 1 while the record queue is not empty or a grid readout (with
its clear) is in progress. What happens when one of these is missing depends
on LIVE, as below.

+------------------------------+----------------------------------+--------------------------------------------+
| Missing at the window start  | Replay (LIVE = 0)                | Live (LIVE = 1)                            |
+==============================+==================================+============================================+
| free buffer                  | ``s_axis_tready`` is low until a | ``s_axis_tready`` is low until a buffer is |
|                              | buffer is free                   | free, and every beat offered meanwhile is  |
|                              |                                  | lost                                       |
+------------------------------+----------------------------------+--------------------------------------------+
| SIG decision (data symbol 0) | ``s_axis_tready`` is low until   | the burst is rejected with LATE            |
|                              | the decision is known            |                                            |
+------------------------------+----------------------------------+--------------------------------------------+
| grid_busy = 0 (data          | ``s_axis_tready`` is low until   | the burst is dropped with no data and no   |
| symbol 0)                    | grid_busy falls                  | record, dropped_bursts increments, and the |
|                              |                                  | burst ends at E_end                        |
+------------------------------+----------------------------------+--------------------------------------------+

In live operation the LATE check comes before the grid check, so a burst
that is late and meets a busy grid is rejected with LATE and gets its SIG
record. A burst with N = 0 has no data symbol 0, so in live operation it is
never late. In replay the input still waits at the place of its data symbol 0
(R+7872+SKIP) until the decision, which fixes the sample at which the search
restarts. Samples of a window are never skipped. The window waits for its
buffer, and a live source, which does not wait, loses the beats that it
offers in that time.

A beat is lost when it is offered (``s_axis_tvalid`` = 1) while
``s_axis_tready`` is low in live operation, outside reset and the post-reset
clear. The block never sees a lost beat, whether sample or configuration
word, and each one counts once in dropped_samples. A source at one sample per
3.75 cycles never loses a beat. Every beat, sample or configuration word,
counts toward the live rate of four beats in every 15 cycles. At LANES = 2 a
1024-point symbol arrives every 4,800 cycles against at most about 3,300 for
its transform and readout (2,640 and 256 cycles, and up to about 400 cycles
of SIG decoder stall), and a data symbol every 16,320 cycles against about
13,500 (12,384 and 1,024 cycles, and the pipeline).

The ingress also lowers ``s_axis_tready`` for the short holds of its own
pipeline below. They slow only a replay source, because a source at one
sample per 3.75 cycles never reaches them.

+-----------------------------------------+----------------------------------------------------------+
| Hold                                    | Reason                                                   |
+=========================================+==========================================================+
| samples R+1088 to R+1343 are taken at   | every sample of the offset sum F needs a second cycle    |
| most every other cycle, 256 extra       | for its second product                                   |
| cycles per burst                        |                                                          |
+-----------------------------------------+----------------------------------------------------------+
| sample R+1400 waits until theta is      | the NCO starts only from a known offset                  |
| known                                   |                                                          |
+-----------------------------------------+----------------------------------------------------------+
| the first sample of a window waits      | no sample of a window may wait for room in the fill      |
| until the previous window's last fill   | words once the window has begun                          |
| word has been written                   |                                                          |
+-----------------------------------------+----------------------------------------------------------+
| a configuration word waits, in replay   | register writes and table decisions then fall between    |
| only, until every sample taken before   | the same samples as in the stream                        |
| it has passed detection (at most about  |                                                          |
| 8 cycles)                               |                                                          |
+-----------------------------------------+----------------------------------------------------------+

5.9 End of a burst
------------------

Every burst that is detected has a defined end, at which its table lock is
released. For an accepted burst the ingress returns to SEARCH before the burst
ends, because the walks of its last data symbols are still to come. "At once"
means from the first sample accepted after the result is known. The records
of each outcome are listed in the last column, and the interface document
gives the moment at which each record is formed.

+---------------------+------------------------------------+-----------------------------------+-----------------------------+
| Outcome             | Ingress returns to SEARCH          | Burst ends                        | Records                     |
+=====================+====================================+===================================+=============================+
| detection abandoned | at sample n_det + 3001             | with the return to SEARCH         | none                        |
+---------------------+------------------------------------+-----------------------------------+-----------------------------+
| L-SIG invalid       | at once, with no detection before  | at once                           | SIG record                  |
|                     | R+4352                             |                                   |                             |
+---------------------+------------------------------------+-----------------------------------+-----------------------------+
| rejected            | at E_end, or at once if E_end has  | at E_end, or at once              | SIG record                  |
|                     | passed                             |                                   |                             |
+---------------------+------------------------------------+-----------------------------------+-----------------------------+
| dropped (live, busy | at E_end, or at once if E_end has  | at E_end, or at once              | none, dropped_bursts        |
| grid)               | passed                             |                                   | increments                  |
+---------------------+------------------------------------+-----------------------------------+-----------------------------+
| accepted, N > 0     | from sample R + 7872 + SKIP +      | after the walk of data symbol N-1 | SIG record and grid record  |
|                     | 4352*N - 256, the sample after the |                                   |                             |
|                     | last of data symbol N-1's window   |                                   |                             |
+---------------------+------------------------------------+-----------------------------------+-----------------------------+
| accepted, N = 0     | at once after the decision         | at once after the decision        | SIG record and a grid       |
|                     |                                    |                                   | record of zeros             |
+---------------------+------------------------------------+-----------------------------------+-----------------------------+

Windows whose fill has begun when a burst ends are completed, and their
readouts are taken and ignored.

6. FFT engine
=============

6.1 Passes
----------

The engine computes the N-point DFT (N = 1024 for legacy and SIG symbols,
4096 for data symbols) of the window samples ``v[n] = y(n)``, n = 0 to N-1,
as radix-4 decimation in frequency in P passes (5 for 1024 points, 6 for
4096). Pass p uses ``q = N / 4^(p+1)``. For every block base b (a multiple of
4q) and l = 0 to q-1, it takes ``a = v[b+l]``, ``bb = v[b+l+q]``,
``c = v[b+l+2q]`` and ``d = v[b+l+3q]`` and forms the exact complex sums

* ``z0 = a + bb + c + d``,
* ``z1 = a - j*bb - c + j*d``,
* ``z2 = a - bb + c - d``,
* ``z3 = a + j*bb - c - j*d``,

where j is the imaginary unit. Result m (0 to 3) is
``rhe(z_m * W(m*l*4^p), 14 + s_p)`` and is stored at ``v[b + l + m*q]``. The
complex product is exact, ``re = zr*Cw - zi*Sw`` and ``im = zr*Sw + zi*Cw``,
with ``W(0) = (16384, 0)``. After the last pass DFT bin k lies at
``v[digitrev4(k)]``, the base-4 digit reversal of k over P digits. Tone index
t is k for k < N/2 and k - N otherwise, and ``u = t + N/2`` runs from 0 to
N-1.

6.2 Storage order
-----------------

Below, n(i) is bit i of the index of v, which names the position of a value
through every pass. At fill, bit i of the word address holds n(i+3) and the
lane holds n(2) to n(0). A pass-p group is the four words that differ in the two
word-address bits holding that pass's index pair ``(n(2P-1-2p), n(2P-2-2p))``,
and each butterfly takes one lane of all four words. Passes 2 to P-1 write each
result back to the same word and lane. Passes 0 and 1 move the 32 results of
their group as listed below, so that the pair of every later pass lies in the
word address.

====  ================================  ===============================
Pass  Word address bits                 Lane bits (2, 1, 0)
====  ================================  ===============================
0     (2P-4, 2P-5) get (n(1), n(0))     get (n(2), n(2P-1), n(2P-2))
1     (2P-6, 2P-7) get (n(2), n(2P-3))  get (n(2P-4), n(2P-1), n(2P-2))
====  ================================  ===============================

The finished symbol holds eight consecutive bins per word, with bin k in lane
``k[2:0]`` at the word address below (k11 is bit 11 of k).

+------+----------------------------------------------+
| N    | Word address bits, most significant first    |
+======+==============================================+
| 4096 | bits 8 to 0 = (k11, k10, k8, k3, k5, k4, k7, |
|      | k6, k9)                                      |
+------+----------------------------------------------+
| 1024 | bits 6 to 0 = (k9, k8, k6, k3, k5, k4, k7)   |
+------+----------------------------------------------+

The readout gives the tones in order u = 0 to N-1, four per cycle, so each word
is read once and used over two cycles, with no reorder buffer.

6.3 Schedule and throughput
---------------------------

Each pass reads a group of four words in two cycles, with both macros read
together (512 bits), and writes the results to the same four words in two
later cycles. The butterfly does LANES / 4 radix-4 butterflies per cycle, so
the eight butterflies of a group take 32 / LANES cycles, which is one frame.
Every access keeps to its own offsets in the frame, listed below. An offset
is the cycle in which an access is requested. A read request goes to the macro
port registers at the next edge. A write request first waits one cycle in the
write request registers while its data passes the write data registers
(section 6.4), so it reaches the macro port registers one edge later than a
read.

+-----------------------------+-------------------------+-------------------------+
| Access                      | LANES = 2 (16 cycles)   | LANES = 4 (8 cycles)    |
+=============================+=========================+=========================+
| engine read, two word pairs | offsets 0 and 2         | offsets 0 and 2         |
+-----------------------------+-------------------------+-------------------------+
| engine write request, two   | offsets 12 and 13       | offsets 4 and 5         |
| word pairs                  |                         |                         |
+-----------------------------+-------------------------+-------------------------+
| engine write at the macro   | offsets 13 and 14       | offsets 5 and 6         |
| port                        |                         |                         |
+-----------------------------+-------------------------+-------------------------+
| readout read                | odd cycles              | odd cycles              |
+-----------------------------+-------------------------+-------------------------+
| fill word write request     | every cycle except the  | every cycle except the  |
|                             | two engine write        | two engine write        |
|                             | requests                | requests                |
+-----------------------------+-------------------------+-------------------------+

The engine reads on even offsets and the readout on odd cycles, so the two
never meet in the network read register. The engine's writes take the macro
port at offsets on which it never reads, and the readout and the fill always
work on the other buffer. A buffer's fill starts only once the buffer is
free, which it becomes after its readout's last read, so a fill write never
meets a readout read of the same buffer, in replay and live operation alike.
The fill is held off in the two write request cycles of every group. The
readout reads one word every two cycles at full rate.

Each pass reads the words that the previous pass wrote. The last write request
of a pass comes at offset 13 (LANES = 2) or 5 (LANES = 4), and the macro takes
that write at the first edge of the next frame. The next pass requests its
first read at offset 0 of that frame at the earliest, so the read reaches the
macro two edges after the write. A newly filled buffer is ordered in the same
way. The engine's first read request comes at least two cycles after the last
fill request and reaches the macro one edge after the fill's write.

The cycle counts below are measured in simulation at both values of LANES.
The block uses LANES = 2, at which the workload run reports 12,384 cycles per
4096-point data symbol. A pass of G groups takes one frame per group and 16
cycles more, which drain the pipeline and settle the next shift.

+--------------------------------------+--------------------+--------------------+
| Item                                 | LANES = 2          | LANES = 4          |
+======================================+====================+====================+
| one pass of G groups                 | 16*G + 16          | 8*G + 16           |
+--------------------------------------+--------------------+--------------------+
| one pass of a 4096-point symbol      | 2,064              | 1,040              |
| (G = 128)                            |                    |                    |
+--------------------------------------+--------------------+--------------------+
| 4096-point symbol (6 passes)         | 12,384             | 6,240              |
+--------------------------------------+--------------------+--------------------+
| 1024-point symbol (5 passes, G = 32) | 2,640              | 1,360              |
+--------------------------------------+--------------------+--------------------+
| readout of 4,096 tones               | 1,024              | 1,024              |
+--------------------------------------+--------------------+--------------------+
| limit for a 4096-point symbol,       | 13,350             | 7,200              |
| 24,600 / LANES + 1,050               |                    |                    |
+--------------------------------------+--------------------+--------------------+

The requirements give about 24,600 / LANES + 1,000 cycles. The
specification's limit reads "about" as 1,050, and 12,384 also meets the
requirements' own figure of 13,300.

In replay the next fill of a buffer (4,352 samples with guard interval)
follows its readout, and 1,024 + 4,352 is below 12,384, so the engine sets
the symbol rate. Live data symbols arrive every 16,320 cycles and legacy
symbols every 4,800.

6.4 Network latencies
---------------------

A buffer read reaches the read group register, which is the butterfly's input
register, in three cycles. The address register at the hub launches at edge 0,
the macro captures the address at edge 1, the data is captured in the network
read register at edge 2, and the permutation writes it into the read group
register at edge 3. An assertion in the RTL checks this latency in every bench
run.

A write is requested in the cycle before edge 0, like a read. At edge 0 the
pair and fill selects of each macro are registered, the fill register takes
the fill word, and the request and its address enter the macro's write request
register. In the next cycle the selects choose the macro's word from the write
group register or the fill register, and the macro's own write data register
takes it at edge 1, as the macro port registers take the request. The write
data register drives the macro pins with no logic in between, and the macro
takes the write at edge 2, one edge later than a read requested in the same
cycle. The selects are set only for the buffer that the engine writes, and a
buffer whose selects are clear takes the fill word. The RTL holds a copy of
the two selects for every macro and every two lanes. Synthesis merges the
copies of one buffer, which hold the same bit, so each buffer is left with one
register of each select. Because the selects of the two buffers differ,
synthesis keeps all four write data registers. An assertion in the RTL checks
in every bench run that the macro port registers take each write exactly two
edges after its request and that no read request of a macro meets a waiting
write. The network has no multicycle or false-path exception.

Reset clears the enable bits of the write request registers and of the macro
port registers. The data, address, select and write data registers have no
reset. A write whose request was registered before the first reset edge, but
which had not reached the port registers, is dropped. A write already in the
port registers at the first reset edge completes at that edge. The buffers'
contents are undefined after a reset, and both buffers are free.

6.5 Engine parts
----------------

The parts of the engine and the network are built as listed below.

+----------------------+-------------------------------------------------------------+
| Part                 | Implementation                                              |
+======================+=============================================================+
| read group register  | one shift chain per word pair and macro, 1,152 bits in all. |
|                      | The next group's first pair is loaded two lanes behind the  |
|                      | group in the butterfly.                                     |
+----------------------+-------------------------------------------------------------+
| write group register | one group (1,024 bits) and a 64-bit side register. The      |
|                      | permutations of passes 0 and 1 are applied as the results   |
|                      | enter it.                                                   |
+----------------------+-------------------------------------------------------------+
| write data registers | one 256-bit register per buffer macro (1,024 bits), which   |
|                      | takes engine results and fill words and drives the macro's  |
|                      | write data pins. A write request register per macro (an     |
|                      | enable and an 8-bit address, 36 bits in all) delays each    |
|                      | write request by one cycle to match.                        |
+----------------------+-------------------------------------------------------------+
| readout buffer       | three words, which cover the three cycles from a read to    |
|                      | its arrival. A read is issued on credits from the           |
|                      | registered occupancy, which keeps the consumer's ready away |
|                      | from the macro ports.                                       |
+----------------------+-------------------------------------------------------------+
| twiddle table        | first octant of the 4096-point circle, 513 entries, three   |
|                      | lookups per cycle. The fold into the octant, the lookup and |
|                      | the Booth digits take one stage each, so the butterfly      |
|                      | has seven stages from its input register to its output      |
|                      | register.                                                   |
+----------------------+-------------------------------------------------------------+
| multipliers          | radix-4 Booth, two pipeline stages                          |
+----------------------+-------------------------------------------------------------+
| pass shift           | peak flags taken from the rounded results of each pass. The |
|                      | shift of pass 0 comes from the peak measured in the fill.   |
+----------------------+-------------------------------------------------------------+

The engine's clock gate drives the butterfly, the read chains and the write
group register (section 9.4). The write data and write request registers run
on the free-running clock, because they also take fill words while the engine
is idle.

7. SIG decoder
==============

The decoder takes the readouts of the kinds LTF to SIG2. The primary channel
is centred on the 1024-point tone ``t_c = -480 + 64*PRIMARY``, and
``Y(k)`` is the readout tone ``t_c + k`` for k = -32 to 31. Other tones are
ignored. The exponents of the symbols differ and do not affect the result.
An LTF readout starts a new burst in the decoder and drops any decoding of
the previous burst that is not finished.

7.1 Channel estimate and demapping
----------------------------------

* ``H(k) = Y_LTF(k) * L(k)`` for k = +-1 to +-26, with the L-LTF values L(k)
  of +-1 from IEEE Std 802.11-2020, *IEEE Standard for Information
  Technology, Part 11: Wireless LAN Medium Access Control (MAC) and Physical
  Layer (PHY) Specifications*, clause 17.3.3 (PHY preamble).
* ``H(+-27) = H(+-28) = H(+-26)``, taken on the same side.
* ``bit(k) = 1`` if ``Re Y(k)*Re H(k) + Im Y(k)*Im H(k) > 0``, otherwise 0.

The decoder forms the exact sum of products against the stored L-LTF tone
and then applies the sign of L(k). This gives the same bit as H and cannot
overflow.

7.2 Deinterleaving
------------------

The interleaver is that of IEEE Std 802.11-2020, clause 17.3.5.7 (Data
interleaving), with the column counts below. The data tones in ascending k give
the received positions j, and coded bit i was sent at position j.

+---------------+---------------------------------------+--------------------------------+
| Symbols       | Data tones                            | Position of coded bit i        |
+===============+=======================================+================================+
| L-SIG, RL-SIG | 48, k = -26 to 26 except 0, +-7, +-21 | ``3*(i mod 16) + floor(i/16)`` |
+---------------+---------------------------------------+--------------------------------+
| SIG1, SIG2    | 52, k = -28 to 28 except 0, +-7, +-21 | ``4*(i mod 13) + floor(i/13)`` |
+---------------+---------------------------------------+--------------------------------+

The 52 coded bits of SIG1 followed by the 52 of SIG2 form one block of 104.

7.3 Viterbi decoder
-------------------

The code has K = 7 and rate 1/2, with g0 = 133 (octal) sent first and
g1 = 171 second. For input ``b_n`` and state ``s = (b_{n-1} .. b_{n-6})``, with
``b_{n-1}`` in bit 5 of s:

* ``A = b_n ^ b_{n-2} ^ b_{n-3} ^ b_{n-5} ^ b_{n-6}``,
* ``B = b_n ^ b_{n-1} ^ b_{n-2} ^ b_{n-3} ^ b_{n-6}``,
* the next state is ``s' = (b_n << 5) | (s >> 1)``.

The branch metric is the Hamming distance of (A, B) to the two received bits.
Path metrics are 8 bits unsigned and start at 0 for state 0 and 64 for every
other state, which cannot overflow. The new metric of s' is the minimum over
its two predecessors ``s = ((s' << 1) & 63) | x``, and on a tie the
predecessor with x = 0 wins. After the last step the path is traced back from
state 0. The decoder gives 24 bits for L-SIG and RL-SIG and 52 bits for SIG-A
or U-SIG, bit 0 first.

The decoder has 8 ACS units, which take 16 cycles per trellis step, and a
survivor store of 17 columns of 64 bits. A block longer than the store is
decoded in passes. Each pass runs the trellis again from the start metrics
and traces back its 17 newest steps, or down to step 0 in the last pass, and
the next pass ends just before the steps already decoded. The passes run 52,
35 and 18 steps for SIG-A or U-SIG and 24 and 7 steps for L-SIG and RL-SIG.
The result is bit-exact to a full traceback.

7.4 Fields and checks
---------------------

The L-SIG bits are RATE in [3:0] (bit 0 is R1), reserved in [4], LENGTH in
[16:5] (bit 5 is the least significant), parity in [17] and tail in [23:18].
The checks and the decision follow.

+-----------+------------------------------------------------------------------------+
| Check     | Rule                                                                   |
+===========+========================================================================+
| parity_ok | the XOR of bits 0 to 17 is 0                                           |
+-----------+------------------------------------------------------------------------+
| rate_ok   | R1 to R4 are 1, 1, 0, 1                                                |
+-----------+------------------------------------------------------------------------+
| valid     | parity_ok and rate_ok, sent to the ingress as soon as L-SIG is decoded |
+-----------+------------------------------------------------------------------------+
| rl_match  | the 24 RL-SIG bits equal the 24 L-SIG bits                             |
+-----------+------------------------------------------------------------------------+
| crc_ok    | the CRC of bits 0 to 41 of the 52 equals bits 42 to 45                 |
+-----------+------------------------------------------------------------------------+
| format_ok | by FORMAT and LENGTH mod 3, as below                                   |
+-----------+------------------------------------------------------------------------+
| accept    | valid, rl_match, crc_ok and format_ok, and not TABLE_OPEN              |
+-----------+------------------------------------------------------------------------+

The CRC is the HT-SIG CRC of IEEE Std 802.11-2020, clause 19.3.9.4.4 (CRC
calculation for HT-SIG). Its shift register c7 to c0 is preset to ones, the
generator is x^8 + x^2 + x + 1, the output is complemented and c7 comes first.
The 4-bit CRC is the first four output bits. LENGTH mod 3 gives the kind of
SIG field, which is HE-SIG-A of IEEE Std 802.11ax-2021, clause 27, or U-SIG of
IEEE Std 802.11be-2024, clause 36. The format rules are listed below.

+--------+--------+----------------------------------------------------------------+
| FORMAT | Burst  | format_ok                                                      |
+========+========+================================================================+
| 0      | HE TB  | LENGTH mod 3 = 1 and bit 0 = 0                                 |
+--------+--------+----------------------------------------------------------------+
| 1      | HE MU  | LENGTH mod 3 = 2                                               |
+--------+--------+----------------------------------------------------------------+
| 2      | EHT TB | LENGTH mod 3 = 0, bits 2 to 0 = 0, bit 6 = 1 and bits 27 to 26 |
|        |        | = 0                                                            |
+--------+--------+----------------------------------------------------------------+
| 3      | EHT MU | LENGTH mod 3 = 0, bits 2 to 0 = 0 and bit 6 = 0                |
+--------+--------+----------------------------------------------------------------+

When L-SIG is invalid, the decision comes with the L-SIG result and gives
LENGTH and LENGTH mod 3 as 0. The remaining SIG readouts of the burst are
taken and ignored until the next LTF. In live operation a burst whose
decision is not known when its data symbol 0 starts is rejected with LATE
instead (section 5.8). A burst with N = 0 has no data symbol 0 and is never
late.

7.5 Latencies
-------------

The decoder's measured latencies are listed below against the design target.
The decoder may stall a readout while its estimate store, a ring of 208
slots, is full. The stall stays inside the block and is counted in the
1024-point figures of section 5.8.

+------------------------------------------------+----------------+--------+
| Item                                           | Measured       | Target |
+================================================+================+========+
| L-SIG result after the end of the L-SIG        | at most 516    |        |
| readout                                        | cycles         |        |
+------------------------------------------------+----------------+--------+
| SIG decision after the end of the SIG2 readout | at most 1,720  | 3,000  |
|                                                | cycles         |        |
+------------------------------------------------+----------------+--------+
| stall of one SIG readout                       | up to about    |        |
|                                                | 400 cycles     |        |
+------------------------------------------------+----------------+--------+

8. Power stage
==============

The power stage takes the readouts of data symbols whose accumulate flag is
set (symbol i, bin b, exponent e, tones u = 0 to 4095) and skips the others.
The tone power p(u) is formed as in section 4, four tones per cycle.

The walk gives every tone one entry of the allocation table. With
``ptr(-1) = 0``, ``ptr(u)`` is the smallest j >= ``ptr(u-1)`` for which
j >= count or ``start_j + length_j > u``. Tone u belongs to row
``station_j`` (148 if ``station_j`` >= 148) when j < count and
``start_j <= u``, and to row 148 otherwise. Entries are meant to be sorted and
disjoint, and the rule defines the result for any table. The walk starts
again at entry 0 for every accepted data symbol and takes the table's entry
count at that moment. Entries are fetched from the allocation macro four
ahead of the walk.

A segment is a maximal run of consecutive tones with the same entry and the
same covered state. Each segment gives one grid update of (row, bin,
saturating sum of its tone powers). At most one segment closes per cycle, and
the readout is stalled while more than one closes in one group of four tones.
Each square is reduced to two carry-save rows and registered, and the four
rows of a tone are reduced to two in the next stage.
The stage sums the unscaled powers ``I^2 + Q^2`` of a segment exactly, then
shifts the sum left by 2e and saturates it once when the segment closes.
Because no term is negative, this gives the same result as saturating
each tone.

For every symbol, every row that receives at least one tone gets
``sum = min(sum + segment sum, 2^48 - 1)``, and its count becomes
``min(count + 1, 65535)`` at its first update in the symbol. A 149-bit touched
vector, cleared at each data symbol, marks the first update. The power stage
signals that the burst is done when the grid takes the last update of the
symbol with the last-data-symbol mark, which carries the burst's done mark.

9. Clocking and reset
=====================

9.1 Clock
---------

The block has one clock, ``clk``, at 1.2 GHz from the digitizer's
synthesizer. The clock tree is rooted at the clk pin in the middle of the
hub's south edge. Every SRAM macro is clocked ahead of the flip-flops that
talk to it. The lead meets the macros' 50 ps input hold without rows of hold
buffers at their pin edges, and each picosecond of it is taken from the
macro's write paths and given to its read paths.

Each macro's lead is therefore set at the clock tree from its own worst read
and write slacks at SS. The tree first hangs every macro 60 ps ahead of the
mean arrival at its registers, then moves each lead by half the difference
between its write and its read slack, so that the two come out equal. The
lead is held between 30 ps and 120 ps. Below 30 ps it no longer covers most
of the input hold, and above 120 ps the macro's tap lies on the tree's trunk,
whose arrival steps are too coarse to aim at. The project's clock-skew check
holds every macro to that range, on a routed database with the extraction of
its final stage. The tree aims 15 ps inside the range, between 45 ps and
105 ps, since its taps' arrivals come in steps and routing moves a lead
further (below). Once a macro hangs on its tap, its own buffer and its feed
take the pair of threshold-voltage flavours that brings the lead nearest to
its aim; up to r30 the tree aimed at the range's ends, and
u_fft.u_buf1_m1, aimed at 120 ps, came out at 134.8 ps. The tree aims with placement parasitics, and the routed
leads moved from its aim by -17 to +70 ps on r19 (u_fft.u_buf1_m0 at
184.9 ps, u_grid.u_bank1 at 162.1 ps and u_grid.u_bank2 at 137.0 ps after
extraction) and by -15 to +75 ps on r29. The ECO stage on the routed
database therefore measures each lead again on the extraction and moves a
macro's own clock buffer one threshold-voltage flavour slower where the lead
is above 115 ps, or faster where it is below 35 ps, if the design's worst
setup, worst hold and hold TNS do not get worse. One flavour moves a lead
by 6 to 11 ps at SS, so a lead more than about 10 ps outside the range
stays outside. With a buffer at every macro's clock pin, the aim inside the
range and the flavour step at the tree, r31's and r32's routed leads moved by -15.4
to +14.3 ps from the tree's estimate and lay within 44.9 to 106.0 ps after
the ECO stage, which moved one of them (u_grid.u_bank0, 116.0 to 106.0
ps). r33, with the same tree, lay within 48.7 to 108.2 ps after the ECO
stage, which moved the same macro (118.2 to 108.2 ps). r39, the current
layout, lies within 38.8 to 96.3 ps, and its ECO stage moved none.

Each macro takes its clock through a buffer of its own at its clock pin,
fed by a second buffer that stands beside the driver of its tap, so that the
tap sees one buffer input and the long wire runs between the two buffers. A
macro behind a clock gate has a copy of that gate at the macro, between the
feed and its own buffer. Up to r30 a macro without a gate had one buffer, at
the tap, which drove the long wire into the clock pin; those leads grew by up
to 52.7 ps from the tree's estimate once routed (u_fft.u_buf1_m1 on r28, 155
um of wire and 186 ps of slew at its pin at SS), while the macros with a
buffer at the pin moved by -13.7 to +10.5 ps (r28, r29). The enable path into the copy has the cycle less the time by which
the copy's clock pin leads the registers, 150 to 260 ps in r19's trial, where
a copy beside an early tap lost more than 300 ps and missed by 67 ps.

The slacks of the first routed layout (r14, extracted, SS) show why one lead
does not serve every macro. The buffer macros' write paths missed while their
reads had hundreds of picoseconds to spare, and the grid banks were the other
way round.

+-------------------------+------------+-------------+--------------------+
| Macro                   | Read slack | Write slack | Lead from the      |
|                         | (ps)       | (ps)        | rule (ps)          |
+=========================+============+=============+====================+
| ``u_fft.u_buf0_m0``     | 403.7      | -73.1       | 30 (lower bound)   |
+-------------------------+------------+-------------+--------------------+
| ``u_fft.u_buf0_m1``     | 319.9      | -89.5       | 30 (lower bound)   |
+-------------------------+------------+-------------+--------------------+
| ``u_fft.u_buf1_m0``     | 199.0      | 2.9         | 30 (lower bound)   |
+-------------------------+------------+-------------+--------------------+
| ``u_fft.u_buf1_m1``     | 215.7      | -68.4       | 30 (lower bound)   |
+-------------------------+------------+-------------+--------------------+
| ``u_grid.u_bank0``      | 12.7       | 194.7       | 120 (upper bound)  |
+-------------------------+------------+-------------+--------------------+
| ``u_grid.u_bank1``      | 23.1       | 224.3       | 120 (upper bound)  |
+-------------------------+------------+-------------+--------------------+
| ``u_grid.u_bank2``      | 54.5       | 196.1       | 120 (upper bound)  |
+-------------------------+------------+-------------+--------------------+
| ``u_grid.u_bank3``      | 63.9       | 181.7       | 119                |
+-------------------------+------------+-------------+--------------------+
| ``u_ingress.u_history`` | 465.5      | 511.5       | 83                 |
+-------------------------+------------+-------------+--------------------+
| ``u_power.u_alloc``     | 562.9      | 346.3       | 30 (lower bound)   |
+-------------------------+------------+-------------+--------------------+

The rule's leads in this table start from 60 ps. The tree applies the rule
to the slacks of the layout at hand, with placement parasitics, so the
leads of a run are those in its own clock-tree log.

9.2 Reset
---------

``rst_n`` is synchronous and active low. It is sampled by one port register,
``reset_sync_n``, which feeds one reset register per unit (active high):
``reset_ingress``, ``reset_config``, ``reset_fft``, ``reset_sig``,
``reset_power``, ``reset_grid`` and ``reset_output``. Every unit therefore
leaves reset on the same edge. The block has a single clock domain, so a reset
always resets every unit.

Both stream ports are gated by the port register and by the unit's own reset
register:

* ``s_axis_tready = ingress_ready & reset_sync_n & ~reset_ingress``,
* ``m_axis_tvalid = output_valid & reset_sync_n & ~reset_output``.

The same two conditions gate ``s_axis_tvalid`` into the ingress and
``m_axis_tready`` into the output unit. A unit therefore never sees a
handshake while its port is closed.

No transfer therefore completes from the first edge after the one at which
rst_n is sampled low until the units have left reset, even for a reset of one
cycle. The sequence for a reset sampled low at edge k and high at edge j
follows.

+------+--------------------------------+--------------------------------------------+
| Edge | Registers after the edge       | Ports in the following cycle               |
+======+================================+============================================+
| k    | ``reset_sync_n`` = 0           | both gated low, no transfer at edge k+1    |
+------+--------------------------------+--------------------------------------------+
| k+1  | unit resets = 1                | gated low                                  |
+------+--------------------------------+--------------------------------------------+
| j    | ``reset_sync_n`` = 1           | still gated by the unit resets             |
+------+--------------------------------+--------------------------------------------+
| j+1  | unit resets = 0, units begin   | ``s_axis_tready`` low until the clear ends |
|      | the clear                      |                                            |
+------+--------------------------------+--------------------------------------------+

For a one-cycle reset j = k+1, so the unit resets are high for exactly one
cycle and the ports stay low throughout.

9.3 State after reset
---------------------

After reset the history macro and the four grid banks are written with zeros,
all in parallel in 256 cycles, and ``s_axis_tready`` stays low until both are
done. The interface document (section 6.5) gives the cycle at which it
rises. The registers return to their reset values, the table's entry count is
0, every counter is 0, the burst number is 0, and the configuration parser
drops configuration words until one carries the first-word mark. A record
that was being sent is cut without TLAST, and the records waiting in the
queue are lost.

9.4 Clock gates
---------------

Clock gates are instances of ``rupa_clock_gate`` (ports ``clk``, ``enable``,
``test_enable``, ``gated_clk``), which holds the kit cell ICGx1_ASAP7_75t_R.
The test enable of every gate is ``scan_en``. The enable of every gate is the
functional enable or the unit's reset, because a flip-flop behind a closed
gate would miss its synchronous reset. One simulation starts every enable
flip-flop at 0 to show this, since a four-state simulation treats an unknown
gated clock as toggling. The three gates and their domains are listed below.

+--------------------------+--------------------------------+----------------------------+------------------------------+
| Gate                     | Functional enable              | Gated clock                | Free-running clk             |
+==========================+================================+============================+==============================+
| ``u_fft.u_clock_gate``   | the engine is busy             | butterfly, read chains,    | network read register, fill  |
|                          |                                | write group register       | register, write data and     |
|                          |                                |                            | write request registers,     |
|                          |                                |                            | readout buffer, buffer       |
|                          |                                |                            | macros, control              |
+--------------------------+--------------------------------+----------------------------+------------------------------+
| ``u_power.u_clock_gate`` | a table write, or work in the  | the whole stage with       | the register that holds      |
|                          | stage that the grid does not   | ``u_alloc``                | whether work was in the      |
|                          | stall, held one cycle longer   |                            | stage                        |
|                          | by a free-running register     |                            |                              |
+--------------------------+--------------------------------+----------------------------+------------------------------+
| ``u_grid.u_clock_gate``  | the post-reset clear, an       | the whole grid with its    | none                         |
|                          | update offered or in the       | four banks                 |                              |
|                          | pipeline, a readout            |                            |                              |
+--------------------------+--------------------------------+----------------------------+------------------------------+

10. Scan
========

The design has full scan with 16 chains between ``scan_in[i]`` and
``scan_out[i]``. The flow's own script swaps the flip-flops for scan
flip-flops, stitches the chains by placement and balances them to within one
flip-flop. In the RTL the scan ports exist, ``scan_in`` is unused and
``scan_out`` is tied low, and the scan ports and ``scan_en`` are listed as
inserted for sign-off. In shift mode ``scan_en`` is 1 and every clock gate is
open. The SRAM macros are not part of the chains.

The shift mode is signed off with ``scan_en`` free, so its tree from the pin
to the SE pins of the scan flip-flops and the test enables of the clock gates
is timed against the shift budget of section 11.1. The func mode holds it
at 0.

11. Timing budgets
==================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V,
0 C), with 5% OCV, an uncertainty of 25 ps for setup and 8 ps for hold, and a
10% derate on the typical-only SRAM views. No path has a multicycle or false
path exception. The flow's own constraints give ``scan_en`` six functional
cycles from an input delay of 2.0 ns, which equals its shift budget.

11.1 Ports
----------

The port budgets are the specification's, counted from the mean clock arrival
at the block's registers, with minimum delays of 0. The part of the cycle left
inside the block is the period less the outside delay and the setup
uncertainty.

+--------------------------------------+-------+--------------+-------------+
| Ports                                | Mode  | Outside (ps) | Inside (ps) |
+======================================+=======+==============+=============+
| ``s_axis_tdata``, ``tuser``,         | func  | 330          | 478         |
| ``tlast``, ``tvalid`` (in)           |       |              |             |
+--------------------------------------+-------+--------------+-------------+
| ``s_axis_tready`` (out)              | func  | 330          | 478         |
+--------------------------------------+-------+--------------+-------------+
| ``m_axis_tdata``, ``tuser``,         | func  | 300          | 508         |
| ``tlast``, ``tvalid`` (out)          |       |              |             |
+--------------------------------------+-------+--------------+-------------+
| ``m_axis_tready`` (in)               | func  | 300          | 508         |
+--------------------------------------+-------+--------------+-------------+
| ``rst_n``, ``scan_in``,              | func  | 417          | 392         |
| ``scan_out``                         |       |              |             |
+--------------------------------------+-------+--------------+-------------+
| every port                           | shift | 2,000        | 2,975       |
+--------------------------------------+-------+--------------+-------------+

``scan_en`` has the shift budget alone. The func constraints give it the delay
of the last func row, as the specification's limits ask of every port, but
they hold it at 0, so that delay times no path. Its routed tree reaches the
16,464 SE pins (16,453 scan flip-flops and 11 clock gates) in 103.6 to 1,228.8
ps at SS and 49.4 to 683.9 ps at FF, without derates (run r39), and the shift
mode's sign-off gives it +1,468 ps of setup at SS and +10.1 ps of hold at FF.

``s_axis_tready`` and ``m_axis_tvalid`` leave from a three-input AND of
flip-flop outputs, and the stream inputs go straight to registers, so both
streams keep most of their inside budget for wire.

11.2 Internal cycles
--------------------

The tightest planned paths at SS are listed below. The read cycle and the grid add
are counted without the credit of the early macro clock, which adds 60 ps to
their margins. The write data cycle counts that clock against it.

+----------------------------------------+------+--------------+--------------+--------------+-------+
| Item                                   | Read | Write data   | Write select | Write data   | Grid  |
|                                        |      | via selects  | pins         | and address  | add   |
+========================================+======+==============+==============+==============+=======+
| launch clock-to-output (macro with     | 240  | 100          | 100          | 100          | 240   |
| derate, or register and derates)       |      |              |              |              |       |
+----------------------------------------+------+--------------+--------------+--------------+-------+
| select fan-out to 512 multiplexers     |      |              | 100          |              |       |
| (buffer tree)                          |      |              |              |              |       |
+----------------------------------------+------+--------------+--------------+--------------+-------+
| wire, up to 160 um buffered            | 300  | 300          | 300          | 300          |       |
+----------------------------------------+------+--------------+--------------+--------------+-------+
| buffer select, pair and fill selects   | 35   | 150          | 75           |              | 40    |
| (data through them, or select to       |      |              |              |              |       |
| output), or bypass select              |      |              |              |              |       |
+----------------------------------------+------+--------------+--------------+--------------+-------+
| 48-bit saturating add                  |      |              |              |              | 230   |
+----------------------------------------+------+--------------+--------------+--------------+-------+
| capture setup (register, or macro with | 20   | 20           | 20           | 55           | 25    |
| derate)                                |      |              |              |              |       |
+----------------------------------------+------+--------------+--------------+--------------+-------+
| setup uncertainty                      | 25   | 25           | 25           | 25           | 25    |
+----------------------------------------+------+--------------+--------------+--------------+-------+
| early macro clock                      |      |              |              | 60           |       |
+----------------------------------------+------+--------------+--------------+--------------+-------+
| total (ps)                             | 620  | 595          | 620          | 540          | 560   |
+----------------------------------------+------+--------------+--------------+--------------+-------+
| margin of 833 ps                       | 213  | 238          | 213          | 293          | 273   |
+----------------------------------------+------+--------------+--------------+--------------+-------+

The read cycle runs from the buffer macro to the network read register. The
write select cycle has two paths into the write data register: the data from
the write group register and the fill register through the pair and fill
selects, and the select registers' own path to the multiplexers' select pins.
Synthesis merges the copies of each buffer's selects, so one register drives
512 select pins through a buffer tree. The write data cycle runs from the write data register to the
macro pins, and the address and enable take the same route from the macro port
registers at the hub in the same cycle. Each write cycle is counted with the
whole wire between the hub and the macro, so it holds wherever placement puts
the write data register along that route. The grid add runs from the bank's
read data through the bypass select and the add to the sum register. If placed
timing misses on one of them, its RTL is restructured first.

12. Floorplan
=============

12.1 Outline
------------

The outline is an L whose bounding box is about 1.1 to 1, with its northeast
quarter notched for the capture controller's record-memory macros. It is
sized from the cell and macro areas at a utilization of 46%, counted as
standard cells and macros over the L. The method is shown below at the two
planned cell counts.

+------------------------------------------+--------------+------------------+
| Item                                     | Planned,     | Planned,         |
|                                          | 50,000 cells | 61,000 cells     |
+==========================================+==============+==================+
| standard cells at 0.16 um2 each, plus    | 9,200 um2    | 11,224 um2       |
| 15% for scan and repair                  |              |                  |
+------------------------------------------+--------------+------------------+
| macros (4 x 2,793 + 1,404 + 4 x 702 +    | 15,737 um2   | 15,737 um2       |
| 351)                                     |              |                  |
+------------------------------------------+--------------+------------------+
| L area at 46%                            | 54,210 um2   | 58,610 um2       |
+------------------------------------------+--------------+------------------+
| bounding box (4/3 of the L)              | 72,280 um2   | 78,150 um2       |
+------------------------------------------+--------------+------------------+
| bounding box at 1.1 to 1                 | 282 x 256 um | 293 x 267 um     |
+------------------------------------------+--------------+------------------+
| notch                                    | 141 x 128 um | 146.5 x 133.5 um |
+------------------------------------------+--------------+------------------+

The outline was sized by the same method from the measured cell area of the
LANES = 2 netlist. The first synthesis (run record "r01 Trial synthesis")
measured 14,036 um2 of standard cells in the flow mapping at LANES = 4, and
the unit syntheses give about 74,000 cells at LANES = 2, above both planned
counts. The outline is fixed at RTL freeze with the corners below, in um,
counter-clockwise from the origin. It never grows.

+--------+----------+----------+
| Corner | x        | y        |
+========+==========+==========+
| 1      | 0        | 0        |
+--------+----------+----------+
| 2      | 316.008  | 0        |
+--------+----------+----------+
| 3      | 316.008  | 143.640  |
+--------+----------+----------+
| 4      | 158.004  | 143.640  |
+--------+----------+----------+
| 5      | 158.004  | 287.280  |
+--------+----------+----------+
| 6      | 0        | 287.280  |
+--------+----------+----------+

The bounding box is 316.008 x 287.28 um (90,783 um2, 1.10 to 1), the notch
158.004 x 143.64 um (22,696 um2) and the L 68,087 um2. The core lies 1.08 um
inside every edge. Utilization is measured over the L by the project's own
script, because the sign-off figure counts the bounding box. The die is drawn
as the L polygon, and the abstract LEF gives the L.

12.2 Regions
------------

The regions follow the data flow. With the origin at the southwest corner and
the first bounding box, they are placed as below.

+-----------+----------------------------+----------------------------------------------------------------+
| Region    | Extent (um)                | Contents                                                       |
+===========+============================+================================================================+
| Hub       | x 0 to 141, y 0 to 128     | permutation network and butterfly toward the inner corner,     |
|           |                            | twiddle table, FFT control at the east side, ingress and       |
|           |                            | configuration at the west side                                 |
+-----------+----------------------------+----------------------------------------------------------------+
| South arm | x 141 to 282, y 0 to 128   | ``u_buf0_m0`` and ``u_buf0_m1``, readout cluster (power stage, |
|           |                            | grid banks, allocation table, output) at the east end          |
+-----------+----------------------------+----------------------------------------------------------------+
| West arm  | x 0 to 141, y 128 to 256   | ``u_buf1_m0``, ``u_buf1_m1``, ``u_history``, SIG decoder       |
+-----------+----------------------------+----------------------------------------------------------------+
| Notch     | x 141 to 282, y 128 to 256 | outside the block                                              |
+-----------+----------------------------+----------------------------------------------------------------+

At the planned 61,000 cells and the larger outline each quarter is
19,560 um2. The hub then holds about 45,500 cells (8,370 um2, 43%), the south
arm 8,750 um2 of macros and 9,500 cells (54% together) and the west arm
6,990 um2 of macros and 6,000 cells (41% together).

12.3 Macros
-----------

No macro is turned by 90 degrees. The macros' supply pins are horizontal M4
strips, which only vertical M5 straps can cross, and their signal pins are M4
stubs on the west edge of the unturned cell. The placement is listed below.

+--------------------------+-----------+-------------+--------------------------------------------------------------+
| Macro                    | Region    | Orientation | Placement                                                    |
+==========================+===========+=============+==============================================================+
| ``u_fft.u_buf0_m0``      | south arm | R0          | flush with the south edge, nearest the hub, pins facing west |
|                          |           |             | onto a 10 um channel at the hub                              |
+--------------------------+-----------+-------------+--------------------------------------------------------------+
| ``u_fft.u_buf0_m1``      | south arm | R0          | flush with the south edge, east of ``u_buf0_m0``, pins       |
|                          |           |             | facing west onto a 10 um channel between the two             |
+--------------------------+-----------+-------------+--------------------------------------------------------------+
| ``u_fft.u_buf1_m0``      | west arm  | MY          | lower edge on the hub boundary, pins facing east onto its    |
|                          |           |             | own 20 um channel                                            |
+--------------------------+-----------+-------------+--------------------------------------------------------------+
| ``u_fft.u_buf1_m1``      | west arm  | MY          | east of ``u_buf1_m0``, lower edge on the hub boundary, pins  |
|                          |           |             | facing east onto its own 20 um channel                       |
+--------------------------+-----------+-------------+--------------------------------------------------------------+
| ``u_ingress.u_history``  | west arm  | MY          | at the west edge above the ingress, lower edge on the hub    |
|                          |           |             | boundary, pins facing east onto a 10 um channel              |
+--------------------------+-----------+-------------+--------------------------------------------------------------+
| ``u_grid.u_bank0`` to    | south arm | MY and R0   | two columns of two at the east end, flush with the south     |
| ``u_bank3``              |           |             | edge, the west column mirrored (MY) and the east column      |
|                          |           |             | unturned (R0), so that both face a common channel of about   |
|                          |           |             | 15 um that holds the update logic                            |
+--------------------------+-----------+-------------+--------------------------------------------------------------+
| ``u_power.u_alloc``      | south arm | MY          | above the grid banks, pins facing east toward the power      |
|                          |           |             | stage                                                        |
+--------------------------+-----------+-------------+--------------------------------------------------------------+

Along each arm the widths add up as follows. In the south arm a 10 um channel,
``u_buf0_m0`` (33.25 um), a 10 um channel and ``u_buf0_m1`` (33.25 um) leave
54.5 um for the readout cluster, whose banks need 2 x 16.72 + 15 = 48.4 um. In
the west arm ``u_history`` (16.72 um) with a 10 um channel and the two buffer
macros with channels of 20 um need 133.2 of 141 um. The west-arm macros stand
on the hub boundary so that their channels open straight into the hub and
their wires to the network stay short. The SIG decoder fills the strip above
them.

12.4 Channels and density
-------------------------

Each macro pin edge keeps a channel free of standard cells. Near the network
in the hub, cells are limited to about 40% density, because about 2,100 macro
signals converge there (4 x 522). In the south arm the far macro's 522 wires
rise in the channel between the two macros, cross the near macro on M6, the
only east-west layer free over it, and continue above it on M4 and M6. In the
west arm the wires run south in their channels on M3, M5 and M7. Congestion is
expected at the macro pin edges and at the notch corner, and it is judged at
global route on the first placement, before any detailed routing.

12.5 Pins
---------

The pins are placed on the edges below.

+----------------------------------------------+--------------------------------------------------------+
| Pins                                         | Edge                                                   |
+==============================================+========================================================+
| ``s_axis_*``                                 | west edge of the hub                                   |
+----------------------------------------------+--------------------------------------------------------+
| ``m_axis_*``                                 | notch edge of the south arm (y = 128), above the       |
|                                              | readout cluster                                        |
+----------------------------------------------+--------------------------------------------------------+
| ``clk``                                      | middle of the hub's south edge                         |
+----------------------------------------------+--------------------------------------------------------+
| ``rst_n``, ``scan_en``, ``scan_in``,         | hub's south edge                                       |
| ``scan_out``                                 |                                                        |
+----------------------------------------------+--------------------------------------------------------+
| VDD, VSS                                     | M9 straps over the whole L                             |
+----------------------------------------------+--------------------------------------------------------+

13. Power grid
==============

The grid has rails on M1 and M2 along the rows, straps on M5 (vertical), M6
(horizontal) and M7 (vertical), and a mesh on M8 (horizontal) and M9
(vertical). The M9 straps are the block's supply pins. M6 and M8 are both
horizontal, so the M7 straps are what joins them. The macros' M4 supply pins
are strapped on M5, which crosses them. Signals are routed on M1 to M7, and
M8 and M9 carry only power.

A VDD and VSS pair of 0.544 um M7 straps is placed every 10.8 um. M7 has a
pitch of 64 nm, so the period holds 168.75 tracks. Each strap covers 8.5
tracks and blocks about one more for spacing, so the pair takes about 19
tracks (11%), and about 89% of the M7 tracks remain for signals.

Static IR drop is at most 3% of the supply on each rail (21 mV at the typical
0.70 V), which is the specification's limit. It is analysed with the bench
workload's activity, fed at the M9 pins. The SRAM power used for the analysis
is an estimate, because the kit's macro models carry no power data.

================  =====  =======  ========
Kit cell          Count  mW each  mW total
================  =====  =======  ========
fakeram7_256x256  4      3.0      12.0
fakeram_256x128   1      2.0      2.0
fakeram_256x64    4      1.2      4.8
fakeram7_256x32   1      0.8      0.8
Total             10              19.6
================  =====  =======  ========

14. Verification
================

A Python model is bit-exact to the RTL and generates the test bursts. The
self-checking testbench is written from this specification and the interface
document, independently of the RTL. Its twelve runs are listed below. They
take under 40 s together in Verilator.

+-------------------+------------------------------------------------------------------------+
| Run               | Content                                                                |
+===================+========================================================================+
| workload          | sustained replay of two 320 MHz EHT MU bursts of 9 data symbols,       |
|                   | prints ``FIGURE symbol_cycles N`` and ``FIGURE lanes N`` and gives the |
|                   | activity for power                                                     |
+-------------------+------------------------------------------------------------------------+
| he_tb             | HE TB bursts from a live source, with a raised detection threshold     |
+-------------------+------------------------------------------------------------------------+
| he_mu             | HE MU bursts in replay with idle gaps, a table packet right after a    |
|                   | burst waits and is accepted                                            |
+-------------------+------------------------------------------------------------------------+
| eht_tb            | EHT TB bursts in replay, BINS changed between bursts while the first   |
|                   | is still processed                                                     |
+-------------------+------------------------------------------------------------------------+
| eht_mu            | EHT MU bursts from a live source under random output backpressure      |
+-------------------+------------------------------------------------------------------------+
| reject            | wrong format, bad CRC, an L-SIG parity error decided before the RL-SIG |
|                   | hold ends, a legacy frame, then an accepted burst                      |
+-------------------+------------------------------------------------------------------------+
| live_backpressure | long m_axis backpressure in live operation, dropped configuration      |
|                   | words, a packet cut by the next header, a burst dropped for a busy     |
|                   | grid, then after a one-cycle reset an N = 0 burst accepted without     |
|                   | LATE and followed by a grid record of zeros                            |
+-------------------+------------------------------------------------------------------------+
| saturation        | full-scale bursts, saturated entries checked bit-exactly               |
+-------------------+------------------------------------------------------------------------+
| table_write       | table packets in mid-burst and right after a burst in replay and live, |
|                   | and TABLE_OPEN                                                         |
+-------------------+------------------------------------------------------------------------+
| grid_conflict     | back-to-back updates of different entries of one bank and of one entry |
+-------------------+------------------------------------------------------------------------+
| reset             | a one-cycle reset in mid-traffic that cuts a record, then sixteen      |
|                   | one-cycle resets during a transform whose first edges meet every       |
|                   | offset of the engine frame, each followed by a record that must        |
|                   | arrive, and a transfer in the first cycle after the clear              |
+-------------------+------------------------------------------------------------------------+
| record_queue      | three rejected records under a held m_axis, the third refused, then an |
|                   | accepted N = 0 burst. Three parts follow, each after a one-cycle reset |
|                   | and each with two records queued under a held m_axis: two N = 0 bursts |
|                   | at BINS 3 whose grid records run back to back, a burst of six data     |
|                   | symbols and an N = 0 burst at BINS 6 whose second grid record is all   |
|                   | zeros, and the same at BINS 5 and BINS 1 followed by a burst at BINS 6 |
|                   | whose row 148 counts one symbol in every bin                           |
+-------------------+------------------------------------------------------------------------+

The model writes each run's stimulus and expected words. Outcomes that depend
on cycle timing are not computed by the model but set for each run, and they
are listed in the run's description: a beat lost in live operation, a burst
rejected with LATE, a burst dropped for a busy grid, and a record that finds
the queue full. Every configuration word of a run lies outside the order-free
windows of the interface document (section 6.8), so its outcome does not
depend on the RTL's latencies. Replay stimulus may leave idle cycles between
beats, as the interface allows. The model's own checks, each with a negative
control, run with ``python3 -m model.selftest``.

The testbench checks the reset timing of the interface document (section
6.5) in every run, since every run starts with a reset. A run fails on its
watchdog after 4 cycles per input beat plus 216,384 cycles in all, or after
100,000 cycles with no transfer on either port. A separate simulation starts
every clock-gate enable flip-flop at 0.

The figure symbol_cycles is the steady-state number of cycles per 4096-point
data symbol in the workload. The testbench takes the intervals between the
data-symbol markers of the input, starts a new burst where two markers lie
more than 6,528 beats apart, skips the first two intervals of each burst and
reports the median. The figure must be at most 24,600 / LANES + 1,050, which
is the specification's goal. At LANES = 2 the workload reports 12,384 against
a limit of 13,350.
