Neap-TSI specification
======================

Neap-TSI is a time-slot interchange for one direction of an STS-48 (STM-16)
line on an add-drop multiplexer card. It sits behind the line framer and the
low-order pointer aligner, takes their 32-bit telecom bus, stores the 4,032
VT payload bytes of every row and sends them out again on a second telecom
bus in the order that a connection map gives. Any output byte of a row can
come from any input byte of the same row, so the chip can rearrange every
VT1.5 or TU-12 of the line.

The chip is one flat design in IHP SG13G2 with ten SRAM macros and 95 pads.
It runs from three asynchronous clocks: the line clock ICLK (77.76 MHz),
the core clock CCLK (100 MHz) and the SPI clock SCLK (up to 20 MHz). The
register map, the SPI frame and the pads are in the interface description
(doc/interface.rst). This document is the specification that the RTL, the
reference model and the testbench are written from.

.. contents::
   :local:
   :depth: 1


Line format
-----------

A row of the STS-48 bus is 1,080 words of 32 bits, one word per ICLK
cycle, so a row lasts 13.889 us and a frame of nine rows 125 us. The 48
STS-1s (or 16 STM-1s) are byte-interleaved, so every word holds four bytes
of one column group and is either all payload or all overhead. Byte 0 of a
word is ``data[31:24]``, the first byte on the bus. Words are numbered 0 to
1,079 from the start of the row.

CTRL.LAYOUT selects the structure of the line. The ingress receiver and the
egress generator both follow it. Either way a row holds exactly 1,008
payload words.

.. list-table:: Word classes of a row
   :header-rows: 1

   * - words
     - AU-3 (LAYOUT = 0)
     - AU-4 (LAYOUT = 1)
   * - 0 to 35
     - transport overhead
     - section overhead and AU pointers
   * - 36 to 47
     - path overhead (J1 column)
     - VC-4 path overhead and fixed stuff
   * - 48 to 71
     - payload
     - TUG-3 null pointer and fixed stuff
   * - 72 to 383
     - payload
     - payload
   * - 384 to 395
     - fixed stuff
     - payload
   * - 396 to 731
     - payload
     - payload
   * - 732 to 743
     - fixed stuff
     - payload
   * - 744 to 1,079
     - payload
     - payload

The payload words of a row are numbered 0 to 1,007 in bus order. This
payload word index is the data macro address. A payload byte index (0 to
4,031) is ``4 * word + byte``, so byte index ``s`` lies in word ``s[11:2]``
at byte ``s[1:0]``.

Markers
~~~~~~~

The aligner delivers the SPE locked, so every marker sits at a fixed place.
``in_spe`` is high on words 36 to 1,079 of every row and low on words 0 to
35, in both layouts. ``in_c1j1v1`` is a one-cycle pulse on three words.

.. list-table:: Marker positions
   :header-rows: 1

   * - marker
     - ``in_spe``
     - row
     - word
   * - C1 (frame)
     - low
     - row 0 of every frame
     - 24 (the C1/J0 byte, after 48 A1 and 48 A2 bytes)
   * - J1 (path)
     - high
     - row 0 of every frame
     - 36
   * - V1 (VT multiframe)
     - high
     - row 0 of the first frame of a multiframe
     - 48 in AU-3, 72 in AU-4 (the first payload word)

A VT multiframe is four frames, so 36 rows. The row that carries V1 is the
first row of a multiframe.

Parity
~~~~~~

``in_par`` and ``out_par`` are odd parity over the 32 data bits of the same
cycle: the number of ones in ``{data, par}`` is odd. A parity error on the
ingress side sets ALARM.PARITY. The word is still used.


Operation
---------

Data flow
~~~~~~~~~

The ingress receiver captures the bus, finds the frame, counts word, row
and multiframe, and passes the 1,008 payload words of each row to the
ingress elastic store with a few tags. The write distributor takes the
words into the core clock domain and writes each row into one bank of all
four copies of the row store. The banks alternate by row. Each copy is a
ping-pong pair of 1024x32 macros, and the copies hold the same data, so
four lanes can read four different words in the same cycle.

Once the last word of a row is written, the read scheduler walks through
the active connection map, word 0 to word 1,007. Each map word holds four
entries, one for each lane. Lane k reads its own copy at the entry's source
word and keeps the entry's source byte. The lane merge joins the four bytes
into one output word, which goes through the egress elastic store back to
the line clock. The egress generator sends it in the payload column that
the map word's index gives and regenerates SPE, markers, parity and
all-zero overhead.

Example: if entry 0 of map word 0 holds source 4,031, the first output byte
of every row is the last input byte of the same row. Lane 0 reads word
1,007 of copy 0 and keeps byte 3 (``data[7:0]``).

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - ingress receiver
     - ``tsi_ingress``
     - ICLK
     - capture bank, parity, framing, word, row and multiframe counts,
       payload selection, row tags
   * - ingress elastic store
     - ``tsi_elastic``
     - ICLK to CCLK
     - asynchronous FIFO of ``DEPTH`` words
   * - write distributor
     - ``tsi_write_dist``
     - CCLK
     - address, bank, row tags of each bank, write broadcast to the copies
   * - copy port (four)
     - ``tsi_copy``
     - CCLK
     - two 1024x32 banks, address mux per bank, read data capture, lane
       byte, self-test compare
   * - connection map
     - ``tsi_map``
     - CCLK
     - two 1024x64 macros, 64-bit capture bank beside each, active select,
       host access to the standby map, self-test compare
   * - read scheduler
     - ``tsi_read_sched``
     - CCLK
     - row selection, map walk, flow control, swap point, collision guard,
       active entry selection and delay line
   * - lane merge
     - ``tsi_lane_merge``
     - CCLK
     - output word from the four lane bytes and the idle flags
   * - egress elastic store
     - ``tsi_elastic``
     - CCLK to ICLK
     - the same module, 37 bits wide
   * - egress generator
     - ``tsi_egress``
     - ICLK
     - output timebase, row slots, markers, parity, launch bank
   * - SPI slave
     - ``tsi_spi``
     - SCLK
     - mode 0, MSB first, request and response hand-off
   * - register file
     - ``tsi_regs``
     - CCLK
     - control, status, alarms, interrupt, map access, self-test start,
       datapath reset
   * - memory self-test
     - ``tsi_mbist``
     - CCLK
     - March C- on all ten macros through their BIST ports
   * - core
     - ``tsi_core``
     - all
     - the units above, the clock muxes and the reset synchronizers
   * - chip
     - ``neap_tsi``
     - all
     - pad ring and ``tsi_core``

