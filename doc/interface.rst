..
   ===========================================================================
   interface.rst
   Ports, formats and registers of dunite-fec
   ===========================================================================

=====================
dunite-fec interface
=====================

dunite-fec takes codewords from the PCS on its west pins and sends one summary
per codeword, with trigger pulses, from its east pins. Software controls it
over a register ring on ring_clk. Inside, the top hands each codeword to one
of four slices, and the slices send their results to fec_stats, which sends
the summaries and freezes the slices on a trigger.

1 Conventions
=============

Ports other than the clocks, the reset pins and the scan ports are sampled on
the rising edge of the clock named in the port tables. Signals are active high
unless their name ends in _n. A pulse is high for one cycle. A
partition output comes from a flip-flop, and a partition input goes into a
flip-flop through at most about two gates.

A port accepts no transfer while the logic behind it is in reset. The core
reset covers the ports on clk and the ring reset those on ring_clk. The
specification, section 3, describes the resets and their minimum lengths.


2 Ports
=======

2.1 dunite_fec
--------------

The top's ports are listed below with the die edge of their pins.

==============  ===  =====  ========  =====  ================================================
Port            Dir  Width  Clock     Edge   Function
==============  ===  =====  ========  =====  ================================================
clk             in   1                west   core clock
rst_n           in   1      async     west   core reset, active low
cw_data         in   320    clk       west   beat, symbol k in bits 10k+9 to 10k
cw_valid        in   1      clk       west   beat valid
cw_start        in   1      clk       west   with cw_valid, first beat of a codeword
sum_data        out  64     clk       east   summary (section 4)
sum_valid       out  1      clk       east   pulse, one per codeword in sequence order
trig_fire       out  1      clk       east   pulse with the sum_valid of a codeword that
                                             fired a trigger
trig_cause      out  4      clk       east   equal to sum_data[59:56] in every cycle
ring_clk        in   1                north  ring clock
ring_rst_n      in   1      async     north  ring reset, active low
ring_in_data    in   8      ring_clk  north  ring byte into the first stop
ring_in_frame   in   1      ring_clk  north  first byte of a frame
ring_out_data   out  8      ring_clk  north  ring byte after the last stop
ring_out_frame  out  1      ring_clk  north  first byte of a frame
scan_en         in   1                south  scan enable, also opens all clock gates
scan_in         in   84               south  scan chain inputs (section 2.4)
scan_out        out  84               south  scan chain outputs
==============  ===  =====  ========  =====  ================================================

The cw_* inputs and the sum_* and trig_* outputs have port registers beside
their pins, except sum_data[63:60], which is tied to 0. sum_data holds the
last summary between pulses. Before the first summary after a reset,
sum_data and trig_cause are undefined.

2.2 fec_slice
-------------

Each slice has the ports below. The parameter SYMBOLS_PER_CYCLE is 8.

=================  ===  =====  ========  ==========================================================
Port               Dir  Width  Clock     Function
=================  ===  =====  ========  ==========================================================
clk                in   1                core clock, ungated
rst_n              in   1      clk       core reset, active low, synchronous
ring_clk           in   1                ring clock
ring_rst_n         in   1      ring_clk  ring reset, active low, synchronous
cw_data            in   320    clk       beat, valid with cw_load
cw_load            in   1      clk       a beat for this slice in this cycle
cw_start           in   1      clk       with cw_load, first beat of a codeword
cw_seq             in   16     clk       with cw_start, the codeword's seq
cw_abort           in   1      clk       pulse, the codeword being loaded is cut short, not
                                         with cw_load
cw_wake            in   1      clk       level, from at least 2 cycles before a codeword's first
                                         cw_load to its last cw_load or its cw_abort
