getafe-trc interface
====================

The engine is seen through the ports and registers of ``trc_top`` and
``trc_lane``. ``NUM_LANES`` is the top's only parameter (5 to 8, 6 as built).
Lane ``i`` owns swath columns ``512*i`` to ``512*i + 511``.

The algorithm behind the values is in *getafe-trc specification*, section
"Function". Every number that a testbench needs is given here once.

Top ports
---------

All core-domain ports are sampled or driven on the rising edge of ``clk``,
and all AHB ports on the rising edge of ``hclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 714 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active, asserted and released at any time
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, low active, released synchronously to ``hclk``
   * - ``s_axis_tdata``
     - in
     - 256 x lanes
     - ``clk``
     - lane ``i`` takes bits ``256*i+255 : 256*i``
   * - ``s_axis_tvalid``
     - in
     - lanes
     - ``clk``
     - beat valid, bit ``i`` for lane ``i``, with no ``tready``
   * - ``s_axis_tlast``
     - in
     - lanes
     - ``clk``
     - last beat of a line
   * - ``s_axis_tuser``
     - in
     - 2 x lanes
     - ``clk``
     - bits ``2*i`` (first beat of a swath) and ``2*i+1`` (last beat of a swath)
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - defect or trailer record
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - record valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - set on the trailer record, once per swath
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - output backpressure
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs (``hburst`` and ``hprot`` are not used)
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - level interrupt, high while ``CTRL.IRQ_ENABLE`` is set and any of
       ``STATUS`` bits 0 to 4 is set, one ``hclk`` cycle after they change.
       BUSY does not raise it
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - held at 0 in functional mode and at 1 in shift by the tester, and read by no logic in this design
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 x lanes + 2
     - ``clk``, ``hclk``
     - bits ``4*i`` to ``4*i+3`` are lane ``i``'s chains, the two top bits are the top's ``clk`` and ``hclk`` chains; every ``scan_out`` bit is 0 while ``scan_en`` is 0

Stream input
------------

Each lane takes a 256-bit AXI4-Stream beat in every cycle in which its
``tvalid`` is high. Every lane's stream must carry the same ``tvalid``,
``tlast`` and ``tuser`` pattern in the same cycle.

.. list-table::
   :header-rows: 1

   * - bits of a lane's beat
     - content
   * - ``63:0``
     - T test, pixels ``4w`` to ``4w+3``
   * - ``127:64``
     - T reference
   * - ``191:128``
     - R test
   * - ``255:192``
     - R reference

Pixel ``k`` of a 64-bit word (``k`` = 0 to 3) is bits ``16k+15 : 16k`` and
is column ``4w + k`` of the lane's band, where ``w`` is the beat's word index
in its line. Pixels are 16-bit unsigned.

A line is exactly 128 beats, the last one with ``tlast``. A swath is ``L``
lines. Its first beat has ``tuser[0]`` and its last beat has ``tuser[1]`` and
``tlast``. Any number of idle cycles may stand between beats, lines and
swaths. Beats that arrive outside a swath (after a ``tuser[1]`` beat and
before the next ``tuser[0]`` beat) are ignored.

A line of other than 128 beats, or a ``tuser[0]`` beat during a swath, sets
``STATUS.LINE_ERROR``. What the engine sends, and which status bits and
counters it sets, is unspecified until the next core reset.

Defect output
-------------

``m_axis`` carries one 64-bit record per transfer, with the usual
``tvalid``/``tready`` handshake. ``m_axis_tvalid`` never falls without a
transfer, and ``m_axis_tdata`` and ``m_axis_tlast`` are stable while
``tvalid`` is high and ``tready`` low.

``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast`` are driven by
registers, and ``m_axis_tready`` reaches only the load enables of those
registers and of a skid register that holds one more record. A record that
leaves the merge's queue while the output is stalled waits in the skid
register. With ``m_axis_tready`` held high the skid register stays empty and
adds no cycle of latency.