The wrappers ``tsi_sram_1024x32``, ``tsi_sram_1024x64``,
``tsi_clock_gate``, ``tsi_clock_mux``, ``tsi_sync``, ``tsi_reset_sync``,
``tsi_delay_line`` and the pad wrappers ``tsi_pad_in``, ``tsi_pad_out``,
``tsi_pad_tri`` and ``tsi_pad_supply`` each hold one kind of kit cell or
macro.

Ingress receiver
~~~~~~~~~~~~~~~~

The bus is captured in one register bank beside the ``iclk`` pad. The
receiver then keeps a position: word (0 to 1,079), row of the frame (0 to
8) and frame of the multiframe (0 to 3). The 36-row multiframe count is
``9 * frame + row``.

After reset the receiver is out of frame and passes nothing. A C1 (marker
high with SPE low) sets the position to word 24 of row 0 and puts the
receiver in frame. The frame count is left as it was (0 after reset).
While in frame the position advances every cycle, and:

* a C1 at any position other than word 24 of row 0 realigns the position
  to word 24 of row 0 (a reframe) and sets ALARM.FORMAT;
* no C1 at word 24 of row 0 sets ALARM.FORMAT and the counts run on;
* a V1 (marker high with SPE high at the V1 word of row 0) sets the frame
  count to 0 at once, so that the row counts as the first of a
  multiframe. Without V1 the count keeps running, so the 36-row count
  never depends on V1 being present;
* a J1 at word 36 of row 0 is expected and changes nothing, and a missing
  J1 sets no alarm and changes nothing;
* a marker with SPE high at any other place, and an SPE level that does
  not match the word, set ALARM.FORMAT and change nothing.

Because V1 only sets the frame count, a realignment moves the 36-row count
by a multiple of nine rows. The bank of a row is therefore never taken from
the count (see Write distributor).

Every payload word of the current layout is written to the ingress store
with its tags. The first payload word of a row carries ``row_start``. The
receiver also keeps a 4-bit row sequence number, which steps at each first
payload word, and every word carries the sequence number of its row. The
first payload word also carries ``mf_first``, set when the row is row 0 of
frame 0, the first row of a multiframe by the receiver's own count.

A row cut short by a reframe ends with fewer than 1,008 words, and the next
row starts with its own ``row_start``. Such a short row is never read (see
Read scheduler).

The receiver offers its position to the egress generator every cycle: in
frame, word, row, frame, and the sequence number of the last row that has
started. The position in cycle ``n + 2`` describes the word that was on the
ingress pins in cycle ``n``.

Write distributor
~~~~~~~~~~~~~~~~~

The distributor takes one word per CCLK cycle from the ingress store and
gives it an address and a bank. A ``row_start`` word toggles the write
bank, resets the address to 0, and records the row's sequence number and
``mf_first`` as the bank's tags, with the bank's ``complete`` flag cleared.
Every word then writes the same address of the same bank in all four
copies, and the address steps. When address 1,007 of a bank is written, the
bank's ``complete`` flag is set. Words beyond address 1,007 and words that
arrive before the first ``row_start`` are dropped.

The bank toggles at every row start, whatever the multiframe count does, so
consecutive rows always go to different banks.

While CTRL.ENABLE is 0 the distributor takes words from the store and drops
them, writes nothing and clears both ``complete`` flags. Writing resumes at
the next ``row_start`` after ENABLE is set.

Write path in CCLK cycles: W0 store read register, W1 distributor register
in the centre channel, W2 copy register in the copy channel (the cross-core
hop), W3 macro write.

Read scheduler
~~~~~~~~~~~~~~

A bank becomes readable once its ``complete`` flag is set. The scheduler
starts reading a readable bank that it has not read yet, the older row
first when both are readable, as long as the row has not been retired by
the egress generator (below). It then issues one map address per cycle,
word 0 to 1,007, whenever the egress store has room for the word: the
free space that the store's write side reports must exceed the number of
words already in the read pipeline. The scheduler therefore runs at most
``DEPTH`` words ahead of the egress generator.

A row is abandoned, with no further reads issued, when any of these
happens:

* its bank starts a newer row (the bank's sequence number changes);
* the egress generator retires the row;
* the other bank holds a newer complete row that has not been read;
* CTRL.ENABLE is cleared. Every fetch is gated with ENABLE, and the write
  distributor clears both ``complete`` flags, so the read stops at once.
  The words of that output row not yet read are sent as 0x00 and
  ALARM.UNDERFLOW is set (the egress rule for a locked slot, below).

In normal traffic with ENABLE at 1 none of them happens, because row N is
read between line cycles of about 1,100 and 2,120 after it starts, and
row N+2 starts writing the same bank near line cycle 2,220.

Read path in CCLK cycles: R0 map address, R1 map read, R2 map word captured
beside the pins of its own macro (64 bits for each macro), R3 active entry
selected and sent to the data macro address pins of its copy (the
cross-core hop), R4 read data captured in the copy channel, R5 lane byte
registered in the copy channel, R6 merged word registered in the centre,
R7 egress store write. The sequence number, the ``row_start`` bit and the
idle flags travel in a delay line in the centre beside R3 to R6.

At R3 an entry whose source is 4,032 or more is treated as idle. Each map
word read with such an entry is counted in MAP_ERRORS and flags
ALARM.MAP_ERROR.

The scheduler never lets a data macro be read in a cycle in which it is
written. The write distributor's W1 register and the scheduler's R2 stage
are both in the centre channel, so when W1 and R2 hold the same bank, the
read is suppressed as it moves to R3: no macro read is made, all four lane
bytes of that word become 0x00, and ALARM.COLLISION is set. In normal
traffic this never happens. The property is proved by SBY (abc pdr) on the
read scheduler, the write distributor and a copy together with free inputs,
following the method in *PDR without a PhD* (section on the main loop).

Connection map
~~~~~~~~~~~~~~

The two 1024x64 macros hold the active and the standby map. Each map word
holds four 13-bit entries, entry k in bits ``[13k+12:13k]``, with the
source byte index in ``[11:0]`` and the idle flag in ``[12]``. Bits
``[63:52]`` are spare and written as given. Map word j gives the four bytes
of output payload word j, entry k the byte on lane k.

The datapath reads only the active map. The host writes and reads only the
standby map, through MAP_ADDR, MAP_WDATA, MAP_CMD and MAP_RDATA, so a host
access and a datapath read never meet on one macro.

A swap request (SWAP.REQUEST) is held pending until the scheduler starts
reading a row whose ``mf_first`` is set. The active map changes in the
cycle in which word 0 of that row is issued at R0, so that row and all
later rows use the new map, and the previous row was read entirely from the
old map. No byte is lost or repeated, and the latency does not change.
ALARM.SWAP_DONE is set when the swap takes effect.

* While a swap is pending, a map write or read is refused and sets
  ALARM.REFUSED, because the standby map is about to become active.
* SWAP.CANCEL withdraws a pending request. With no request pending it
  does nothing.
* A second request while one is pending changes nothing.
* While CTRL.ENABLE is 0 a request takes effect at once, so the host can
  load both maps before it enables the datapath. A request still pending
  when ENABLE is cleared also takes effect at once and sets
  ALARM.SWAP_DONE.
* From the start of self-test until the cycle after A_BIST_EN falls, map
  accesses and swap requests are refused and set ALARM.REFUSED.

Because the swap waits for the receiver's own 36-row count, it completes
within 36 rows even when no V1 arrives. This holds only while rows arrive.
While the receiver is out of frame (after a reset with no C1) or the
datapath is held in a soft reset, a request stays pending and map accesses
stay refused until SWAP.CANCEL or CTRL.ENABLE = 0.

Lane merge
~~~~~~~~~~

The merge joins the four lane bytes, lane 0 in ``data[31:24]``, into one
word and puts 0x00 on each lane whose idle flag is set. The merged word,
its ``row_start`` bit and its sequence number are written to the egress
store.

Egress generator
~~~~~~~~~~~~~~~~

The generator's position is the receiver's position delayed by ``LATENCY``
line cycles with the row count one lower, so output row N starts exactly
``D = 1080 + LATENCY`` line cycles after input row N, counted by the ICLK
domain itself. The delay cannot vary between rows or across a swap, and the
output C1, J1 and V1 mark the row whose data they carry. While the receiver
is out of frame the generator sends all-zero words with SPE and the marker
low.

Each output row is a slot for one input row, identified by its sequence
number, which the generator takes from the receiver's position at word 0.
In each cycle of the slot the generator looks at the head of the egress
store:

* a word of an older row is discarded, one per cycle, in any column;
* at the first payload word of the slot, the slot locks if the head is the
  ``row_start`` word of the slot's row. The word is then sent;
* at every later payload word of a locked slot, the next word of the row
  is sent. If none is there, 0x00 is sent and ALARM.UNDERFLOW is set;
* at the payload words of a slot that did not lock, 0x00 is sent and any
  word of the slot's row at the head is discarded;
* a word of a newer row is kept.

At word 1,056 of each slot the generator retires the slot's row: it
passes the sequence number to the read scheduler, which then stops reading
that row. In normal traffic the whole row has been read by word 1,050 even
with ``DEPTH`` at 32. Retiring a row that is late keeps the store from
filling with words that can no longer be sent, so the next row still finds
its ``row_start`` word at the head in time and traffic recovers by itself
after a reframe, a reset or a lost row. A row that is not ready is sent as
0x00 payload under correct overhead.

Output words are launched from one register bank beside the ``oclk`` pad.
OCLK is ICLK forwarded through the same kind of pad. Every ``out_*`` path
holds a designed delay line (``tsi_delay_line``) between the launch bank
and its pad to meet the hold window (see Timing budgets).

Sequence numbers
~~~~~~~~~~~~~~~~

Sequence numbers are 4 bits and compared modulo 16. A number ``s`` is older
than ``t`` when ``(t - s) mod 16`` lies in 1 to 8, and newer when
``(s - t) mod 16`` lies in 1 to 7. At most three rows are ever in flight.


Latency
-------

The read of row N can only start once its last word is written, because any
output column can come from the last input column. That word is on the
ingress pins at line cycle 1,079 of the row. The write path adds about 9
line cycles and the read path, the egress store and the launch bank about
12 more, so the first payload word is at the head of the egress store near
line cycle 1,100. It is due at ``D + 48 = 1,136`` (``D + 72`` in AU-4). We
set ``LATENCY = 8``, so D is 1,088 line cycles against the limit of one row
plus 24 (1,104). The margin of 36 line cycles covers the synchronizers and
the clock ratio.

Latency is measured at the pins, from the cycle in which word 0 of an input
row is on ``in_data`` to the cycle in which word 0 of the output row with
that data is on ``out_data``. It is the same on every row, across a swap
and after every reset, because only the ICLK timebase sets it.


Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - role
     - size (um)
   * - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 8
     - four copies, each bank 0 and bank 1
     - 416.64 x 336.46
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 2
     - map 0 and map 1
     - 784.48 x 336.46

All pins are on one long edge on Metal2, and the macros block Metal1 to
Metal4. Read data appears 7.35 ns after the clock at the slow corner, so it
is captured less than about 100 um from the pins with at most one 2:1 mux
ahead of the register. The functional bit mask is tied high, A_DLY is tied
to 1, and A_BIST_CLK takes the same gated clock as A_CLK. A macro whose
unit has nothing to do has its clock gated off.

The macros keep their read data until the next read, so the capture
registers are loaded only in the cycle after a read.


Memory self-test
----------------

MBIST.START runs March C- on all ten macros through their BIST ports. It is
accepted only while CTRL.ENABLE is 0 and no test is running, otherwise it
sets ALARM.REFUSED. The test runs in two passes: bank 0 of the four copies
with both maps, then bank 1 of the four copies. Each pass is the sequence
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)`` over
addresses 0 to 1,023 with all-zero and all-one words, one operation per
cycle.