res_valid          out  1      clk       result beat valid
res_ready          in   1      clk       fec_stats takes the beat
res_last           out  1      clk       last beat of a codeword's result
res_data           out  32     clk       header or error entry (section 3)
frz_valid          in   1      clk       pulse, freeze around frz_seq
frz_seq            in   16     clk       seq of the latest summary, the trigger's with frz_valid
ctl_release        in   1      clk       pulse, release all held slots and end the capture
ring_in_data       in   8      ring_clk  ring byte from the previous stop
ring_in_frame      in   1      ring_clk  first byte of a frame
ring_out_data      out  8      ring_clk  ring byte to the next stop
ring_out_frame     out  1      ring_clk  first byte of a frame
scan_en            in   1                scan enable
scan_in, scan_out  in,  16                scan chains, chain 0 on ring_clk
                   out
=================  ===  =====  ========  ==========================================================

2.3 fec_stats
-------------

fec_stats has the ports below. Bit s of a 4-bit result port, and bits
[32s+31:32s] of res_data, belong to slice s.

=================  ===  =====  ========  ==========================================================
Port               Dir  Width  Clock     Function
=================  ===  =====  ========  ==========================================================
clk                in   1                core clock, ungated
rst_n              in   1      clk       core reset, active low, synchronous
ring_clk           in   1                ring clock
ring_rst_n         in   1      ring_clk  ring reset, active low, synchronous
res_valid          in   4      clk       result beat valid, one bit a slice
res_ready          out  4      clk       beat taken, one bit a slice
res_last           in   4      clk       last beat of a codeword's result
res_data           in   128    clk       header or error entry, 32 bits a slice
frz_valid          out  1      clk       pulse, freeze around frz_seq
frz_seq            out  16     clk       seq of the latest summary, the trigger's with frz_valid
ctl_armed          in   1      clk       level, CONTROL.ARMED
ctl_release        in   1      clk       pulse, end the capture
sum_data           out  64     clk       summary (section 4)
sum_valid          out  1      clk       pulse, one per codeword in sequence order
trig_fire          out  1      clk       pulse with the sum_valid of a codeword that fired
trig_cause         out  4      clk       equal to sum_data[59:56] in every cycle
ring_in_data       in   8      ring_clk  ring byte from slice 3
ring_in_frame      in   1      ring_clk  first byte of a frame
ring_out_data      out  8      ring_clk  ring byte to the top's north pins
ring_out_frame     out  1      ring_clk  first byte of a frame
scan_en            in   1                scan enable
scan_in, scan_out  in,  12                scan chains, chain 0 on ring_clk
                   out
=================  ===  =====  ========  ==========================================================

2.4 Scan mapping
----------------

The top's 84 scan chains are split among the levels as below. Within each
group the lowest bit is the ring_clk chain, so chains 0, 16, 32, 48, 64 and
76 are on ring_clk.

===================  ===================  ==================
scan_in, scan_out    Instance             Chains
===================  ===================  ==================
[16s+15:16s]         u_slice<s>, s = 0-3  16 each
[75:64]              u_stats              12
[83:76]              top's own registers  8
===================  ===================  ==================

2.5 Transfers between partitions
--------------------------------

The cw\_ interface carries one codeword to its slice as a cw_load with
cw_start and cw_seq, then 16 more cw_load beats, with any gaps. A codeword cut
short ends with cw_abort instead, in a cycle without cw_load. A slice does not
receive a new cw_start before the last beat or the cw_abort of its previous
codeword, nor within 4 cycles of its previous cw_start. A beat that arrives without cw_wake high at least two cycles
before it is lost.

On the res\_ interface a beat moves in a cycle where res_valid and res_ready
are both high. Once res_valid is high, res_valid, res_last and res_data hold
until the beat moves. fec_stats raises res_ready for a slice while its intake
buffer for that slice, two beats deep, has room. The merge takes results in
seq order, so res_ready of a slice stays low while an earlier seq is awaited
from another slice. The slice holds its records meanwhile, at least
28,665 framing and dropped records beside its decoded codewords
(specification, section 4.2.6).

At the partition ports, rst_n is low for at least 39 clk cycles and
ring_rst_n for at least 5 ring_clk cycles. The top's pins take 40 ns and 60 ns
(specification, section 3.4), and sampling at the pin shortens a pulse by at
most one period. After its core reset a slice takes cw_load from the third
clk edge that samples rst_n high.