.. list-table:: Defect record (``tdata[63] = 0``)
   :header-rows: 1

   * - bits
     - field
   * - ``63``
     - 0
   * - ``62:60``
     - lane index
   * - ``59:44``
     - centre line number ``c`` within the swath
   * - ``43:37``
     - word index ``w`` (columns ``4w`` to ``4w+3`` of the lane)
   * - ``36:29``
     - flag mask: bit ``k`` is T pixel ``k``, bit ``4+k`` is R pixel ``k``
   * - ``28:13``
     - largest ``|e|`` among the flagged samples of the beat
   * - ``12:0``
     - 0

.. list-table:: Trailer record (``tdata[63] = 1``, ``tlast = 1``)
   :header-rows: 1

   * - bits
     - field
   * - ``63``
     - 1
   * - ``62:32``
     - defect records of the swath sent on ``m_axis``
   * - ``31:0``
     - records of the swath dropped in the lanes

The records of one lane leave in the order in which that lane made them,
line by line and by word within a line. How the records of different lanes
of one swath interleave is free. Every record of a swath leaves before that
swath's trailer, and no record of the next swath leaves before it.

Each lane queues at most 16 records. A record made while its lane's queue is
full is dropped and counted in that swath's drop count, which the trailer
carries. Records are never dropped anywhere else. With
``m_axis_tready`` high, the engine takes every record without loss as long as
every 32 consecutive cycles hold fewer than 32 flagged beats in all lanes
together.

Every swath ends with exactly one trailer, clean swaths included, unless it
was skipped as below. A swath whose first beat arrives while the trailers
of two earlier swaths have not yet been queued in the merge is skipped by
every lane. Its beats are taken into the line stores as usual, but it makes
no records, no drop count and no trailer, and ``STATUS.SWATH_SKIPPED`` is set.
A skipped swath still measures its lines, so the drift loop and
``SHIFT_T``/``SHIFT_R`` go on as in any swath.
A trailer that is queued but not yet sent on ``m_axis`` does not count, so
with ``m_axis_tready`` low a third swath is skipped only once the merge's
queues are too full to take the earlier trailers. With ``m_axis_tready``
held low from an idle engine, 35 swaths end and the 36th is skipped.

Registers
---------

The AHB-Lite slave decodes ``haddr[15:0]`` whenever ``hsel``, ``hready`` and
``htrans[1]`` are high. Every register is 32 bits, word-aligned and held on
``hclk``. Register reads and writes are served on ``hclk`` alone, whatever
``clk`` and ``rst_n`` do. Only table writes cross to the core domain and wait
for its answer.

.. list-table::
   :header-rows: 1

   * - access
     - wait states
     - response
   * - register read, write of ``STATUS``, ``LANE_MASK``, a counter or a read-only register
     - 1
     - OKAY
   * - write of ``CTRL``, ``GAIN``, ``INIT_SHIFT_T``, ``INIT_SHIFT_R``, ``QUANT``, ``TOL_SCALE`` or ``MIN_ENERGY``
     - 3
     - OKAY
   * - ``TABLE`` write
     - 6 or 7
     - OKAY, or ERROR after 6 or 7 when refused
   * - ``TABLE`` write while the core is in reset, unmapped offset, ``TABLE`` read, size other than 32 bits
     - 1
     - ERROR

A table write takes 6 wait states when an idle cycle stands before its
address phase. Table writes issued back to back, each address phase in the
last data cycle of the previous write, take 6 or 7, by the phase of the two
clocks, because a new request waits until the last acknowledge has fallen
through the synchronizers. These figures hold for ``clk`` at 714 ps and
``hclk`` at 2.0 ns. With ``clk`` at 1.0 ns, back-to-back writes took 6 to 8
in the runs.