The engine leaves one idle cycle on each side of every change of
A_BIST_EN, as the macro datasheet asks. Commands reach the macros through
one register stage beside each copy and each map. Every read is compared
in the unit that captures it, on all 32 or 64 bits, so a stuck spare map
bit fails the test too, and a failing macro sets its sticky bit in
MBIST_FAIL. STATUS.MBIST_DONE and ALARM.MBIST_DONE are set only in the
cycle after A_BIST_EN has fallen. A test takes about 20,600 CCLK cycles
(206 us).

The test overwrites every macro, so both maps must be loaded again after
it. While it runs, CTRL.ENABLE cannot be set (ALARM.REFUSED).


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
     - sinks
   * - CCLK
     - port ``cclk`` (south)
     - 10 ns
     - 0.30 ns
     - macros, core datapath, store core sides, registers
   * - ICLK
     - port ``iclk`` (west, middle)
     - 12.86 ns
     - 0.386 ns
     - ingress, egress, store line sides
   * - OCLK
     - generated on port ``oclk`` (east, middle) from ICLK
     - 12.86 ns
     - 0.386 ns
     - board only
   * - SCLK
     - port ``sclk`` (north)
     - 50 ns
     - 1.5 ns
     - SPI shift logic

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The
three sources are asynchronous. Every crossing is one of these:

* the two elastic stores: Gray pointers through two-flop synchronizers,
  and words qualified by them;
* the SPI hand-off: a request toggle through a synchronizer with the
  address and data held stable, and a response toggle back;
* level synchronizers for CTRL.LAYOUT, the frame status and the datapath
  reset, and toggle synchronizers for the alarms of the ICLK domain and for
  the retired sequence number;
* the reset synchronizers.

Each crossing is bounded by ``set_max_delay -datapath_only`` of at most
10 ns with hold false.

The CCLK tree feeds 3,175 registers and the ten macros, every register
through a clock gate or the tree's own register branch. Its skew is
budgeted from two figures under Timing budgets. The data macro read leaves
about 1.7 ns at slow for wire and clock skew, the read data wire to the
copy's capture bank (under 150 um, one buffer) takes about 0.4 ns, and half
of the remaining 1.3 ns is kept for the step from estimated to extracted
wires. The macro inputs need 0.41 ns of hold at fast, and skew at fast adds
to that on every macro pin, so about 0.4 ns keeps the hold repair near its
budget. The target is therefore 0.65 ns at slow and 0.40 ns at fast across
the CCLK registers, and 0.40 ns across the macros at slow, measured by
scripts/clock_report.tcl on the final chip. After the tree is built, the
flow moves each tree buffer with two or more loads whose loads' centre lies
more than 400 um away onto that centre: the tree builder places a level at
a branch point of its sinks' bounding box, and the SCLK register tree, with
about 120 sinks south of the upper map macro and two under the SPI pads,
had its branch points on the macros and 23 buffers legalized up to 1.3 mm
from their registers (run record r11). It then gives each early gate
subtree, and each tree's register branch, clock buffers at its input until
its mean latency is within 60 ps of the 90th percentile of its clock.

That balance is judged on placement estimates, and the platform's clock
wire resistance is that of Metal2 while the long clock wires are routed on
Metal4 and Metal5. In run r13 the copy 3 capture subtree therefore came out
0.28 ns earlier on the extracted wires than the estimate said, and the skew
was 0.793 ns at slow. The post-route stage now reads the CCLK arrivals of
the extracted wires, one corner a session, and gives every gate subtree or
register leaf whose earliest sink lies more than 0.58 ns (slow) or 0.35 ns
(fast) below the latest subtree one or more sg13g2_buf_2 at its input. A
unit is not delayed past the latest subtree, nor by more than its launch
paths' setup slack less 0.1 ns, and the rounds repeat on the new
extraction. The latest subtree, the ingress store's head registers, stays
where it is, because a buffer can only add delay.

A delayed CCLK leaf can take hold from a shift path whose launch is an
ICLK register, since in shift mode both trees hang on the ``cclk`` pad and
func mode never times the pair. In run r15 the two window buffers on the
leaf of ``u_retire_sync.capture`` left its hop from
``u_egress.retire_toggle`` at +0.004 ns at fast. Each post-route
extraction is therefore timed with the shift SDC as well, and a shift
endpoint under the 0.05 ns hold margin of func mode gets an
sg13g2_dlygate4sd3_1 at its pin, provided func mode holds it above the
margin and leaves it over 1.0 ns of setup slack (run record r16).