frz_seq carries the seq of the latest summary in every cycle, whatever
CONTROL.ARMED and TRIG_ENABLE hold. It changes in the cycle of that
summary's sum_valid and is 0 after a core reset until the first summary.
frz_valid marks the summary that starts a freeze, so frz_seq is then the
trigger's seq. frz_valid and frz_seq reach all slices in the same cycle, from
fec_stats with no register in the top. ctl_release reaches fec_stats in
cycle a and the slices in cycle a + 2. ctl_armed is a level that may change
in any cycle.


3 Result stream
===============

A codeword's result is a header beat followed by its error entries in
ascending position. res_last is set on the final beat, which is the header
when there are no entries. Each slice sends its results in the order in which
its codewords arrived, framing and dropped records included. The seqs of one
slice step by 4. The header is laid out as below.

======  ==========================================================
Bits    Header field
======  ==========================================================
15:0    seq
16      framing, cut short by an early cw_start, not decoded
17      dropped, not decoded, for lack of a free slot or at a freeze
        (section 7.4)
18      uncorrectable
23:19   error count, 0 to 15, and 0 when bit 16, 17 or 18 is set
31:24   0
======  ==========================================================

Exactly as many error entries follow the header as its error count gives.

An error entry is laid out as below.

======  ==========================================================
Bits    Entry field
======  ==========================================================
9:0     position, 0 to 543
19:10   error value, not 0
31:20   0
======  ==========================================================


4 Summary word
==============

fec_stats sends one summary for each codeword in sequence order, framing and
dropped codewords included, with one sum_valid pulse each. The word is laid
out as below.

======  ===================================================================
Bits    Summary field
======  ===================================================================
15:0    seq
20:16   corrected symbols, 0 to 15
21      uncorrectable
22      framing
23      dropped
31:24   bit errors in the codeword, the sum of the entries' population
        counts, 0 to 150
35:32   histogram interval to which the codeword was assigned
39:36   longest burst in the codeword, 0 to 15
55:40   lane map, bit n set when lane n had at least one symbol error
59:56   trigger causes that the codeword fired
63:60   0
======  ===================================================================

For an uncorrectable, framing or dropped codeword, bits 20:16, 31:24, 39:36
and 55:40 are 0. trig_fire pulses with sum_valid when bits 59:56 are not 0.


5 Register ring
===============

5.1 Frame
---------

The ring carries 8-bit bytes on ring_clk. ring_*_frame is high on the first
byte of a frame, the bytes of a frame are consecutive, and a frame may follow
another directly or after idle bytes (frame flag 0). A frame has nine bytes,
byte 0 first, as below.

====  =========================================================================
Byte  Content
====  =========================================================================
0     stop position (hop count), decremented by each stop it passes
1     operation
2     register address bits 15:8
3     register address bits 7:0
4-7   data bits 31:24, 23:16, 15:8, 7:0
8     status, sent as 0x00
====  =========================================================================

The stops are the top (position 0), slice 0 to slice 3 (positions 1 to 4) and
fec_stats (position 5). The stop that receives byte 0 equal to 0 answers, and
each stop decrements byte 0. A frame returns with byte 0 six lower than sent
(modulo 256). Each stop delays the ring by one ring_clk register. A frame
takes 6 ring_clk cycles from ring_in to ring_out.

5.2 Operations
--------------

The operations are listed below. A stop passes bytes 2 to 7 of a write or a
read request unchanged, and replaces byte 8 with the status.

=====  ==============  ===============================================================
Code   Operation       Answer of the addressed stop
=====  ==============  ===============================================================
0x00   none            frame passed on with nothing taken, bytes 1 to 8 unchanged
0x01   write           ACCEPTED, BUSY or IN_RESET
0x02   read request    ACCEPTED, BUSY or IN_RESET
0x03   read result     READY with the data in bytes 4 to 7, or PENDING, NO_READ or
                       IN_RESET with bytes 4 to 7 set to 0