The engine reads the control values from shadow registers in the core
domain. Every write of a control register (the seven of the second row) is
copied into the shadows within three ``clk`` cycles. The write is held for
three wait states, so the shadows hold its value when it completes. This
holds for a ``clk`` period of up to 1.0 ns with ``hclk`` at 2.0 ns, for every
write that completes after the ``clk`` edge that "Resets" gives for the end
of an AHB reset. Which swath a write reaches is given under "Tolerance
table".

Status events, counter increments and the measured shift are collected in
the core domain and sent to ``hclk`` by a snapshot handshake. A register
shows an event at most 17 ns after it (15.3 ns measured from an ``m_axis``
transfer to ``DEFECT_COUNT``). ``STATUS.BUSY`` follows lane 0 through a
synchronizer.

The lane finishes line ``c`` only on the first beats of input line ``c+3``,
so while the input is idle after line ``c+2``, ``SHIFT_T`` and ``SHIFT_R``
still show line ``c-1``. The lane steps the last six words of line ``c`` on
beats 0 to 5 of input line ``c+3``, and idle cycles may stand among those
beats. The drift loop has line ``c`` at ``clk`` edge 31 after beat 5 of
input line ``c+3``, and a read whose address phase comes 40 ns or more after
that beat returns it (26.9 to 28.8 ns measured, with and without idle cycles
among beats 0 to 5, and after an idle gap). The swath's last measured line
reaches the loop at edge 37 after the swath's last beat and shows within
44 ns of that beat (31.1 to 33.1 ns measured).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - R
     - ``0x7472_6301``
     - constant
   * - ``0x004``
     - ``CTRL``
     - RW
     - ``0x0000_0001``
     - ``[0]`` LOOP_ENABLE, ``[1]`` IRQ_ENABLE
   * - ``0x008``
     - ``GAIN``
     - RW
     - ``0x0000_0002``
     - ``[1:0]`` loop gain ``2^-(GAIN+1)``, and a write of 3 stores 2
   * - ``0x00C``
     - ``INIT_SHIFT_T``
     - RW
     - 0
     - ``[8:0]`` dx, ``[22:16]`` dy, two's complement in 1/64 pixel. A dx outside -192 to 191 is stored as the nearer limit.
   * - ``0x010``
     - ``INIT_SHIFT_R``
     - RW
     - 0
     - as ``INIT_SHIFT_T``
   * - ``0x014``
     - ``QUANT``
     - RW
     - ``0x0000_0B0B``
     - ``[3:0]`` T right shift, ``[11:8]`` R right shift
   * - ``0x018``
     - ``TOL_SCALE``
     - RW
     - 0
     - ``[2:0]`` T tolerance shift, ``[10:8]`` R tolerance shift
   * - ``0x01C``
     - ``LANE_MASK``
     - RW
     - ``0x0000_00FF``
     - ``[7:0]`` lanes that take table writes, with bits at and above ``NUM_LANES`` reading 0
   * - ``0x020``
     - ``MIN_ENERGY``
     - RW
     - ``0x0000_0400``
     - an axis is updated only when its sum of squared gradients exceeds this
   * - ``0x024``
     - ``STATUS``
     - R, W1C
     - 0
     - see below
   * - ``0x028``
     - ``DROP_COUNT``
     - R, W clears
     - 0
     - records dropped, added when each trailer is sent on ``m_axis``,
       saturating
   * - ``0x02C``
     - ``DEFECT_COUNT``
     - R, W clears
     - 0
     - defect records sent on ``m_axis``, saturating
   * - ``0x030``
     - ``SHIFT_T``
     - R
     - 0
     - shift that the lanes applied to the last measured line, as ``INIT_SHIFT_T``
   * - ``0x034``
     - ``SHIFT_R``
     - R
     - 0
     - as ``SHIFT_T``
   * - ``0x038``
     - ``SWATH_COUNT``
     - R, W clears
     - 0
     - trailers sent, saturating
   * - ``0x800`` to ``0xFFC``
     - ``TABLE``
     - W
     -
     - tolerance table window, see below

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - TABLE_REFUSED
     - sticky: a table write was refused (swath in progress, or order)
   * - 1
     - SYNC_ERROR
     - sticky: a lane saw its neighbour's line start or line end differ from its own
   * - 2
     - LINE_ERROR
     - sticky: a line of other than 128 beats
   * - 3
     - DROPPED
     - sticky: a trailer with a non-zero drop count was sent on ``m_axis``
   * - 4
     - SWATH_SKIPPED
     - sticky: a swath was skipped
   * - 8
     - BUSY
     - live: lane 0 is in a swath, as the tolerance table section defines
       it (read only)