Elastic store pointers
~~~~~~~~~~~~~~~~~~~~~~

Each pointer steps through ``2 * DEPTH`` values of a 7-bit count, from
``64 - DEPTH`` to ``63 + DEPTH``, and is passed on in Gray code. Because
the range is symmetric around 64, the Gray codes of its two ends differ in
one bit, so the wrap changes one bit like every other step. For
``DEPTH = 48`` the count runs from 16 to 111, whose codes are 0011000 and
1011000. The entry index is the count minus ``64 - DEPTH``, less
``DEPTH`` in the upper half. The property is proved at depths 32, 48 and
52.


Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - what it resets
     - minimum length
   * - chip reset
     - ``rst_n`` low
     - every register of all three domains, through the CCLK and ICLK
       reset synchronizers (asserted at once, released after two edges of
       their clock); the SPI hold registers directly
     - 40 ns
   * - line soft reset
     - CTRL.LINE_RESET = 1
     - the datapath on both clocks
     - held by the host for one SPI frame at least
   * - core soft reset
     - CTRL.CORE_RESET = 1
     - the datapath on both clocks
     - held by the host for one SPI frame at least
   * - SPI frame reset
     - ``spi_cs_n`` high
     - the SPI bit counter and shift registers
     - 50 ns between frames

The datapath is the ingress receiver, both stores, the write distributor,
the read scheduler, the lane merge and the egress generator. Either soft
reset holds all of it in reset on both clocks, because a row that is half
gone on one side would stay out of step for ever. The register file, the
map contents, the active map select, a pending swap and the self-test are
not touched by a soft reset.

The datapath reset is made in the CCLK domain and reaches the ICLK domain
through a reset synchronizer, which asserts at once and releases two ICLK
edges later. The CCLK side releases first. Its write distributor and read
scheduler wait until the ICLK side is out of reset (a level synchronizer),
so no side accepts a word until both sides have left reset. The stores
start empty on both sides. The receiver starts out of frame, and the
generator sends all-zero words until the receiver is in frame and 0x00
payload until a complete row arrives. The first complete row after the
first C1 is sent correctly, with the same latency as before.

The 40 ns chip reset is long enough because every register has an
asynchronous reset that acts at once. The synchronizers then need two
edges of their own clock after ``rst_n`` rises, 20 ns on CCLK and 26 ns on
ICLK. The line-clock datapath reset waits for the core-clock reset and the
register file's datapath reset in turn, so the whole datapath is out of
reset about 60 ns after ``rst_n`` rises. The SPI hold registers are reset directly by ``rst_n``, so ``rst_n``
must rise at least 50 ns before ``spi_cs_n`` falls. While the register side
is in reset, SPI frames have no effect and reads return 0x00, and the first
frame after that is served in full.

``spi_cs_n`` high resets only the bit counter and the shift registers. The
request toggle, the address and the write data of the last request are in
registers that only ``rst_n`` resets, so raising ``spi_cs_n`` right after
the last bit of a write cannot clear them before the core has taken them.
The core takes them within four CCLK cycles of the toggle. Each write
therefore happens exactly once with its own data.


Modes and test
--------------

There are two modes. ``func`` is normal operation with ``test_mode`` and
``scan_en`` at 0. ``shift`` is scan shift at 25 MHz (40 ns) with
``test_mode`` and ``scan_en`` at 1.

In test mode:

* ``tsi_clock_mux`` cells at the roots of the ICLK and SCLK trees select
  CCLK, so every register is clocked by CCLK;
* ``rst_n`` drives every asynchronous reset directly, bypassing the reset
  synchronizers and the ``spi_cs_n`` reset;
* every register is on one of eight scan chains. Chain k enters on
  ``in_data[k]`` and leaves on ``out_data[k]``;
* every clock gate (``tsi_clock_gate``, sg13g2_slgcp_1) is opened by
  ``scan_en`` on its test enable;
* ``spi_miso`` is always driven, since the tester selects no frame.

In test mode the test inputs of the two clock muxes are joined to the
``cclk`` pad net ahead of the CCLK tree, so all three trees start at the
pad. The pad's input cell drives one buffer beside it, which takes the net
to the CCLK root and to a second buffer at the two muxes, and clock nets
longer than 1,000 um get repeaters. Left on the pad cell, the 2 mm net had
a 1.4 ns edge at the muxes, and the SCLK mux alone took 1.65 ns in shift
mode (run record r11). The registers are then clocked about as late as in
normal operation, about 2 ns after the ``cclk`` pin at the slow corner. The tester may change an
input right at the shift edge (minimum input delay 0 against 1.0 ns in
normal operation), so the flow repairs hold in shift mode too, on the
shift constraints, after the clock tree. Each ingress input then carries
about six delay cells at its register pin, which the 12.86 ns line period
can spare beside the 5.5 ns input budget. The MISO and interrupt registers
sit at the core edge under their pads, since MISO leaves on the falling
test clock edge with only 10 ns to reach the tester. Of those 20 ns the
pad takes 4.34 ns into 8 pF and the uncertainty 1.2 ns, so the MISO
register's clock inverter is fed from the SCLK mux through a buffer of its
own, ahead of the SCLK register tree: 1.22 ns of the tree's insertion at
slow are skipped, and the hold repair covers the paths into the register.

Every register bank with a load enable sits behind a clock gate. Scan flops
and the chain outputs are inserted after synthesis.