other  reserved        as 0x00
=====  ==============  ===============================================================

5.3 Status codes
----------------

The status byte takes the values below.

=====  ==========  ======================================================================
Code   Name        Meaning
=====  ==========  ======================================================================
0x00   none        no stop answered
0x01   ACCEPTED    the write or read request was taken
0x02   BUSY        an earlier access of this stop has not completed, nothing taken
0x03   IN_RESET    the stop's core domain is in reset, or a core reset cancelled the
                   outstanding read, nothing taken
0x04   READY       the data is the result of the last read request
0x05   PENDING     the read has not completed yet
0x06   NO_READ     no read was requested since the last result or reset
=====  ==========  ======================================================================

5.4 Access rules
----------------

A stop takes one access at a time. An access completes within 16 ring_clk
cycles after byte 8 of its request frame, unless a reset intervenes. Until
then a write or read request returns BUSY, and a read result frame returns
PENDING if the access is a read.

The ring side of a stop keeps the state of its last read.

* A read request that is taken makes the read pending, and discards an
  earlier result that was not fetched, or a cancellation not yet reported.
* A completed read returns READY once, and later result frames return
  NO_READ.
* A write between a read and its result frame leaves the result in place.
* A core reset while the read is pending cancels it. The next result frame
  returns IN_RESET, even after the reset has ended, and later ones NO_READ.
  A read that completed before the core reset keeps its result.
* A ring reset clears the read state, and the next result frame returns
  NO_READ.

A read result frame (0x03) takes the first status that applies, in this
order:

1. IN_RESET, once, if a core reset cancelled the last read
2. READY, if the last read has completed and not been fetched, also while
   the core domain is in reset
3. PENDING, if the last read is outstanding
4. IN_RESET, if the core domain is in reset
5. NO_READ

The read latency bound is the same for all registers. A read of a RING_WORD or
HIST_WORD low half waits for its SRAM, and is still within the 16 cycles.


6 Registers
===========

Each register is 32 bits wide and lives in the stop's core domain, where a
core reset returns it to its reset value. Addresses are 16-bit word addresses.
Bits not listed read 0 and ignore writes. A write to a read-only register is
ignored, and a read of a write-only register returns 0. An address not listed
is unknown. A write to it is ignored and a read returns 0. Counters are 32
bits and wrap.

6.1 Top, position 0
-------------------

The top's registers are listed below.

======  ===============  ======  ===========  ========================================================
Addr    Name             Access  Reset        Content
======  ===============  ======  ===========  ========================================================
0x0000  ID               RO      0xDF0C0001   bits 31:8 block identifier 0xDF0C00, bits 7:0 stepping,
                                              0x01 in the base and 0x02 in the second stepping
0x0001  CONTROL          RW      0            bit 0 ARMED, drives ctl_armed
0x0002  RELEASE          WO                   a write with bit 0 = 1 sends one ctl_release pulse to
                                              the slices and fec_stats
0x0003  CODEWORDS        RO      0            bits 15:0 codewords started, modulo 2^16, which is the
                                              seq that the next codeword takes
0x0004  FRAMING_ERRORS   RO      0            codewords cut short by an early cw_start
0x0005  DISCARDED_BEATS  RO      0            valid beats with no open codeword, or while disarmed
======  ===============  ======  ===========  ========================================================

6.2 Slice, positions 1 to 4
---------------------------

Each slice has the registers below.

==============  =========  ======  =====  ============================================================
Addr            Name       Access  Reset  Content
==============  =========  ======  =====  ============================================================
0x0000          STATUS     RO      0      bit 0 capture active, bits 31:16 frz_seq of the current or
                                          last capture
0x0010 + n      SLOT_n     RO      see    slot n = 0 to 6, with bits 15:0 seq of the content, bit
                                   below  16 content valid, bit 17 held, bits 20:18 state code