Bits outside the listed fields read 0 and ignore writes. Sticky bits are
set by events and cleared by writing 1. All registers, counters included,
are reset by ``hresetn`` alone. A core reset leaves them as they are, and a
trailer that it discards adds nothing to ``DROP_COUNT``, ``SWATH_COUNT`` or
``STATUS.DROPPED``.

Unmapped offsets, reads of ``TABLE`` and any access other than a 32-bit one
(``hsize`` not 2) return a two-cycle ERROR response and change nothing.
Writes to read-only registers are ignored with OKAY.

Tolerance table
---------------

The table has 1,024 16-bit entries. Entry ``i`` is the tolerance of cell
``i = 32*qT + qR``. Bits ``[7:0]`` of an entry are the T tolerance and bits
``[15:8]`` the R tolerance. Table word ``k`` (offset ``0x800 + 4k``, ``k`` =
0 to 511) holds entry ``2k`` in ``[15:0]`` and entry ``2k+1`` in ``[31:16]``.

Each lane holds four copies of the table in 256 x 64 macros. Macro word
``m`` holds table words ``2m`` (low half) and ``2m+1`` (high half). Since the
macro has no write mask, a load must write the low word of a macro word
first:

- a write of an even table word ``2m`` is staged and returns OKAY;
- a write of the odd word ``2m+1`` right after the write of ``2m`` (no other
  table write between them) writes all 64 bits into all four copies in every
  lane selected by ``LANE_MASK``, and returns OKAY;
- a write of an odd word ``2m+1`` whose staged word is not ``2m`` returns
  ERROR, writes nothing and sets ``STATUS.TABLE_REFUSED``;
- any table write during a swath (any lane from its ``tuser[0]`` beat until
  its end-of-swath marker is queued, or for a skipped swath, until its pipe
  has drained, as if its marker were queued) returns ERROR, writes nothing,
  clears the staged word and sets ``STATUS.TABLE_REFUSED``;
- a table write while the core is in reset returns ERROR and changes
  nothing, without ``STATUS.TABLE_REFUSED``;
- a core reset and an AHB reset each clear the staged word.

A write goes to the lanes that ``LANE_MASK`` selects when the write is made.
A ``TABLE`` access answered ERROR for its size, and a ``TABLE`` read, do not
count as a table write between the two words.

An odd write thus needs its even word immediately before it, and a
descending load is refused word by word.

A control or table write that completes at or before the ``clk`` edge that
samples a swath's ``tuser[0]`` beat is used by that swath, except a control
write in the first ``clk`` cycles after an AHB reset, which "Resets" bounds.
A write completes at the ``hclk`` edge that ends its data phase. A control
write that completes 4 ``clk`` edges or more after that edge acts from the
next swath (one 2.4 edges after was still used, one 2.7 edges after was
not). A table write that completes 20 ``clk`` edges or more after it is
refused until ``clk`` edge 31 after the swath's ``tuser[1]`` beat, when the
swath's pipe has drained (one 15.0 edges after was served, one 17.8 edges
after was refused). A table write that completes between the bounds may be
served, and is then used by the swath. ``STATUS.BUSY`` reads 0 from 24 ns
after the ``tuser[1]`` beat (21.9 to 23.8 ns measured), so a table write
issued once BUSY reads 0 is served (served from an address phase 17.3 ns
after the beat).