The flow stitches the chains by location. The falling-edge SCLK registers
come first, then each clock tree, and the eight chains are cut to equal
lengths (714 or 715 registers). Within each tree a chain walks west to
east, from its scan-in pad to its scan-out pad, over 40 um tiles, and
within a tile it takes the registers of one clock gate together. A hop
between two gates' subtrees carries their skew on a bare scan wire, and
with registers walked by position alone most shift-mode hold repair fell
on such hops (run record r10). A
lockup latch (sg13g2_dllrq_1, open while the launching clock is low) sits
wherever a chain passes from one tree or edge to another. A chain whose
first register is on the CCLK or SCLK tree also starts with a latch that is
open while that register's clock is high (sg13g2_dlhq_1). In normal
operation the path from the data input to that register is a crossing from
the line clock, bounded to 10 ns, and in shift mode it needed about 2 ns of
delay for hold, which left the two constraints within 25 ps of each other
(run record r08). The latch takes the bit half a period later, so the path
needs no delay.


Floorplan
---------

The 40 pads of the west and east rows set the die height. With 80 um pads,
180 um corners, 70 um bond pads and the 70 um seal-ring offset, the die is
3.92 mm tall and the core 3,224 um. The 52% starting utilization sets the
core width: 482,623 um2 of cells with scan flops over the area that the
macros and their 20 um halos leave free gives a core 907.2 um wide and a
die of 1,598 x 3,920 um. The core is a tall rectangle of 3.55 to 1.

Two data macros side by side with the 40 um double halo between them take
873.3 um, so 16.9 um is left on each side. Those strips lie inside the
halos and hold no cells. Wires that cross a macro row pass through the
strips and through the gap between the two macros, and Metal5 crosses the
macros. On the placed chip 136 wires cross the upper row B, 120 the map
row M0, 77 the map row M1 and 107 the lower row A'. The two strips and the
gap offer 74 um of Metal2 and Metal4, about 300 tracks, so those rows run
at under half of their vertical tracks. The map rows leave 61 um beside
each side of the map macro.

.. list-table:: Bands from top to bottom
   :header-rows: 1

   * - band
     - contents
     - orientation
   * - row A
     - bank 0 of copies 0 and 1
     - R0, pins down
   * - channel CT
     - copy 0 (west half) and copy 1 (east half)
     -
   * - row B
     - bank 1 of copies 0 and 1
     - MX, pins up
   * - row M0
     - map 0, backs against row B
     - R0, pins down
   * - centre channel
     - map capture, read scheduler, lane merge, write distributor,
       ingress store (west end), egress store (east end), registers,
       self-test
     -
   * - row M1
     - map 1
     - MX, pins up
   * - row A'
     - bank 0 of copies 2 and 3, backs against row M1
     - R0, pins down
   * - channel CB
     - copies 2 and 3
     -
   * - row B'
     - bank 1 of copies 2 and 3
     - MX, pins up

Each copy sits in its own half of a channel between its two banks, so read
data travels less than 150 um. Only Metal5 crosses a macro. The write bus,
the self-test bus and the clock reach both copies of a channel and take
the gap between the two banks, while each copy's read address and lane
bytes take the strip on its own side. The longest such path, from the
centre to the far copy, is about 1.3 mm, and it is the one-cycle path
named in the requirements' risks.

The ingress capture bank and the ingress store sit at the west end of the
centre channel, the egress store and the launch bank at its east end, so
each ICLK tree stays small and the spokes to the pads are plain buffered
wires. Each egress launch register is placed beside its delay line. The SPI
shift logic sits below the north pads. Macro halos are 20 um. Room for the
ECO is kept in the centre channel beside the map capture banks.

The channel heights come from global routes (run records r04 and r10). The
centre channel holds most of the logic and sets the congestion, while the
strips stay below half of their tracks. With a 780 um centre channel, CT
and CB 130 um and a placement density of 0.60, the narrow core spread logic
into the copy channels and the margins and left 21,384 overflow. The
centre channel is therefore 860 um, CT and CB 100 um, backing macros 20 um
apart, and global placement runs at a density of 0.65. The margins above
and below the stack are about 63 um, which holds the core ring.

Spare cells
~~~~~~~~~~~

From release 2.0 the chip carries spare cells, so that a fix found in the
lab can be made on the metal masks alone. They are placed in 28 clusters
of 21 cells, 588 cells and 8,535 um2 in all, which is 2% of the 28,935
standard cells of release 1.2. A cluster holds what a fix of a few gates
and one or two registers needs, and the cells that closing such a fix
would otherwise add.

.. list-table:: Cluster contents
   :header-rows: 1

   * - cells
     - use
   * - 2 x sg13g2_sdfrbpq_1
     - registers, with reset and scan
   * - sg13g2_nand2_1, nor2_1, and2_1, or2_1, a21oi_1, o21ai_1, xor2_1, mux2_1
     - logic
   * - sg13g2_inv_1, inv_4, buf_1, buf_4
     - polarity, and a driver for a long or full net
   * - sg13g2_dlygate4sd3_1
     - hold
   * - 2 x sg13g2_antennanp
     - antenna diodes for new wires
   * - 2 x sg13g2_tiehi, 2 x sg13g2_tielo
     - ties of the 26 spare inputs, at most 7 loads each

The clusters sit on a grid of four columns, 226.8 um apart, with one row
in each copy channel, four rows 205.4 um apart in the centre channel, and
one cluster in each side strip of the two map rows. Every cell between the
macro bands is then within 217 um (x plus y) of a cluster (216.8 um on the
final chip of run r18). The farthest cells lie in the margins beside the
pads, up to 526 um from the nearest cluster in run r18. A new net of
530 um driven by a spare buf_4 takes about 0.24 ns at the slow corner on
placement estimates, so a fix through two or three spare gates and two
such nets stays under 2 ns, well inside the 10 ns core period.

Spare gate inputs are tied and their outputs left open, and the gates are
dont_touch, so the resizer leaves them alone. The flow places the clusters
after global placement and before the scan chains are stitched. The spare
flops are left free of dont_touch, because the clock tree builder stops on
one. They join the chains like any CCLK register, with D tied low and
their reset on the core reset after its synchronizer, so full scan holds
and a flop taken by a fix stays on its chain (design review E3). The
floorplan check counts the clusters, their spread and the spare flops on
the chains.