0x0020          DECODED    RO      0      codewords whose decoding finished, correctable or not
0x0021          DROPPED    RO      0      codewords dropped, for lack of a free slot or at a freeze
0x0022          FRAMING    RO      0      framing records, codewords cut short that were not dropped
0x1xxx          RING_WORD  RO             address 0x1000 + (row << 4) + (sram << 1) + half, with
                                          row 0 to 118, sram 0 to 4 and half 0 or 1
==============  =========  ======  =====  ============================================================

A read of a RING_WORD with half = 0 reads the 64-bit word of that row from
SRAM m = sram, latches it and returns bits 31:0. A read with half = 1 returns
bits 63:32 of the latch, whatever row and sram in the ranges above it names.
The word of row 17n + b in SRAM m holds bits [64m+63:64m] of beat b of slot n
as received. Rows 119 to 127 and sram values 5 to 7 are unknown addresses and
read 0. A dropped codeword that is cut short counts in DROPPED only, so
FRAMING can then fall behind the top's FRAMING_ERRORS.

A core reset clears bits 31:16 of SLOT_n (FREE, not held, no valid content)
and leaves bits 15:0 at the seq of the last content, which is undefined
after power-up. The state codes of SLOT_n are listed below. A held slot
reads its state with bit 17 set, and goes to code 5 once its result has been
accepted (specification, section 4.2.2). At the release bit 17 clears, and a
slot in code 5 goes to code 0 if its codeword is decided and to code 4 if
not. A codeword decided once stays decided, however long the capture. Bit 16
of a slot in code 0 clears once frz_seq is 2^15 past its seq.

====  ==========
Code  State
====  ==========
0     FREE
1     WRITING
2     WRITTEN
3     DECODING
4     DONE_WAIT
5     HELD
====  ==========

6.3 fec_stats, position 5
-------------------------

fec_stats has the registers below.

==============  ===============  ======  =====  =======================================================
Addr            Name             Access  Reset  Content
==============  ===============  ======  =====  =======================================================
0x0000          LANE_CONFIG      RW      0      bit 0 ab_select, 0 for A codewords, 1 for B
0x0001          INTERVAL_LENGTH  RW      0      bits 31:0, codewords per interval, 0 for advances on
                                                request only
0x0002          INTERVAL         RO/W    0      bits 3:0 read the current interval. A write with bit
                                                0 = 1 requests an advance (INTERVAL_ADVANCE).
0x0003          TRIG_ENABLE      RW      0      bits 3:0 enable of causes 0 to 3
0x0004          TH_SYMBOLS       RW      0      bits 4:0, cause 0 threshold, 0 disables, 16 to 31
                                                never fire
0x0005          TH_INTERVAL      RW      0      bits 31:0, cause 2 threshold, 0 disables
0x0006          TH_BURST         RW      0      bits 3:0, cause 3 threshold, 0 disables
0x0007          TRIG_STATUS      RO/W1C  0      bits 3:0 sticky causes, write 1 to clear. Bit 8
                                                capture active, bits 31:16 seq of the current or
                                                last capture.
0x0008          CODEWORDS        RO      0      summaries sent
0x0009          UNCORRECTABLE    RO      0      uncorrectable codewords
0x000A          FRAMING          RO      0      framing summaries
0x000B          DROPPED          RO      0      dropped summaries
0x000F          ECO_OVERFLOW     RO      0      0 in the base revision. In the second stepping bits 15:0
                                                hold the sticky overflow of hist2, one bit a lane.
0x1xxx          HIST_WORD        RW             address 0x1000 + (sram << 9) + (interval << 5) +
                                                (bin << 1) + half, with sram 0 to 3, interval 0
                                                to 15, bin 0 to 15 and half 0 or 1
==============  ===============  ======  =====  =======================================================

A read of a HIST_WORD with half = 0 reads the word in the SRAM's next ring
slot, latches it and returns bits 31:0. A read with half = 1 returns bits
63:32 of the latch, whatever its address, and bits 63:48 read 0. A write with
half = 0 stages bits 31:0 and does not touch the SRAM. A write with half = 1
stages bits 47:32, since bits 63:48 are not stored, and commits the whole
staged word to the address of that write in that SRAM's next ring slot. The
read latch and the write staging register are one each for all histogram
words.
Software therefore reads and writes the low half first and the high half of
the same word next.