These edge counts hold for ``clk`` at 714 ps. With ``clk`` at 1.0 ns, a
control write that completes 1.0 ns or more before the ``clk`` edge that
samples a swath's ``tuser[0]`` beat is used by that swath, and one that
completes at that edge or later acts from the next swath, so the bound of 4
``clk`` edges holds there as well. The RTL used a write that completed
0.01 ns before the edge. The bound of 1.0 ns leaves the one ``clk`` cycle
that the control toggle's synchronizer can add in silicon.

Resets
------

``rst_n`` is sampled by a two-flop synchronizer on ``clk``. The core reset
reaches every lane and the top's core logic through the same number of
registers. While it is asserted:

- stream beats are ignored and not counted;
- ``m_axis_tvalid`` is low from ``clk`` edge 6 after ``rst_n`` falls, and at
  power-up from ``clk`` edge 6 after ``clk`` starts. Before that ``m_axis``
  may hold any value;
- every FIFO, queue, pending marker and swath state is emptied;
- register reads and writes are served, and the registers and shadows keep
  their values.

The core reset passes two synchronizer flops, three distribution registers
and the lane's own input register. With ``rst_n`` rising between ``clk``
edges 0 and 1, the beat sampled at edge 7 is the first that can be taken,
and the beat at edge 6 is ignored. All lanes take or ignore the same beat.

The lanes run on their old state until the reset reaches their own
registers, and what they do in those cycles is discarded. With ``rst_n``
falling between edges 0 and 1, the beat sampled at edge 0 is the last whose
``LINE_ERROR`` or ``SWATH_SKIPPED`` event is kept. Every later beat, up to
the one at edge 6 after ``rst_n`` rises, is ignored, so it starts no swath
and sets no status bit, for a reset of any length, one cycle included. The
snapshot handshake runs on through a core reset, so every ``m_axis``
transfer made before it is counted. A sync error that a lane raises in the
last cycles before the reset reaches it may be lost.

Each reset is held in its own domain until the other domain has seen it come
and go, so a reset of one cycle reaches both ends of every handshake. The
hclk side sees a core reset two or three ``hclk`` edges after the core
does, and answers table writes with ERROR from then until it has seen the
reset end. The table writer answers again only once the lanes are reset, so
no later table write is refused for a swath from before the reset. A table
write whose address phase comes 10 ns or more after ``rst_n`` rises is
served. One whose address phase comes less than 5 ns after it is answered
ERROR and changes nothing, and between the two either can happen (served
from 5.8 ns, answered ERROR up to 8.3 ns, for resets of 1 to 40 ``clk``
cycles).

``STATUS.BUSY`` may read 1 for up to 12 ns after ``rst_n`` falls (7.6 ns
measured). This covers a swath from before the reset, and also a
``tuser[0]`` beat just after the fall, which the engine ignores but which
lane 0 still takes on its old state.

``hresetn`` resets the registers at once. A transfer whose address phase is
the first ``hclk`` cycle after ``hresetn`` rises is served, a register access
at once and a table write with wait states. The shadows, the event
accumulators and the table writer take the AHB reset through the reset link.
An AHB reset alone restores every register and shadow to its reset value,
and the engine takes the new values from the next swath start. The shadows
take the reset values all at once, so a swath runs on either the old values
or the reset values, never a mix. A swath whose first beat comes up to
``clk`` edge 8 after the ``hclk`` edge at which ``hresetn`` is first sampled
low may run on either, and a later one runs on the reset values (edge 6 was
the last to run on the old values in the runs). An AHB reset alone does not
touch the stream or ``m_axis``.