Metal2 is the chosen layer of the ties. The route stage and the
post-route rounds hold keep-outs at every tied input pin while they route
(flow/scripts/tie_keepouts.tcl): a Via2 keep-out 0.2 um beyond the pin, so
that no via stack from a Metal3 trunk lands on it and the tie leaves its
Via1 on Metal2, and a Metal2 keep-out on each of the pin's own tracks,
0.45 um from the pin on the side away from the tie cell, so that the tie
does not run on through the pin's Via1 pad along the track. A keep-out
that would come within 0.51 um of another terminal's Metal1 shape is left
out (86 of them). The keep-outs are removed before each database is
written, and the route and finishing stages count the tie sinks that a
fix can cut by removing one Metal2 segment that feeds that sink alone
(flow/scripts/tie_cut.tcl, reports 5_3_route.txt and 6_final_ties.txt).
In release run r24, 675 of the 736 tie sinks (26 in each cluster and the
8 connected REVISION ties) have such a segment, against 499 in release
2.0, with the flow's wire length and no router marker. Design review E5
asks for every tie, and that is open. The other 61 take a wrong-way
Metal2 jog into the pad, or have the tie running on through the pad along
its track, so the pad lies on the tie's way to another input. Run records
r21 and r23 give the attempts that did not close it: routing the ties
alone from Metal3 up (not repeatable), three ways of blocking the jogs
(each left router markers), and dealing the missed inputs to the
cluster's other tie of the same polarity (703 of 736 at the route stage,
not in the flow). The 8 unused REVISION tie-high outputs have no wiring.
A fix still lands new vias on the spare outputs, which have no wiring, so
Metal1 to Metal3 change in any case (see the metal-only ECO record).


Power
-----

The chip takes about 107 mW at the typical corner on a fully loaded line.
About 69 mW of it is drawn from the 3.3 V I/O supply by the 38 output pads,
which drive the 8 pF board load at the line rate, and about 38 mW from the
1.2 V core supply. The output pads, not the core, set the chip's power.

Every transition of an output pin takes 1/2 x C x V\ :sup:`2` = 1/2 x 8 pF x
(3.3 V)\ :sup:`2` = 43.6 pJ from IOVDD, and the pad's driver takes about
7.7 pJ more (its Liberty internal power, almost all of it on IOVDD). The
line is scrambled, so a data or parity bit changes on half of the payload
words, and 1,008 of the 1,080 words of a row are payload. Each of the 33
data and parity pins therefore makes 0.5 x 1,008 / 1,080 x 77.76 MHz =
36.3 million transitions a second. OCLK makes two a line cycle, 155.5
million, and the other four outputs hardly move. The output pads take::

   P = (N x a x f + 2 x f) x (1/2 x C x V^2 + E_driver)
     = (33 x 0.467 x 77.76 MHz + 155.5 MHz) x (43.6 pJ + 7.7 pJ)
     = 1.35 G/s x 51.3 pJ = 69 mW

with a the transitions per line cycle of a data pin. The core part is the
39 mW measured in run r17 below, on the same traffic.

The figure includes the board load and the pad drivers on IOVDD at 3.3 V,
and the core logic, clock trees, macros and the core side of the pads on
VDD at 1.2 V, with leakage at 25 C. It leaves out glitches, because the
workload runs on the netlist without delays, and it leaves out the devices
that drive the ingress pins on the board, scan shift and the other
corners. At the fast corner's 3.6 V I/O supply the output pads alone take
about (3.6 / 3.3)\ :sup:`2` x 69 = 82 mW. The macro figure rests on the
kit's Liberty model of the SRAM and is an estimate.

.. list-table:: Power on the sustained workload, run r17 (release 1.2, commit 83a1bfc), typ_1p20V_25C, mW
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
     - share
   * - SRAM macros
     - 10
     - 13.34
     - 0.00
     - 0.005
     - 13.34
     - 13.0%
   * - clock trees (buffers, inverters, gates, muxes, clock nets)
     - 2,361
     - 5.72
     - 3.89
     - 0.002
     - 9.61
     - 9.4%
   * - registers (flops and latches)
     - 5,725
     - 10.26
     - 0.58
     - 0.004
     - 10.85
     - 10.6%
   * - hold and delay cells
     - 2,072
     - 0.52
     - 0.15
     - 0.001
     - 0.67
     - 0.7%
   * - other logic
     - 18,572
     - 1.22
     - 3.55
     - 0.003
     - 4.77
     - 4.7%
   * - output pads, 8 pF board load
     - 38
     - 9.49
     - 53.71
     - 0.000
     - 63.21
     - 61.6%
   * - input and supply pads
     - 57
     - 0.04
     - 0.04
     - 0.000
     - 0.09
     - 0.1%
   * - total
     - 28,835
     - 40.58
     - 61.93
     - 0.015
     - 102.53
     - 100%

The table comes from ``make power-report`` on the final database of r17 and
its SPEF, with the activity of the sustained workload run on the final
netlist (a SAIF of the whole 195 us run). The corner is the one at which
the sign-off command reports its power figure. The groups must add up to
the total of ``report_power`` within 1%, and the SAIF must give the
activity of at least 95% of the pins, or the script fails. A cell that
drives a clock net counts as clock tree, so the clock nets' switching is
there too, while the three clock input pads and the OCLK pad stay with the
pads.

