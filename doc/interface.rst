..
   ===========================================================================
   interface.rst    Ports, registers, records and ordering rules of rupa
   ===========================================================================

===========================
Concretion-RUPA interface
===========================

1. Ports
========

The block ``rupa`` has the ports below. The signoff limits match the stream
ports by prefix, so the names are fixed. All ports are synchronous to ``clk``.

+---------------+-----+-------+-------+------------------------------------------------------------+
| Port          | Dir | Width | Edge  | Function                                                   |
+===============+=====+=======+=======+============================================================+
| clk           | in  | 1     | south | 1.2 GHz clock                                              |
+---------------+-----+-------+-------+------------------------------------------------------------+
| rst_n         | in  | 1     | south | synchronous reset, active low                              |
+---------------+-----+-------+-------+------------------------------------------------------------+
| s_axis_tdata  | in  | 32    | west  | sample (I in [15:0], Q in [31:16], two's complement) or    |
|               |     |       |       | configuration word                                         |
+---------------+-----+-------+-------+------------------------------------------------------------+
| s_axis_tuser  | in  | 2     | west  | bit 0 marks a configuration word, bit 1 marks the first    |
|               |     |       |       | word of a configuration packet (meaningful only with bit   |
|               |     |       |       | 0)                                                         |
+---------------+-----+-------+-------+------------------------------------------------------------+
| s_axis_tlast  | in  | 1     | west  | last word of a configuration packet, ignored on samples    |
+---------------+-----+-------+-------+------------------------------------------------------------+
| s_axis_tvalid | in  | 1     | west  | beat offered                                               |
+---------------+-----+-------+-------+------------------------------------------------------------+
| s_axis_tready | out | 1     | west  | beat taken                                                 |
+---------------+-----+-------+-------+------------------------------------------------------------+
| m_axis_tdata  | out | 64    | notch | record word                                                |
+---------------+-----+-------+-------+------------------------------------------------------------+
| m_axis_tuser  | out | 2     | notch | bit 0 marks the first word of a record, bit 1 gives its    |
|               |     |       |       | kind (0 SIG record, 1 grid record)                         |
+---------------+-----+-------+-------+------------------------------------------------------------+
| m_axis_tlast  | out | 1     | notch | last word of a record                                      |
+---------------+-----+-------+-------+------------------------------------------------------------+
| m_axis_tvalid | out | 1     | notch | word offered                                               |
+---------------+-----+-------+-------+------------------------------------------------------------+
| m_axis_tready | in  | 1     | notch | word taken                                                 |
+---------------+-----+-------+-------+------------------------------------------------------------+
| scan_en       | in  | 1     | south | scan shift enable, test enable of every clock gate, 0 in   |
|               |     |       |       | function                                                   |
+---------------+-----+-------+-------+------------------------------------------------------------+
| scan_in       | in  | 16    | south | scan chain inputs                                          |
+---------------+-----+-------+-------+------------------------------------------------------------+
| scan_out      | out | 16    | south | scan chain outputs                                         |
+---------------+-----+-------+-------+------------------------------------------------------------+

A transfer takes place at a rising edge of ``clk`` at which valid and ready
are both 1. Both streams follow AXI4-Stream, so an offered word stays valid
and unchanged until it is taken. The one exception is reset, at which
``m_axis_tvalid`` falls without a transfer (section 6.5).

2. Input stream
===============

2.1 Beats
---------

Every beat is either a sample or a configuration word, as set by
``s_axis_tuser[0]``. The beat kinds are listed below, where x marks an ignored
bit.

+------------+--------+---------------+-----------------------------------------------------+
| tuser[1:0] | tlast  | Beat          | Meaning                                             |
+============+========+===============+=====================================================+
| x0         | x      | sample        | one complex sample, I in [15:0] and Q in [31:16]    |
+------------+--------+---------------+-----------------------------------------------------+
| 11         | 0 or 1 | configuration | first word of a packet, and its last when tlast = 1 |
+------------+--------+---------------+-----------------------------------------------------+
| 01         | 0      | configuration | inner word of a packet                              |
+------------+--------+---------------+-----------------------------------------------------+
| 01         | 1      | configuration | last word of a packet                               |
+------------+--------+---------------+-----------------------------------------------------+

Samples may come between the configuration words of a packet. The samples are
numbered from 0 in the order in which they are accepted after reset, and this
number is the sample index n of the Concretion-RUPA specification, section 5.
A beat lost in live operation (section 2.2) is not accepted and gets no
number.

2.2 Flow control
----------------

``CONTROL.LIVE`` tells the block which kind of source it has. A live source
delivers one sample every 3.75 cycles on average (320 Msps at 1.2 GHz) and
does not wait on ``s_axis_tready``. Every beat, sample or configuration word,
counts toward the live rate of four beats in every 15 cycles. A replay source delivers up to one beat per
cycle and waits whenever ``s_axis_tready`` is low. A replay source may leave
idle cycles (``s_axis_tvalid`` = 0) between any two beats. Idle cycles change
no result, because the sample index counts accepted beats only.

``s_axis_tready`` comes from a register and does not depend on the beat
offered in the same cycle, so it holds samples and configuration words alike.
When a wait is due at a beat, that beat and at most two beats after it may
still be taken before ``s_axis_tready`` falls. The cases in which
``s_axis_tready`` is low follow. Positions such as R are those of the
Concretion-RUPA specification, section 5, and the last four cases are short
holds of the acquisition pipeline (specification, section 5.8).

+------------------------------------------------------+--------+------+
| Case                                                 | Replay | Live |
+======================================================+========+======+
| reset and the post-reset clear (section 6.5)         | low    | low  |
+------------------------------------------------------+--------+------+
| a symbol window starts and no symbol buffer is free  | low    | low  |
+------------------------------------------------------+--------+------+
| data symbol 0 of a burst and the SIG decision not    | low    | high |
| yet known (in replay also the place of data symbol 0 |        |      |
| of a burst with N = 0)                               |        |      |
+------------------------------------------------------+--------+------+
| data symbol 0 of a burst while a record is queued or | low    | high |
| a grid record is being sent                          |        |      |
+------------------------------------------------------+--------+------+
| a table packet header waits for the end of the table | low    | high |
| lock (section 4.2)                                   |        |      |
+------------------------------------------------------+--------+------+
| samples R+1088 to R+1343 of a burst, every other     | low    | low  |
| cycle (256 cycles per burst)                         |        |      |
+------------------------------------------------------+--------+------+
| sample R+1400 of a burst, until its frequency offset | low    | low  |
| is known                                             |        |      |
+------------------------------------------------------+--------+------+
| the first sample of a symbol window, until the last  | low    | low  |
| fill word of the previous window has been written    |        |      |
+------------------------------------------------------+--------+------+
| a configuration word, until every sample taken       | low    | high |
| before it has passed detection (at most about 8      |        |      |
| cycles)                                              |        |      |
+------------------------------------------------------+--------+------+

A replay source waits, so no beat is lost. A live source does not wait. In
live operation a beat offered (``s_axis_tvalid`` = 1) while ``s_axis_tready``
is low, outside reset and the post-reset clear, is lost. The block never sees
it, whether sample or configuration word, and counts it once in
``dropped_samples``. A refused beat counts as lost when the LIVE of the
acquisition copy (specification, section 5.3) is 1 in the cycle in which the
beat is refused. The copy takes a written LIVE once the word has passed its
wait in the table above, so whether a beat refused in the 16 cycles after
the word that changes LIVE is taken counts as lost is free. A live source
at one sample per 3.75 cycles never finds all symbol buffers busy
(Concretion-RUPA specification, section 5.8) and
never reaches the holds of the acquisition pipeline, so for such a source
``s_axis_tready`` is low only in reset and the clear. The other live cases
reject or drop the burst instead of waiting, as listed in section 6.4.

3. Configuration
================

3.1 Packets
-----------

A configuration packet is a run of configuration words that begins with a
word whose ``tuser[1]`` is 1 and ends with a word whose ``tlast`` is 1. A
one-word packet has both marks. The word formats are listed below.

+----------------------+---------+----------------------------------------------------------+
| Word                 | Bits    | Field                                                    |
+======================+=========+==========================================================+
| 0 (header)           | [31:28] | kind (1 register write, 2 allocation table write, any    |
|                      |         | other value discards the packet)                         |
+----------------------+---------+----------------------------------------------------------+
| 0 (header)           | [7:0]   | first register address (register packets)                |
+----------------------+---------+----------------------------------------------------------+
| 0 (header)           | others  | ignored, written as 0                                    |
+----------------------+---------+----------------------------------------------------------+
| i >= 1, register     | [31:0]  | value of register (first address + i - 1)                |
| packet               |         |                                                          |
+----------------------+---------+----------------------------------------------------------+
| i >= 1, table packet | [31:0]  | allocation entry i - 1                                   |
+----------------------+---------+----------------------------------------------------------+

Addresses outside the register map are ignored. A table packet carries at most
256 entries, and words beyond them are ignored. When a table packet ends, the
table's entry count becomes the number of entry words it carried (0 to 256).

Configuration words are discarded by the rules below. A dropped word is
counted in ``dropped_config_words``.

* After reset, and after any dropped or discarded configuration word,
  configuration words are dropped until a word with the first-word mark.
* A configuration word that does not belong to a packet is dropped.
* A word with the first-word mark always starts a new packet. A packet that
  has had no TLAST ends there, and a table packet then ends with the entries
  it has.
* A packet of unknown kind is discarded to its end, and all its words count
  as dropped.
* A table packet that is refused at its header (section 4.2) is discarded to
  its end and counted once in ``discarded_table_packets``. Its words are not
  counted as dropped.

3.2 Registers
-------------

The registers are 32 bits wide and write-only. Bits that the map does not name
are ignored.

+------+---------+---------+-------------+----------------------------------------------------+-------+
| Addr | Name    | Bits    | Field       | Meaning                                            | Reset |
+======+=========+=========+=============+====================================================+=======+
| 0    | CONTROL | [0]     | LIVE        | 1 live source, 0 replay                            | 0     |
+------+---------+---------+-------------+----------------------------------------------------+-------+
| 0    | CONTROL | [1]     | ENABLE      | 1 enables detection                                | 1     |
+------+---------+---------+-------------+----------------------------------------------------+-------+
| 0    | CONTROL | [3:2]   | FORMAT      | 0 HE TB, 1 HE MU, 2 EHT TB, 3 EHT MU               | 0     |
+------+---------+---------+-------------+----------------------------------------------------+-------+
| 0    | CONTROL | [7:4]   | PRIMARY     | primary 20 MHz channel 0 to 15, channel 0 lowest   | 0     |
|      |         |         |             | in frequency                                       |       |
+------+---------+---------+-------------+----------------------------------------------------+-------+
| 1    | DETECT  | [3:0]   | THRESHOLD   | detection threshold of the correlation             | 5     |
+------+---------+---------+-------------+----------------------------------------------------+-------+
| 1    | DETECT  | [31:8]  | POWER_MIN   | least window power for detection                   | 1024  |
+------+---------+---------+-------------+----------------------------------------------------+-------+
| 2    | SKIP    | [15:0]  | SKIP        | samples from the end of the second SIG-A or U-SIG  | 0     |
|      |         |         |             | symbol to the start of the first data symbol's     |       |
|      |         |         |             | guard interval                                     |       |
+------+---------+---------+-------------+----------------------------------------------------+-------+
| 3    | BINS    | [2:0]   | BINS        | time bins per burst, 0 acts as 1 and 7 as 6        | 1     |
+------+---------+---------+-------------+----------------------------------------------------+-------+
| 3    | BINS    | [27:16] | BIN_SYMBOLS | data symbols per bin, 0 acts as 1                  | 1     |
+------+---------+---------+-------------+----------------------------------------------------+-------+

The reset words are ``0x0000_0002`` (CONTROL), ``0x0004_0005`` (DETECT),
``0x0000_0000`` (SKIP) and ``0x0001_0001`` (BINS). Data symbol i of a burst
goes to bin ``min(i / BIN_SYMBOLS, BINS - 1)``.

3.3 When settings take effect
-----------------------------

A register write changes the written register once its word has passed its
wait (section 2.2).
The block then works from two copies.

* The acquisition copy follows the written registers in every cycle in which
  the ingress searches for a burst. It is frozen from a burst's detection
  until the ingress returns to searching, and it drives detection, framing,
  the SIG checks, LIVE and the bin of every data symbol.
* BINS and BIN_SYMBOLS of a burst are taken from its acquisition copy and
  travel with the burst to the power stage and the output unit. They are
  loaded there when the burst's data symbol 0 is admitted, which is only
  while no record is queued and no grid record is being sent.

A write during a burst therefore takes effect at the next burst, and the
settings of a later burst never change an earlier one. Whether a register
word that arrives close to a detection is in that burst's acquisition copy is
free within the window of section 6.8.

4. Allocation table
===================

4.1 Entries
-----------

An allocation entry gives one range of tones of a 4096-point data symbol to
one station, in the format below.

+---------+---------+--------------------------------------------------------------+
| Bits    | Field   | Meaning                                                      |
+=========+=========+==============================================================+
| [11:0]  | start   | first tone u (0 to 4095), with u = t + 2048 for tone index t |
+---------+---------+--------------------------------------------------------------+
| [23:12] | length  | number of tones                                              |
+---------+---------+--------------------------------------------------------------+
| [31:24] | station | 0 to 147, and 148 to 255 act as 148 (row of unallocated      |
|         |         | tones)                                                       |
+---------+---------+--------------------------------------------------------------+

Entries are meant to be sorted by start and disjoint. The walk of the
Concretion-RUPA specification, section 8, defines the result for any table,
and tones that no entry covers go to row 148. After reset the table is empty.

4.2 Table rules
---------------

The table, with its entry count, is locked from a burst's detection to the
burst's end (section 6.6). A table packet is accepted or refused as a whole,
and the choice is made at its header by the rules below.

+----------------------------------------------+----------------------------------------------------+
| State at the header                          | Outcome                                            |
+==============================================+====================================================+
| not locked                                   | accepted, and it runs to its end even if a burst   |
|                                              | is detected meanwhile                              |
+----------------------------------------------+----------------------------------------------------+
| locked, LIVE = 0, and every burst in process | the header and at most two words after it are      |
| has its input complete (it waits only for    | taken, ``s_axis_tready`` stays low until the lock  |
| its last walk)                               | ends, and the packet is then accepted              |
+----------------------------------------------+----------------------------------------------------+
| locked otherwise                             | refused, discarded to its end and counted once in  |
|                                              | ``discarded_table_packets``, and the stream never  |
|                                              | stalls                                             |
+----------------------------------------------+----------------------------------------------------+

LIVE is that of the acquisition copy. A rejected or dropped burst that waits
for E_end counts as a burst whose input is not complete.

If an accepted table packet is still open when a burst's SIG decision is made,
that burst is rejected with the flag TABLE_OPEN. A packet stays open until its
TLAST or the next first-word mark. The walks of a burst therefore always use a
complete table, and they never meet a packet write on the table's port.

5. Output stream
================

5.1 Records
-----------

The output carries two kinds of record, each made of whole 64-bit words.
``m_axis_tuser`` marks each word as listed below, and ``m_axis_tlast`` marks
the last word of every record.

+------------------------+------------+------------+
| Word                   | tuser[1:0] | tlast      |
+========================+============+============+
| SIG record, word 0     | 01         | 0          |
+------------------------+------------+------------+
| SIG record, words 1, 2 | 00         | 0          |
+------------------------+------------+------------+
| SIG record, word 3     | 00         | 1          |
+------------------------+------------+------------+
| grid record, word 0    | 11         | 0          |
+------------------------+------------+------------+
| grid record, entry     | 10         | 1 on the   |
| words                  |            | last       |
+------------------------+------------+------------+

5.2 SIG record
--------------

Every burst that is not abandoned or dropped gets one SIG record of four
words, unless the record finds the queue full (section 5.4). Bits that the
table does not name are 0.

====  =======  =============================
Word  Bits     Field
====  =======  =============================
0     [63:48]  burst number
0     [47:32]  flags, as below
0     [31:16]  N, the number of data symbols
0     [15:0]   L-SIG LENGTH
1     [23:0]   L-SIG bits
1     [47:24]  RL-SIG bits
2     [51:0]   SIG-A or U-SIG bits
3     [15:0]   dropped_bursts
3     [31:16]  dropped_config_words
3     [47:32]  discarded_table_packets
3     [63:48]  dropped_samples
====  =======  =============================

The flags of word 0 are listed below. A check that was not reached reads 0.

+-------+----------------+--------------------------------------------------------------+
| Bit   | Flag           | Set when                                                     |
+=======+================+==============================================================+
| 0     | LSIG_PARITY_OK | the L-SIG parity holds                                       |
+-------+----------------+--------------------------------------------------------------+
| 1     | LSIG_RATE_OK   | the L-SIG rate is 6 Mb/s (1, 1, 0, 1)                        |
+-------+----------------+--------------------------------------------------------------+
| 2     | RL_MATCH       | RL-SIG equals L-SIG                                          |
+-------+----------------+--------------------------------------------------------------+
| 3     | CRC_OK         | the SIG-A or U-SIG CRC holds                                 |
+-------+----------------+--------------------------------------------------------------+
| 4     | FORMAT_OK      | the SIG field fits the configured format                     |
+-------+----------------+--------------------------------------------------------------+
| 5     | ACCEPTED       | the burst was accepted and its data symbols measured         |
+-------+----------------+--------------------------------------------------------------+
| 6     | TABLE_OPEN     | an accepted table packet was open at the decision            |
+-------+----------------+--------------------------------------------------------------+
| 7     |                | reserved, reads 0                                            |
+-------+----------------+--------------------------------------------------------------+
| 8     | LATE           | the decision was not known at data symbol 0 in live          |
|       |                | operation                                                    |
+-------+----------------+--------------------------------------------------------------+
| 10:9  | LENGTH mod 3   | 1 HE SU or TB, 2 HE MU, 0 EHT                                |
+-------+----------------+--------------------------------------------------------------+
| 12:11 | FORMAT         | the configured format of the burst's acquisition copy        |
+-------+----------------+--------------------------------------------------------------+
| 15:13 |                | 0                                                            |
+-------+----------------+--------------------------------------------------------------+

The fields that depend on the outcome of the burst are listed below. FORMAT,
the burst number and the counters are filled for every outcome.

+------------------------------+----------------+---------------------+----------------+
| Field                        | L-SIG invalid  | Rejected            | Accepted       |
+==============================+================+=====================+================+
| LENGTH, N, LENGTH mod 3      | 0              | from LENGTH and     | from LENGTH    |
|                              |                | SKIP                | and SKIP       |
+------------------------------+----------------+---------------------+----------------+
| LSIG_PARITY_OK, LSIG_RATE_OK | as checked, at | 1                   | 1              |
|                              | least one 0    |                     |                |
+------------------------------+----------------+---------------------+----------------+
| RL_MATCH, CRC_OK, FORMAT_OK  | 0              | as checked          | 1              |
+------------------------------+----------------+---------------------+----------------+
| ACCEPTED                     | 0              | 0                   | 1              |
+------------------------------+----------------+---------------------+----------------+
| TABLE_OPEN, LATE             | 0              | as found            | 0              |
+------------------------------+----------------+---------------------+----------------+
| word 1, L-SIG bits           | as decoded     | as decoded          | as decoded     |
+------------------------------+----------------+---------------------+----------------+
| word 1, RL-SIG bits, word 2  | 0              | as decoded          | as decoded     |
+------------------------------+----------------+---------------------+----------------+

A rejected burst fails at least one of RL_MATCH, CRC_OK and FORMAT_OK, or has
TABLE_OPEN or LATE set.

5.3 Grid record
---------------

Every accepted burst gets a grid record right after its SIG record. It has
``1 + 149 * BINS`` words (150 to 895), in the format below.

+--------------------+---------+---------------------------------------------------+
| Word               | Bits    | Field                                             |
+====================+=========+===================================================+
| 0                  | [63:48] | burst number                                      |
+--------------------+---------+---------------------------------------------------+
| 0                  | [47:32] | N                                                 |
+--------------------+---------+---------------------------------------------------+
| 0                  | [31:24] | BINS in effect for the burst (1 to 6)             |
+--------------------+---------+---------------------------------------------------+
| 0                  | [23:16] | 149, the number of rows                           |
+--------------------+---------+---------------------------------------------------+
| 0                  | [15:0]  | 0                                                 |
+--------------------+---------+---------------------------------------------------+
| ``1 + b + BINS*r`` | [63:16] | power sum of row r, bin b (saturates at 2^48 - 1) |
+--------------------+---------+---------------------------------------------------+
| ``1 + b + BINS*r`` | [15:0]  | symbol count of row r, bin b (saturates at 65535) |
+--------------------+---------+---------------------------------------------------+

Rows 0 to 147 are stations and row 148 holds the unallocated tones. Every
entry is cleared to zero as it is read, so each record holds the sums of its
own burst alone. An accepted burst with N = 0 gets a grid record of zeros.

5.4 Order and queue
-------------------

Records go out in burst order and are never interleaved. A record is formed at
the moment listed below.

+----------------------+--------------------------------------------------+--------------------------------------+
| Burst                | Record formed                                    | Record sent                          |
+======================+==================================================+======================================+
| L-SIG invalid        | at the L-SIG result                              | when it reaches the head of the      |
|                      |                                                  | queue                                |
+----------------------+--------------------------------------------------+--------------------------------------+
| rejected             | at the SIG decision                              | when it reaches the head of the      |
|                      |                                                  | queue                                |
+----------------------+--------------------------------------------------+--------------------------------------+
| accepted, N > 0      | when its data symbol 0 is admitted               | after its last walk, followed at     |
|                      |                                                  | once by its grid record              |
+----------------------+--------------------------------------------------+--------------------------------------+
| accepted, N = 0      | at the SIG decision                              | when it reaches the head of the      |
|                      |                                                  | queue, followed by its grid record   |
+----------------------+--------------------------------------------------+--------------------------------------+
| abandoned or dropped | never                                            |                                      |
+----------------------+--------------------------------------------------+--------------------------------------+

The output unit holds at most two records. A record takes a slot when it is
formed and frees it when word 3 of its SIG record is offered on ``m_axis``
(``m_axis_tvalid`` = 1 with ``m_axis_tlast`` = 1 and ``m_axis_tuser`` = 00).
The grid record of an accepted burst follows without a slot of its own. It
counts as a grid record being sent until its last word is offered on
``m_axis``. A record that finds both slots taken is not stored, and
``dropped_bursts`` is incremented instead. An accepted burst with
N = 0 whose record is not stored is treated as dropped and gets no grid record
either. An accepted burst with N > 0 never meets a full queue, because its
data symbol 0 is admitted only while the queue is empty and no grid record is
being sent. In replay the data symbol waits for that with ``s_axis_tready``
low. In live operation the burst is dropped instead (section 6.4).

5.5 Counters
------------

The four counters are 16 bits and saturate at 65535. When a record is stored
(section 5.4) they are copied into its word 3 and cleared. An event in the
cycle of the copy counts in the next record. Events also count while no
burst is in process, so losses between bursts are reported in the next
record. The counters count the events below.

+-------------------------+------------------------------------------------------------------+
| Counter                 | Event                                                            |
+=========================+==================================================================+
| dropped_bursts          | a burst dropped at data symbol 0 in live operation, or a record  |
|                         | that finds the queue full                                        |
+-------------------------+------------------------------------------------------------------+
| dropped_config_words    | every configuration word dropped by the rules of section 3.1     |
+-------------------------+------------------------------------------------------------------+
| discarded_table_packets | every table packet refused at its header                         |
+-------------------------+------------------------------------------------------------------+
| dropped_samples         | every beat lost in live operation (section 2.2), one per beat    |
+-------------------------+------------------------------------------------------------------+

6. Contention and ordering
==========================

This section gives, for every case in which two requests meet on one address
or resource, the outcome or the statement that the order is free. Positions
such as E_end and the burst states are those of the Concretion-RUPA
specification, section 5.

6.1 Configuration and table
---------------------------

The cases of the configuration path are listed below.

+----------------------------------------------+----------------------------------------------------------+
| Case                                         | Outcome                                                  |
+==============================================+==========================================================+
| table packet during a burst, replay, its     | refused at the header, counted once, the stream never    |
| input not complete                           | stalls                                                   |
+----------------------------------------------+----------------------------------------------------------+
| table packet during a burst, live            | refused at the header, counted once                      |
+----------------------------------------------+----------------------------------------------------------+
| table packet right after a burst, replay     | held with ``s_axis_tready`` low until the last walk      |
| (the burst waits only for its last walk)     | ends, then accepted                                      |
+----------------------------------------------+----------------------------------------------------------+
| table packet right after a burst, live       | refused and counted (see section 7)                      |
+----------------------------------------------+----------------------------------------------------------+
| table packet while a rejected or dropped     | refused and counted                                      |
| burst waits for E_end                        |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| table packet accepted before a detection,    | the burst is rejected with TABLE_OPEN, the packet        |
| still open at the SIG decision               | completes                                                |
+----------------------------------------------+----------------------------------------------------------+
| table packet accepted before a detection,    | the burst uses the new table                             |
| closed before the SIG decision               |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| configuration word close to a detection,     | the order is free within the windows of section 6.8      |
| data symbol 0, the last data sample or E_end |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| new first-word mark while a packet is open   | the open packet ends there, a table packet with the      |
|                                              | entries it has                                           |
+----------------------------------------------+----------------------------------------------------------+
| register packet during a burst               | written at once, in effect from the next burst           |
+----------------------------------------------+----------------------------------------------------------+
| configuration word right behind samples,     | held (section 2.2) until those samples have passed       |
| replay                                       | detection. It then acts between the same samples as in   |
|                                              | the stream.                                              |
+----------------------------------------------+----------------------------------------------------------+

6.2 Grid
--------

The grid cases are listed below. Because the tone powers are not negative,
saturating sums do not depend on the order of the updates.

+----------------------------------------------+----------------------------------------------------------+
| Case                                         | Outcome                                                  |
+==============================================+==========================================================+
| two updates of one entry in consecutive      | the second takes the first's sum through the bypass,     |
| cycles                                       | with no read, and both write                             |
+----------------------------------------------+----------------------------------------------------------+
| two updates of different entries of one bank | four cycles (read, read, write, write), and the power    |
|                                              | stage stalls the third update of that bank               |
+----------------------------------------------+----------------------------------------------------------+
| update of an entry whose write is still      | the update waits until its bank is free, and it reads    |
| pending                                      | the written word                                         |
+----------------------------------------------+----------------------------------------------------------+
| updates of different banks                   | in parallel                                              |
+----------------------------------------------+----------------------------------------------------------+
| data symbol 0 of a new burst while a record  | data symbol 0 waits with ``s_axis_tready`` low until the |
| is queued or a grid record is being sent     | queue is empty and the last grid word has been offered   |
| (readout and clear), replay                  |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| the same, live                               | the new burst is dropped at data symbol 0, with no data  |
|                                              | and no record, ``dropped_bursts`` increments, and the    |
|                                              | burst ends at E_end                                      |
+----------------------------------------------+----------------------------------------------------------+
| accepted burst with N = 0 while a grid       | its record is queued if a slot is free, and its grid     |
| record is being sent                         | record of zeros follows the one being sent               |
+----------------------------------------------+----------------------------------------------------------+
| readout against updates of the same burst    | never, because the readout begins after the burst's last |
|                                              | walk                                                     |
+----------------------------------------------+----------------------------------------------------------+

6.3 Symbol buffers
------------------

The buffer cases are listed below.

+------------------------------------------+----------------------------------------------------------+
| Case                                     | Outcome                                                  |
+==========================================+==========================================================+
| fill against the readout of one buffer   | a buffer is filled again only after its readout has      |
|                                          | ended                                                    |
+------------------------------------------+----------------------------------------------------------+
| window start with no free buffer, replay | the stream waits, no sample is lost                      |
+------------------------------------------+----------------------------------------------------------+
| window start while the previous window's | the first sample waits (section 2.2), never reached by a |
| last fill word is not yet written        | live source                                              |
+------------------------------------------+----------------------------------------------------------+
| window start with no free buffer, live   | ``s_axis_tready`` is low until a buffer is free, and the |
|                                          | beats offered meanwhile are lost and counted (never for  |
|                                          | a source at one sample per 3.75 cycles)                  |
+------------------------------------------+----------------------------------------------------------+
| transform against readout                | one of each at a time, in symbol order, on different     |
|                                          | buffers                                                  |
+------------------------------------------+----------------------------------------------------------+

6.4 Drops and counters
----------------------

In replay the stream waits, so no sample and no accepted burst with data
symbols is lost to a busy unit. A record that finds the queue full is dropped
in both modes. In live operation the block drops what it cannot process
instead. The drops of
both modes are listed below, and each is reported in the next SIG record.

+----------------------------------------------+----------------------------------------------------------+
| Case                                         | Outcome                                                  |
+==============================================+==========================================================+
| beat offered while ``s_axis_tready`` is low, | beat lost, ``dropped_samples`` += 1 per beat             |
| outside reset and the clear (live)           |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| record queued or grid record being sent at   | burst dropped, ``dropped_bursts`` += 1                   |
| data symbol 0 (live)                         |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| SIG decision not known at data symbol 0      | burst rejected with LATE, SIG record formed. A burst     |
| (live)                                       | with N = 0 has no data symbol 0 and is never late.       |
+----------------------------------------------+----------------------------------------------------------+
| both of the two cases above (live)           | LATE is checked first, so the burst is rejected with     |
|                                              | LATE and is not counted as dropped                       |
+----------------------------------------------+----------------------------------------------------------+
| record finds both queue slots taken (both    | record not stored, ``dropped_bursts`` += 1, and an       |
| modes)                                       | accepted burst with N = 0 is treated as dropped          |
+----------------------------------------------+----------------------------------------------------------+
| configuration word outside a packet, or      | dropped until the next first-word mark,                  |
| after a drop (both modes)                    | ``dropped_config_words`` += 1 each                       |
+----------------------------------------------+----------------------------------------------------------+
| table packet refused at its header (both     | discarded to its end, ``discarded_table_packets`` += 1,  |
| modes)                                       | its words not counted as dropped                         |
+----------------------------------------------+----------------------------------------------------------+
| counter event in the cycle a record is       | counted in the next record                               |
| stored                                       |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| long ``m_axis_tready`` low                   | no word is lost, only whole records are refused by the   |
|                                              | queue                                                    |
+----------------------------------------------+----------------------------------------------------------+

6.5 Reset
---------

The reset of the block is the reset of its only clock domain, and it resets
every unit. Let edge k be the first edge at which ``rst_n`` is sampled low,
and edge j the first edge after it at which ``rst_n`` is sampled high. The
cases are listed below.

+------------------------------------------+----------------------------------------------------------+
| Case                                     | Outcome                                                  |
+==========================================+==========================================================+
| transfer at edge k                       | may complete, and its beat or word is lost with the rest |
|                                          | of the state                                             |
+------------------------------------------+----------------------------------------------------------+
| transfers from edge k+1                  | none, on either stream, until the units have left reset. |
|                                          | ``s_axis_tvalid`` and ``m_axis_tready`` are ignored      |
|                                          | meanwhile.                                               |
+------------------------------------------+----------------------------------------------------------+
| record being sent                        | cut without TLAST, and the receiver finds the next       |
|                                          | record by ``m_axis_tuser[0]``                            |
+------------------------------------------+----------------------------------------------------------+
| records in the queue, bursts in process  | lost                                                     |
+------------------------------------------+----------------------------------------------------------+
| reset of one cycle                       | the same outcome as a longer reset, the ports stay low   |
|                                          | throughout                                               |
+------------------------------------------+----------------------------------------------------------+
| leaving reset                            | the units leave reset at edge j+1 and clear the history  |
|                                          | and the grid in 256 cycles                               |
+------------------------------------------+----------------------------------------------------------+
| ``s_axis_tready`` after the clear        | rises at edge j+259 (allowed: edges j+255 to j+264), so  |
|                                          | the first beat can be taken at edge j+260                |
+------------------------------------------+----------------------------------------------------------+
| first beat after the clear               | taken in the first cycle in which ``s_axis_tready`` is   |
|                                          | high, and it is sample 0 or a configuration word         |
+------------------------------------------+----------------------------------------------------------+
| configuration words after reset          | dropped and counted until a word with the first-word     |
|                                          | mark                                                     |
+------------------------------------------+----------------------------------------------------------+
| registers, table, counters, burst number | reset values, empty table, 0, 0                          |
+------------------------------------------+----------------------------------------------------------+

A source that must lose no beat keeps ``s_axis_tvalid`` low in the cycle that
ends at edge k, because a beat taken at edge k is lost. It may then offer its
next beat throughout reset and the clear, and that beat is taken in the first
cycle in which ``s_axis_tready`` is high. The testbench drives the input this
way.

6.6 End of every burst
----------------------

Every detected burst has an end, at which the table lock is released and the
ingress can take the next burst. The ends are listed below.

+---------------------+--------------------------------------------+---------------------+
| Burst               | Ends                                       | Record              |
+=====================+============================================+=====================+
| accepted            | after the walk of its last data symbol (at | SIG and grid record |
|                     | the decision when N = 0)                   | (of zeros when N =  |
|                     |                                            | 0)                  |
+---------------------+--------------------------------------------+---------------------+
| rejected            | at E_end, or at once if E_end has passed   | SIG record          |
+---------------------+--------------------------------------------+---------------------+
| L-SIG invalid       | at once                                    | SIG record          |
+---------------------+--------------------------------------------+---------------------+
| dropped             | at E_end, or at once if E_end has passed   | none                |
+---------------------+--------------------------------------------+---------------------+
| detection abandoned | at sample n_det + 3001                     | none                |
+---------------------+--------------------------------------------+---------------------+

The ingress searches again from the end, except for an accepted burst, where
it searches again from sample R + 7872 + SKIP + 4352*N - 256, the sample after
the last of data symbol N-1's window, while the last walks finish. The lock of
an abandoned detection ends once sample n_det + 3000 has been taken. In live
operation the order of a table header against that end is free (section 6.8). The sample at which the ingress searches again "at once" is free
within 64 cycles, which changes nothing while the correlation condition is
false. After an invalid L-SIG no burst is detected before sample R+4352,
because the RL-SIG guard interval of the same burst would otherwise be
detected as a new burst (Concretion-RUPA specification, section 5.3). A
replay source therefore never hangs on a rejected or dropped burst, and a
burst that follows a rejected one is detected.

6.7 Settings across bursts
--------------------------

The settings of a later burst never change an earlier one. The acquisition
copy is frozen from detection until the ingress searches again, BINS and
BIN_SYMBOLS travel with the burst, and the table stays locked until the
burst's end. A register write or an accepted table packet after a detection
acts on the next burst alone.

6.8 Order-free windows
----------------------

The outcome of a configuration word depends on its order against the burst
positions below. Within 64 samples of such a position, before or after it,
the order depends on the block's latencies and is free. Outside these windows
the outcome is fixed by the sample position of the word, and the test cases
place every configuration word there.

+---------------------------------------+----------------------------------------------------------+
| Position                              | What the order decides                                   |
+=======================================+==========================================================+
| detection (n_det) of every burst      | whether a register word is in the burst's acquisition    |
|                                       | copy, and whether a table header finds the table locked  |
+---------------------------------------+----------------------------------------------------------+
| data symbol 0 of an accepted burst    | which record counts a dropped word or refused packet,    |
|                                       | because the record is formed there                       |
+---------------------------------------+----------------------------------------------------------+
| last sample of data symbol N-1 of an  | whether a table header in replay finds the burst's input |
| accepted burst                        | complete (waits) or not (refused)                        |
+---------------------------------------+----------------------------------------------------------+
| E_end of a rejected or dropped burst  | whether a table header finds the table locked            |
+---------------------------------------+----------------------------------------------------------+
| n_det + 3000 of an abandoned          | whether a table header in live operation finds the table |
| detection                             | locked                                                   |
+---------------------------------------+----------------------------------------------------------+

The moments of the L-SIG result, the SIG decision and the last walk are free
within the latencies of the Concretion-RUPA specification (sections 6.3 and
7.5), so a configuration word whose outcome depends on one of them has no
fixed outcome. The test cases avoid such words, because the reference model
refuses a case whose result changes between the earliest and the latest of
these moments.

7. Live operation of the configuration source
=============================================

In live operation a table packet that arrives while a burst is in process is
refused, including the time after the burst's last sample in which its last
data symbol is still transformed and walked. The configuration source must
therefore leave one data symbol's processing time after the last sample of a
burst before it sends a table packet. At LANES = 2 this is about 13,500
cycles (11.3 us, about 3,600 samples), made of the 12,384 cycles of the
transform, the 1,024 of the readout and the pipeline. A table packet thus
belongs in the gap between two bursts, at least that long after the last
sample of the first and before the L-STF of the next. Register packets may be
sent at any time.