Control writes reach the shadows in time, and the registers count events,
from ``clk`` edge 20 after the ``hclk`` edge that first samples ``hresetn``
high after the last AHB reset. A control write that completes before then is
used from the first swath whose first beat comes after that edge, and an
event before that edge may be lost. The bound is set by a second AHB reset
that follows the first while the core side still follows the first, and with
``clk`` at 1.0 ns by a single AHB reset. In the runs the core side left its
AHB reset by ``clk`` edge 12 (714 ps) and 11 (1.0 ns), counting started at
edge 5 to 10, and a swath whose first beat came at edge 15 still ran on the
reset values while one at edge 16 used the write.

Whether a table write that starts shortly before ``rst_n`` falls is served
depends on where the fall lies against both clocks. The slave raises its
request at the second ``hclk`` edge after the address phase. The table gives
the outcome measured for a write of an odd table word right after its even
word, outside a swath, by the ``hclk`` edge of its address phase, with
``rst_n`` falling t after ``hclk`` edge 0 and before edge 1. The runs took t
at 0.1, 0.5, 0.9, 1.3 and 1.7 ns, the first ``clk`` edge after the fall
0.1, 0.4 and 0.7 ns later, and resets of one and four ``clk`` cycles, and
looked for the write in the four copies of every lane.

.. list-table::
   :header-rows: 1

   * - address phase at ``hclk`` edge
     - outcome
   * - -4 or earlier
     - OKAY, written
   * - -3
     - OKAY and written, or ERROR and written, by the phase of both clocks
   * - -2
     - ERROR and written, or ERROR and nothing done, by the phase of both clocks
   * - -1, and later while ``rst_n`` is low
     - ERROR, nothing done

The table holds for ``clk`` at 714 ps and ``hclk`` at 2.0 ns. At other
periods the edges move. With ``clk`` at 1.0 ns, writes at edge -2 were also
answered OKAY and written when ``rst_n`` fell 1.59 ns or more after edge 0
(1.46 ns gave ERROR), and with ``hclk`` at 1.43 ns writes at edge -2 were
answered OKAY and written as well. A write answered OKAY was written at
every period run.

A table write answered OKAY is written into the four copies of every lane
that ``LANE_MASK`` selects. A table write answered ERROR may have been
written, so a table pair whose odd word is answered ERROR must be loaded
again. A refusal that a core reset cuts off is answered ERROR without
``STATUS.TABLE_REFUSED``.

Nothing orders the two resets at power-up. The reset link's state and the
synchronizers start at random, and an AHB reset that the core domain never
clocked can let events of the core's power-up state into the registers. At
power-up, ``clk`` must run for at least 8 cycles with ``rst_n`` low before
``hresetn`` is released.

Shift and drift loop
--------------------

The shift of each channel is ``dx`` (9 bits) and ``dy`` (7 bits) in 1/64
pixel, two's complement, ``-192 <= dx <= 191`` and ``-64 <= dy <= 63``. Each
lane applies the initial shift from the first compared line of every swath.

Every control value is taken at the swath's first beat. Each lane takes
``INIT_SHIFT_T``, ``INIT_SHIFT_R``, ``QUANT`` and ``TOL_SCALE`` at its
``tuser[0]`` beat, and the drift loop takes ``CTRL.LOOP_ENABLE``, ``GAIN``
and ``MIN_ENERGY`` at the ``tuser[0]`` beat of lane ``NUM_LANES/2``, all as the shadows stood
three ``clk`` cycles before that beat. A write or an AHB reset during a swath
thus acts from the next swath.
With LOOP_ENABLE set, the shift of every axis whose sum of squared gradients
over a compared line exceeds ``MIN_ENERGY`` is updated from that line's sums
and applied from the second line after it. The update, its rounding and its
saturation are given in the specification, section "Drift loop". An axis
whose sum does not exceed ``MIN_ENERGY`` (a zero sum included) keeps its
shift.

Lane ports
----------