The run stays below the estimate because the egress bus carries payload
only once the first row has crossed the chip, so the data pins average
32.5 million transitions a second over the run instead of 36.3 million.
The output pads' switching is exactly 1/2 x 8 pF x (3.3 V)\ :sup:`2` times
the 1.233 billion transitions a second that the SAIF gives them, which
shows that the pad figure is counted at the 3.3 V I/O supply. OpenSTA takes
the macros' read-data pins for register outputs and drops their activity,
so those 384 nets and the cells that they drive lack about 0.15 mW here.
The sign-off figure of the same database, 102.7 mW (run r16), has them.

The core ring is on TopMetal1 and TopMetal2 and is fed by the three VDD and
three VSS pads on the north and south edges. The mesh is TopMetal1
(vertical) and TopMetal2 (horizontal), with Metal1 rails, and Metal5
stripes cross each macro's Metal4 supply pins. Signals stay on Metal1 to
Metal5. The core draws about 33 mA (39.2 mW at 1.2 V), and in run r16 the
static drop was 6.29 mV on VDD and 6.11 mV on VSS (0.52%), against 3% per
rail, with its worst points at x about 750 um and
y about 2,355 um. Most of it builds up along the TopMetal1 straps between
the north and south ends and the middle of the 3.2 mm core. The 907 um
core has 12 straps of each net at a pitch of 75.6 um, so a strap carries
about 2.7 mA. A 5 um strap of 3,224 um at 0.021 ohm per square is 13.5
ohm, and fed from both ends it drops I x R / 8 = 4.6 mV at its middle. The
ring and the pad connections add about 2 mV.


Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner
   * - data macro read to capture
     - 10 - 7.72 (7.35 with 5% derate) - 0.30 - setup, about 1.7 ns for
       wire and clock skew
   * - map entry to data macro address
     - up to 1.3 mm in one cycle, about 6 ns spare
   * - write bus to copy register
     - up to 1.3 mm in one cycle
   * - macro inputs, hold
     - 0.85 ns (address) to 1.11 ns (1024x64 data) at slow, 0.41 ns at
       fast, on about 1,040 pins; a near driver needs one or two delay
       cells, so about 1,500 hold cells are budgeted
   * - ingress capture
     - 12.86 - 5.5 - pad, about 6 ns
   * - egress window
     - data minus OCLK at the pins between 1.05 and 6.47 ns at every
       corner

The egress window does not hold by itself. Data and OCLK leave the same
ICLK edge through the same 16 mA pad into 8 pF, and at the fast corner the
pad rises in 1.66 ns and falls in 1.34 ns, so a falling data bit beside
``oclk`` leads OCLK by about 0.3 ns. Every ``out_*`` path therefore holds a
designed delay between the launch bank and its pad, a chain of
sg13g2_dlygate4sd3_1 cells that the RTL instantiates (``DELAY_STAGES``).
Each cell adds about 0.26 ns at fast and 0.62 ns at slow. Five cells left
the window opening at 1.03 ns at fast, short of 1.05 ns, so the chip has
six. The table gives the window of the routed chip (run record r08).

Six cells leave the late end with little room at slow. The window check
reads nominal wires, while sign-off reads 1.12 times their capacitance,
and in run r14 ``out_data[30]`` missed its setup at the pin by 6 ps after
a neighbouring route added 2 fF to its last delay stage. The post-route
stage therefore times every ``out_*`` path at slow alone on its 1.15-scaled
wires and sizes up the smallest buffer between the delay line and the pad
of any output within 0.03 ns of its limit.

.. list-table:: Egress window, data minus OCLK at the pins
   :header-rows: 1

   * - corner
     - earliest
     - latest
     - bounds
   * - slow
     - 3.568 ns (``out_data[16]``)
     - 6.215 ns (``out_data[3]``)
     - 1.05 to 6.474 ns
   * - fast
     - 1.277 ns (``out_c1j1v1``)
     - 2.664 ns (``out_data[3]``)
     - 1.05 to 6.474 ns


Size
----

``DEPTH`` is 52, the value in 32 to 52 that comes nearest to the
requirements' estimate of 30,000 cells. The first synthesis gave 15,700
cells at ``DEPTH = 48`` and 16,263 at 52, with 5,625 registers, 145 clock
gates, 175 delay cells, 95 pads and the ten macros (run record r01). The
two stores are about three quarters of the logic. The chip therefore comes
out near half the estimate. The difference lies in the estimate: the
datapath beside the stores is a few hundred registers wide, and nothing is
added to reach a size or cut to save one.

Scan replacement, the tie cells that every register without a reset needs
on this kit, the clock trees and timing repair bring the placed chip to
about 29,500 cells, and hold repair in shift mode to 30,734 (run record
r08).


RTL freeze
----------

The RTL is frozen at commit d559289, which set six egress delay stages
(design review F1). The first full sign-off pass found nothing else that
called for an RTL change. A later change to rtl/ needs a reason from a
report, a review finding or a failing test, and is recorded in the review
table. The force-AIS change is applied as a patch to a copy (see ECO).

Release 2.0 changes the frozen chip twice. The register file gains the
read-only REVISION register at 0x3C, whose eight bits are each driven by a
tie-high and a tie-low placed side by side and kept through synthesis and
the flow. The spare clusters are added in the physical flow. Neither
changes the chip's function: REVISION reads 0x00, and the spare cells are
connected only to ties, the clock, the core reset and the scan chains.
Both are needed before any metal-only change can be made, so the frozen
chip and the force-AIS ECO are built and signed off again on the new
database.


ECO
---

After the frozen design closes, bits ``[55:52]`` of a map word become
force-AIS flags for entries 0 to 3. A set flag makes that lane's byte 0xFF.
The 64-bit capture banks already hold these bits, so the change is made in
the read scheduler's delay line and the lane merge, beside the map macros.
It is a patch in eco/ and a script on the routed database. The outline,
pads and macros stay, and at most 2% of standard-cell instances are added,
removed or moved.