In the second stepping a hist2 count saturates at 2^48 - 1 and sets its
lane's bit in ECO_OVERFLOW, which only a core reset clears (specification,
section 11.2). A write to ECO_OVERFLOW is accepted and changes nothing.


7 Where requests meet
=====================

The tables below give the outcome wherever two requests meet on one address or
resource, or state that their order is free.

7.1 Histogram words
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A ring read of a word of the current interval while results arrive
     - The word is read in the SRAM's ring slot, between bin visits, and holds
       the counts up to that bin's last visit. Counts still in its
       accumulator, from at most one sweep (34 cycles), are not included.
   * - A ring write (preset) to a bin of the current interval while results
       arrive
     - The word becomes the written value V in the ring slot. The bin's next
       visit adds its accumulator, so the word then holds V plus the counts
       merged since the bin's previous visit, which can lie up to one sweep
       before the write.
   * - A preset of a bin of the current interval before the bin's first visit
       in that interval (within one sweep after the pointer moves)
     - The first visit replaces the word, and the preset is lost. The first
       sweep of a new interval runs as the pointer moves, whether results
       arrive or not.
   * - A preset of a bin of an interval other than the current one
     - The word stands until the pointer next enters that interval, whose
       first visit of each bin replaces it. In an interval that the pointer
       skipped (section 7.2) the word reads 0 until then.
   * - Another histogram access between the low-half and the high-half access
       to a word
     - A high-half read returns the latch of the most recent low-half read. A
       high-half write commits the most recent staged low half with the high
       half just written, at the address of the high-half write.
   * - A read of a word whose low half has been staged but not committed
     - The read returns the SRAM word. The staged half is not visible.
   * - A ring read across a carry into bit 32 while a sweep adds to the word
     - The low-half read latches the whole word, and both halves belong to
       one value.
   * - A read of the old interval while its boundary flush runs
     - Bins not yet flushed lack their last counts. Once INTERVAL shows the
       new pointer, the words of the old interval are final.

In the second stepping the cases below apply to hist2 as well.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A sweep visit whose sum of word and accumulator exceeds 2^48 - 1
     - The word becomes 2^48 - 1 and the lane's bit of ECO_OVERFLOW is set.
       A sum of exactly 2^48 - 1 is written and sets nothing.
   * - A ring write (preset) of a hist2 word while the bin's counts arrive
     - The word becomes the written value V in the ring slot and no flag is
       set. The bin's next visit adds its accumulator to V, saturating at
       2^48 - 1, and sets the lane's flag only if that sum exceeds
       2^48 - 1.
   * - A preset of bin 15 of the current interval in the ring slot, which
       falls between that bin's read and its write
     - V replaces the word just read as the base of the sum, so the write
       that follows is V plus the accumulator, saturated, and sets the flag
       if that sum exceeds 2^48 - 1.
   * - A read of ECO_OVERFLOW in the cycle in which a flag is set
     - The read returns the flags as they stand at its core access. A flag
       set in that same clk cycle may read 0 or 1. The order is free. Every
       read whose core access comes later returns 1 for it.
   * - An interval boundary, or its flush sweep, with a hist2 word at or near
       full scale
     - The flush sweep adds to the old interval's words and saturates like
       any sweep. The first visit of each bin in the new interval replaces
       the word by the accumulator, which never saturates. The flags are
       kept.
   * - A core reset alone
     - Every flag returns to 0. Histogram words are kept, as in the base
       revision.
   * - A ring reset alone
     - The flags are kept.