``trc_lane`` is hardened once and placed ``NUM_LANES`` times. Every lane
input and output is a register at the lane boundary, except ``clk``,
``scan_en`` and the tied ``lane_edge``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst``
     - in
     - 1
     - north
     - synchronous reset, high active
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - south
     - scan chains (``scan_out`` is 0 in the RTL)
   * - ``lane_edge``
     - in
     - 2
     - north
     - tied: ``[0]`` the lane is the swath's west end, ``[1]`` its east end
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 256, 1, 1, 2
     - south
     - the lane's stream
   * - ``west_out_data``, ``west_out_line``, ``west_out_valid``
     - out
     - 96, 16, 1
     - west
     - columns 0 to 2 of the reference of line ``n`` (T in ``[47:0]``, R in ``[95:48]``, column ``j`` at ``16j``), sent after its beat 0
   * - ``east_out_data``, ``east_out_line``, ``east_out_valid``
     - out
     - 96, 16, 1
     - east
     - columns 509 to 511 of line ``n``, sent after its beat 127
   * - ``west_in_*``, ``east_in_*``
     - in
     - 96, 16, 1
     - west, east
     - the neighbours' outputs of the facing side
   * - ``shift_valid``, ``shift_data``
     - in
     - 4, 32
     - north
     - shift broadcast: ``[8:0]`` T dx, ``[15:9]`` T dy, ``[24:16]`` R dx, ``[31:25]`` R dy, with a ``shift_valid`` bit per axis in that order
   * - ``grad_valid``, ``grad_data``
     - out
     - 1, 64
     - north
     - gradient message of one compared line, nine words in nine cycles
   * - ``flag_valid``, ``flag_data``
     - out
     - 1, 48
     - north
     - lane record or end-of-swath marker
   * - ``flag_ready``
     - in
     - 1
     - north
     - credit from the top: while high the lane may send one record a cycle
   * - ``flag_release``
     - in
     - 1
     - north
     - one-cycle pulse: the trailer of the oldest pending swath is queued
   * - ``lut_valid``, ``lut_addr``, ``lut_data``
     - in
     - 1, 8, 64
     - north
     - table write of macro word ``lut_addr`` into all four copies
   * - ``cfg_init_shift``, ``cfg_quant``, ``cfg_scale``
     - in
     - 32, 8, 6
     - north
     - initial shift (as ``shift_data``), ``{R, T}`` quantizer shifts, ``{R, T}`` tolerance shifts
   * - ``stat_busy``, ``stat_sync_error``, ``stat_line_error``, ``stat_skipped``
     - out
     - 1 each
     - north
     - swath in progress (level), and one-cycle event pulses

The halo ports carry the line number ``n`` within the swath. A lane writes a
neighbour's columns into the slot of their line and checks, when its window
reads a slot, that the slot holds the line it needs. A mismatch on a side
that has a neighbour raises ``stat_sync_error``. Lanes at the swath's ends
see their outer halo inputs tied to 0 and make no check there.

``grad_data`` words, in order: T ``sum(gx*e)``, T ``sum(gx*gx)``, T
``sum(gy*e)``, T ``sum(gy*gy)``, then the same four for R, each a 48-bit two's
complement value sign-extended to 64 bits, and last the shift that the lane
applied to the line, as ``shift_data`` in ``[31:0]``.

.. list-table:: ``flag_data``
   :header-rows: 1

   * - bits
     - record (``[47] = 0``)
     - marker (``[47] = 1``)
   * - ``46:31``
     - line ``c``
     - 0
   * - ``30:24``
     - word ``w``
     - 0
   * - ``23:16``
     - flag mask
     - 0
   * - ``15:0``
     - largest flagged ``|e|``
     - records dropped in the swath, saturating at 65,535

``flag_ready`` is a credit. The top keeps room for every record that reaches
it up to 4 cycles after ``flag_ready`` falls. After sending its end-of-swath
marker, a lane sends nothing more until ``flag_release``.