7.2 Intervals and configuration
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - An INTERVAL_ADVANCE write while a codeword is being merged
     - The boundary comes after that codeword. Codewords whose header was
       merged before the write's core access belong to the old interval, and
       the next header merged belongs to the new one.
   * - An INTERVAL_ADVANCE write while no result arrives
     - The pointer moves after the sweep in progress, and after one more
       flush sweep if the interval holds a decoded codeword (specification,
       section 4.3.5).
   * - A framing or dropped codeword that reaches the merge while a boundary
       holds decoded codewords
     - It is merged without waiting and belongs to the new interval. It can
       end that interval too.
   * - An interval that the merge enters and leaves within one sweep, with
       framing and dropped codewords only
     - The pointer skips it. Its histogram words read 0 until the pointer
       next enters it.
   * - An INTERVAL_ADVANCE write at a boundary where INTERVAL_LENGTH also ends
       the interval, or during a flush
     - The pointer moves once. Requests that arrive before it moves join that
       advance.
   * - An INTERVAL read while an advance is under way
     - The read returns the pointer as it stands, the old one until the flush
       has finished.
   * - An INTERVAL_LENGTH write during an interval
     - The new length is compared with the count of the current interval,
       which is kept, after each codeword. If the count has already reached
       the new length, the interval ends after the next codeword. A length of
       0 stops automatic advances.
   * - A write to LANE_CONFIG, TRIG_ENABLE or a threshold while results arrive
     - Codewords whose header is merged after the write's core access use the
       new value. The codeword being merged at that moment may use the old or
       the new value for any of its counts. The order is free there.
       Exact changes are made while the block is disarmed and idle.
   * - A CONTROL write that clears or sets ARMED while beats arrive
     - ARMED is sampled at each start, so a codeword open at the time
       completes and is decoded. Triggers use ctl_armed at the codeword's
       summary, and a codeword summarized around the write may see either
       value.
   * - A TRIG_STATUS write of 1 in the cycle in which that cause fires
     - The cause stays set.
   * - A counter read in the cycle of an increment
     - The read returns the value before or after the increment, all 32 bits
       from one cycle.

7.3 Codeword ring and slots
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A RING_WORD read of a held slot
     - The read returns the row as received. A held slot is not written until
       it is released, so repeated reads agree.
   * - A RING_WORD read in a cycle in which a beat is written
     - The write goes first. The read waits for a cycle without a write, at
       most 17 cycles, and returns the row as it then stands.
   * - A RING_WORD read of a slot in WRITING, or of a FREE slot
     - The read returns the row as it stands, which is the new beat if that row
       has been written and the previous content if not. Its order against
       later writes is free. A stable codeword is read from a held slot, with
       SLOT_n read before and after.
   * - A RING_WORD read while the syndrome unit reads the ring
     - The syndrome unit stalls for the read's cycle. Results are not
       affected.
   * - A read of STATUS or SLOT_n in the cycle in which a freeze, a release or
       a state change acts
     - The read returns the state before or after it. The order is free.

7.4 Freeze, release and triggers
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A freeze while a slot of the window is in DONE_WAIT
     - The slot is held and goes to HELD as its held bit is set. At the
       release it goes to FREE if its codeword is decided, and otherwise back
       to DONE_WAIT until it is.
   * - A freeze while a codeword of the window is being written or decoded, or
       has not arrived yet
     - Its slot is held, at once or when the codeword starts. The codeword
       finishes decoding and sends its result as usual, and the slot goes to
       HELD once its result has been accepted.
   * - A freeze soon after a release, whose window overlaps that of the
       released capture
     - The released slots are FREE or in DONE_WAIT, and every decoded
       codeword of the new window is held, since a slot in DONE_WAIT is
       never taken.
   * - A cw_start at the slice in the cycle of frz_valid or in one of the two
       cycles after it
     - The codeword takes its FREE slot as usual, since every FREE slot's
       codeword lies before the window. It is dropped, so that the slot's
       content stays for the window compare, only where its slot may hold a
       codeword of the window. In the cycle of frz_valid that never happens.
       In the next cycle it is the slot of seq frz_seq - 3, which the freeze
       decides, or a slot that a release in the same cycle as the freeze gives
       back, and two cycles after frz_valid it is a slot of the window.
   * - A freeze whose window holds a dropped or cut-short codeword
     - Nothing is held for that codeword, also where the cw_abort comes at
       one of the freeze's edges. Its slot is free for a start in the next
       cycle.
   * - A freeze while the slice's clock gate is closed
     - The freeze is captured on the ungated clock, opens the gate and is acted
       on.
   * - A release while a freeze is in flight, with cycle a the cycle in which
       ctl_release is high at fec_stats
     - A frz_valid that fec_stats drives in cycle a + 1 or earlier belongs to
       a capture that this release ends, at fec_stats and in all slices. A
       trigger whose frz_valid is driven in cycle a + 2 or later starts a new
       capture. A slice that sees frz_valid and ctl_release in the same cycle
       (a + 2) acts on the release first and then on the freeze.
   * - A second trigger during a capture
     - trig_fire pulses, sum_data[59:56] and trig_cause give the causes, and
       the sticky bits are set. No frz_valid is sent, and the capture seq does
       not change.
   * - A release with no capture active
     - Nothing changes.

7.5 Ring accesses and resets
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A frame to a stop whose core domain is in reset
     - IN_RESET, and nothing is taken. The stop samples its core reset at
       byte 1 of every frame and, for a write or read request, again at
       byte 8. A reset seen at either byte gives this answer. A result frame
       for a read that completed before the reset returns READY with its
       data. Within 3 ring_clk cycles of the start or the end of the core
       reset at the stop, the frame may see the core domain in or out of
       reset.
   * - A core reset while a read is pending
     - The next result frame returns IN_RESET and later ones NO_READ
       (section 5.4). Software repeats the read.
   * - A core reset while a write is pending
     - A write whose handshake has started is performed before the reset or
       not at all, not after it. Registers return to their reset values
       anyway, but a histogram write may or may not have reached its SRAM.
   * - A core reset that starts between byte 1 and byte 8 of a write or read
       request frame
     - The stop takes the access at byte 1 and starts its handshake only
       after byte 8. If the stop's core side has left the reset by byte 8, the
       access is ACCEPTED and performed once, after the reset. If the reset
       still holds it, as a reset of the minimum length mostly does, the
       frame answers IN_RESET and nothing is taken, as in the first row.
   * - A ring reset while an access is pending
     - The access is performed once or not at all. The read state is cleared.
   * - A frame in the ring when the ring reset asserts, or sent during it
     - The frame is lost, and ring_out_frame and ring_out_data stay 0.
   * - The first frame after a ring reset
     - The stops take frames from the first ring_clk cycle after their
       ring_rst_n ports are released, at most 5 cycles after the pin rises.
       Software sends the first frame 8 or more ring_clk cycles after the pin
       rises.
   * - The first frame after a core reset
     - The stop's ring side sees the reset end up to 4 ring_clk cycles after
       the pin rises, and answers IN_RESET until then.
   * - Both resets at once
     - Both outcomes above apply.

7.6 Codeword input
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - cw_start inside a codeword while armed
     - The old codeword is cut short and summarized as framing, and the new
       one starts.
   * - cw_start inside a codeword while disarmed
     - The old codeword is cut short and summarized as framing. The new one
       does not start, and its beat is discarded and counted.
   * - ARMED cleared during a codeword
     - The codeword completes and is decoded.
   * - A CONTROL write that sets ARMED near a cw_start
     - The start sees the old or the new value. The order is free.
   * - Valid beats during a core reset
     - They are ignored and not counted.
   * - The first beat after a core reset
     - ARMED is 0, so the beat is discarded and counted in DISCARDED_BEATS.


8 Outputs during reset
======================

sum_valid and trig_fire are 0 from at most 8 clk cycles after rst_n falls at
the pin until the first summary after the reset. ring_out_frame and
ring_out_data are 0 from at most 8 ring_clk cycles after ring_rst_n falls at
the pin until the reset ends. Each count is the five cycles of the first
three stages in the specification, section 3.4, plus up to two output
registers and one cycle to spare.
