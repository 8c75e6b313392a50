getafe-trc specification
========================

getafe-trc compares the transmitted (T) and reflected (R) swaths of a
photomask die against the swath of the previous die. A swath is 4,096 pixels
wide and arrives at a 10.9375 MHz line rate, so at the 1.4 GHz core clock a
line takes exactly 128 cycles, with no idle cycle between lines. The engine
has ``NUM_LANES`` identical lane partitions (``trc_lane``), each owning a
512-pixel band, and a shared top (``trc_top``) with the drift loop, the
defect record merge, the AHB-Lite registers, and the clock, reset and test
distribution. It is built in ASAP7. Timing figures are at SS, 0.63 V, 100 C
unless stated otherwise.

Ports, registers, record formats and reset counts are in *getafe-trc
interface*. This document gives the function behind them and the physical
plan.

Sizes and rates
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock ``clk``
     - 714 ps (1.4006 GHz)
   * - fabric clock ``hclk``
     - 2.0 ns, asynchronous to ``clk``
   * - scan shift
     - 10 ns on both clocks
   * - lanes (``NUM_LANES``)
     - 6 as built (5 to 8 accepted)
   * - pixels
     - 16-bit unsigned, 4 test and 4 reference per channel per lane per cycle
   * - throughput
     - 4 pixels per lane per clock per channel, 24 with 6 lanes
   * - SRAMs
     - 16 per lane: 12 ``fakeregfile_128x64``, 4 ``fakeram_256x64``

The first estimate was 36,000 cells per lane and 28,000 in the top. The sizes
as synthesized, and the choice of ``NUM_LANES`` that follows from them, are
recorded in the run records (``runs/``).

Function
--------

This section is bit-exact. The reference model (``model/trc_model.py``)
follows it line by line.

Lines and compared lines
~~~~~~~~~~~~~~~~~~~~~~~~

Lines are numbered ``n = 0 .. L-1`` within a swath. When line ``n`` arrives,
the lane compares the centre line ``c = n - 2`` for ``n >= 3``, so the
compared lines are ``1`` to ``L-3``. Line 0 has no line above it, and lines
``L-2`` and ``L-1`` would need lines that never come. A swath of fewer than
four lines compares nothing, and still ends with its marker and trailer.

For a compared line ``c``, ``Ref[r][x]`` and ``Test[r][x]`` are the
reference and test pixels of line ``r`` at column ``x`` of the lane's band,
per channel. Columns ``-3`` to ``-1`` are the west neighbour's columns 509 to
511, and columns 512 to 514 the east neighbour's columns 0 to 2. A lane at a
swath end reads 0 in place of the missing neighbour.

Shift
~~~~~

Each channel has its own shift ``(dx, dy)`` in 1/64 pixel, with
``-192 <= dx <= 191`` and ``-64 <= dy <= 63``. The shift used for line ``c``
is fixed for the whole line. With

- ``ix = dx >> 6`` (floor, -3 to 2) and ``fx = dx & 63``,
- ``iy = dy >> 6`` (floor, -1 or 0) and ``fy = dy & 63``,

each pixel ``x`` of line ``c`` reads rows ``r0 = c + iy`` and ``r1 = r0 + 1``
and columns ``x0 = x + ix`` and ``x1 = x0 + 1``. The rows are always within
``c-1`` to ``c+1`` and the columns within ``x-3`` to ``x+3``.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

With ``lerp(a, b, f) = a + (((b - a) * f + 32) >> 6)``, where ``>>`` is an
arithmetic shift (floor):

- ``h0 = lerp(Ref[r0][x0], Ref[r0][x1], fx)``
- ``h1 = lerp(Ref[r1][x0], Ref[r1][x1], fx)``
- ``a = lerp(h0, h1, fy)``, the aligned reference

Each result lies between its two inputs, so it stays a 16-bit unsigned
value.

Difference and gradients
~~~~~~~~~~~~~~~~~~~~~~~~

The error is ``e = Test[c][x] - a`` (17-bit signed). For pixel 0 of each
beat (``x = 4w``), the gradient sample is

- ``gx = a(x+1) - a(x)``, the aligned reference of pixel 1 less that of pixel 0,
- ``gy = h1(x) - h0(x)``,

and the lane accumulates, per channel over the line, ``sum(gx*e)``,
``sum(gx*gx)``, ``sum(gy*e)`` and ``sum(gy*gy)`` as 48-bit two's complement
values, which 128 samples of at most ``2^34`` cannot overflow.

Edge mask
~~~~~~~~~

In the lane at the swath's west end, pixel ``x`` of a channel is masked when
``x + ix < 0``. In the lane at the east end it is masked when
``x + ix + 1 > 511``. A masked pixel is never flagged. A gradient sample is
left out of the sums when pixel ``x`` or pixel ``x+1`` is masked. Other
lanes mask nothing.

Lookup
~~~~~~

Per pixel, both channels' aligned references are quantized with a right
shift per channel, ``qT = min(aT >> QUANT.T, 31)`` and
``qR = min(aR >> QUANT.R, 31)``. The cell index ``i = 32*qT + qR`` selects
macro word ``i >> 2`` and 16-bit field ``i & 3`` of the table copy that
belongs to the pixel's position ``k`` in the beat. The field's bits
``[7:0]`` are the T tolerance and ``[15:8]`` the R tolerance.

Compare and records
~~~~~~~~~~~~~~~~~~~

A sample of channel ``ch`` at pixel ``x`` is flagged when it is not masked and
``|e| > (tol_ch << TOL_SCALE.ch)``. A beat with any flagged sample becomes one
record: line ``c``, word ``w``, the 8-bit mask of flags, and the largest
``|e|`` among the flagged samples. Records of a lane are made in line order
and word order.

After the lane has taken the ``tuser[1]`` beat and its pipe has drained, it
queues an end-of-swath marker with the swath's drop count. The marker waits
in its own queue of two, in order behind the swath's records, and is never
dropped. A lane sends nothing after its marker until the top has queued the
swath's trailer (``flag_release``). A lane counts the swaths that it has
started, and not skipped, whose trailer it has not yet been told of. When a
swath starts while that count is two, the lane skips the swath, as the
interface states, so the marker queue of two never overflows.
The count is the same in every lane at every cycle, because the streams and
the release pulses reach every lane alike.

Drift loop
~~~~~~~~~~

Each lane sends the eight sums of every compared line and the shift that it
applied to the line. The top adds the lanes' sums and, for each of the four
axes (T dx from ``sum(gx*e)`` over ``sum(gx*gx)``, T dy from the ``gy`` sums,
and the same for R), takes the numerator ``N`` and the denominator ``D``.

When ``CTRL.LOOP_ENABLE`` is set and ``D > MIN_ENERGY``:

- ``u = floor((64*|N| + D * 2^g) / (D * 2^(g+1)))``, saturated at 511,
  where ``GAIN = g`` (the update ``g``-scaled and rounded half up),
- the update is ``u`` with the sign of ``N``,
- the new shift is the applied shift of the line plus the update, saturated
  to the axis's range.

The top broadcasts the new value of each updated axis. A lane takes a
broadcast only from input line 4 of a swath on, since any earlier one belongs
to the previous swath. A broadcast taken during input line ``m`` is applied
from the compared line of input line ``m+1``, whatever the idle cycles. The
broadcast of line ``c`` always arrives during input line ``c+3``, so the
shift of line ``c`` for each axis is

- the initial shift for ``c`` = 1 and 2,
- ``clamp(shift(c-2) + update(c-2))`` if line ``c-2`` updated that axis,
- else the shift of line ``c-1``.

The update of line ``c`` is added to the shift with which line ``c`` was
measured, not to the current one, because two lines pass before it takes
effect. The residual of one axis thus falls by the factor ``1 - gain`` every
two lines. The gain is at most 1/2, because with edges at 45 degrees, where
``gx = gy`` at every sample, each axis alone sees twice its own error and a
gain of 1 would ring.

With a quantized shift, a residual below ``1/(2*gain)`` steps of 1/64 pixel
gives no update. For an exact estimate the loop thus settles within 1, 2
and 4 steps at gains 1/2, 1/4 and 1/8. The per-line estimate's own error
can add to this, since on smooth scenes ``N/D`` falls short of the residual.
On the reference model's smooth ramp scene (64 lines, with and without
noise, three shifts) the loop stopped within 1, 2 and 4 steps of the true
shift at these gains, so the estimate's error stayed inside that bound
there.

Lane pipeline
-------------

The lane never stalls. Every stage carries a valid bit, ring reads and
writes happen on input beats, and a bubble on ``s_axis_tvalid`` travels down
the pipe as an empty slot.

1. **Input register.** The beat, its word index and its line number are
   registered at the south edge.
2. **Reference ring.** Per channel, four 128 x 64 line stores. Line ``n`` is
   written to store ``n mod 4`` while the stores of lines ``n-1``, ``n-2`` and
   ``n-3`` are read. Beat 5 of a line reads word 0 of the next rows. A swath
   start on the following beat writes word 0 of store 0 in the cycle of that
   read, so a read that meets a write of its own address is withheld and the
   capture keeps its words.
3. **Test delay.** Per channel, two 128 x 64 line stores. Test line ``n`` is
   written to store ``n mod 2``, from which test line ``n-2`` is read. Word
   ``w`` is read on its beat and written one cycle later. A swath start in
   mid-line can make a read meet the pending write of its address, and such
   a read is withheld. The test words then wait in a short queue for the
   window, which is emptied at the first beat of line 1, because a swath
   start in mid-line leaves words in it that no step takes.
4. **Window shifter.** The window runs a fixed number of words behind the
   beats (six in the RTL), so that the west neighbour's columns of line
   ``n-1``, which arrive a few cycles after that line's last beat, are in the
   halo store before the window reaches the west band edge of line ``n``.
   The last words of a line leave the window on the first beats of the next
   line, or, after the swath's last beat, on cycles of their own. The window
   holds three consecutive words of each of the three rows and selects the
   four pixels' columns and rows.
5. **Halo stores.** Five lines per side. The east neighbour's columns of
   line ``n+1`` arrive while the window still reads line ``n-3`` at the east
   edge, so four lines would not be enough.
6. **Bilinear interpolator**, pipelined for 714 ps.
7. **Difference stages** and gradient sums.
8. **Lookup banks.** The address register drives the macro pins, and the
   macro read, the 4:1 field select and the capture register form one cycle.
9. **Compare** and **flag compactor**, with the 16-entry record queue and
   the marker queue.

Top
---

- **Gradient reduction.** Each lane's nine-word message is added hop by hop
  along the north strip toward the centre, from both ends. Each hop registers
  its own lane's words as they arrive, so a lane port reaches only a flop,
  and adds them to the passing stream, one register per hop.
- **Drift loop** at the centre, with four iterative dividers, and the shift
  broadcast back along the strip with one register slice per hop.
  From the last lane's message at its port, the loop takes 17 cycles of
  reduction, at most 24 of division, 2 of update and 8 of broadcast, which is
  51 of the 64 allowed.
- **Defect merge.** Each hop holds a small skid queue and inserts its own
  lane's records round-robin with the passing stream. At the centre a
  32-entry queue feeds ``m_axis`` through a register slice with one skid
  entry, so ``m_axis_tready`` reaches only register enables. When every
  lane's marker has passed, the centre queues the trailer and sends
  ``flag_release`` to every lane through registers of equal depth.
- **Registers.** The AHB-Lite slave and the register file sit on ``hclk`` at
  the west end of the strip and serve every register access there, reset by
  ``hresetn`` alone. Beside them in the core domain stand the shadow
  registers of the seven control registers, the event accumulators and the
  table writer.
- **Crossings.** We use one scheme per direction of data:

  - Control values. The registers on ``hclk`` are the held data. Each control
    write flips a toggle, and the shadows copy every value when they see the
    flip through a two-flop synchronizer. Control writes are at least four
    ``hclk`` cycles apart, so the data is stable for the three ``clk``
    cycles of the copy. The slave holds a control write for three wait
    states, so the shadows hold its value when it completes. The shadows are
    cleared by the AHB reset alone, so the engine always runs on the values
    that read back.
  - Table writes. A four-phase request and acknowledge with the word, its
    data and ``LANE_MASK`` held on ``hclk``, one write at a time. The AHB
    transfer waits for the answer, and a refusal comes back held with the
    acknowledge. The writer acknowledges one cycle after it takes a write,
    and not at all once the core reset has begun, because the macro word and
    the lane reset travel to the lanes in step. The hclk side answers ERROR
    while it sees the core in reset.
  - Events. The core accumulates status events, 8-bit counts of records and
    trailers, the swath drop counts and the last measured shift, and moves
    them into a snapshot register by a two-phase toggle handshake. The hclk
    side adds the counts to its saturating counters and sets its sticky
    bits, so clearing writes act on ``hclk`` alone. A round trip takes at
    most 12 ``clk`` cycles, so the 8-bit counts never saturate. ``irq`` is
    computed on ``hclk``, and ``STATUS.BUSY`` is lane 0's swath state through
    a synchronizer.

- **Reset links.** Each domain's reset is held as a level until the other
  domain has seen it come and go. Every handshake is cleared by its own side's
  reset and by the other side's through the link, so a reset of one side
  alone can never leave a request half-way, whatever its length. The control
  and event handshakes take only the AHB reset, because their core ends hold
  no engine state and keep their values through a core reset. The table
  handshake takes both.
- **Control distribution.** The control values, the table writes, the core
  reset and ``flag_release`` reach every lane through the same number of
  registers. Each lane takes its control values at its ``tuser[0]`` beat.
  The loop settings run to the centre through five registers and are taken
  there at the ``tuser[0]`` beat of lane ``NUM_LANES/2``, whose stream enters
  below the centre and arrives through two registers, so the
  whole engine takes the shadows as they stood three cycles before the
  swath's first beat and runs the swath on one set of values. The shadows
  take a control write about two ``hclk`` cycles before it completes, so a
  write that completes at the swath's first beat is still used. The bounds
  at the ports are in *getafe-trc interface*, section "Tolerance table".

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``hclk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 714 ps
     - 2.0 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

The design has full scan. ASAP7's ``SDFHx1_ASAP7_75t_R`` has only QN, so
chains invert, and it has no asynchronous reset, so every register resets
synchronously. Each lane has four chains and the top two, one per clock
domain. Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``trc_clock_gate``, with
SE driven by ``scan_en``. Synchronizers are behind ``trc_sync``, and no chain
ends on a synchronizer's first stage. Every top ``scan_out`` bit is gated by
``scan_en`` ahead of its port buffer, so it reads 0 in func mode.

Floorplan
---------

The lanes stand in one row along the south edge with 6 um plain channels
between them, which hold only the halo wires and the power grid. The top
strip runs 16 um high along the whole north edge, with the AHB block at its
west end and the drift loop, the defect merge and the clock entry at its
middle. The first 12 um strip overflowed global routing, because about 710
signal nets and 154 clock nets cross the strip's middle against about 710
horizontal tracks at 12 um (run record *Top global route and strip height*).

The lane's core area follows from its synthesized cells and the macros at 66%
utilization. Every flop is counted at the size of its scan flop, and 10% is
added for the clock tree and for repair and hold buffers:

``core = (1.1 x cells + 6,180 um2 of macros) / 0.66``

With six lanes the first synthesis gives 8,480 um2 of cells and a core of
23,500 um2. The first lane outline of 124 x 153 um was sized for eight lanes.
With fewer lanes the lane is made wider and shorter, so that the die, with its
channels, strip and margins, stays near 6:1. The floorplan script solves for
that shape from ``NUM_LANES``, which gives a lane of 160.7 x 150.4 um at six
lanes (run records *Lane floorplan for six lanes* and *First synthesis and the
lane count*). That outline was derived for a 12 um strip. With the 16 um strip
the die is 1,000.3 x 170.4 um (5.87:1).

Inside a lane, the twelve line stores sit in the south half in two rows of
six, T in the lower row and R above it, as facing pairs (mirrored and plain)
with a 4 um pin channel in each pair, so the stream's 256 bits climb only a
short way from the south pins. The floorplan script tells T from R by tracing
each store's write data back to the stream bits. The four lookup macros sit in
the north half as two facing pairs, beside the compare and compactor and close
to the north pins. The datapath fills the band between them. M5 and M6 cross
the macros, which block M1 to M4 only.

The stream and the lane scan chains have their pins on the south edge and
the halo ports on the west and east edges. All other pins are on the north
edge, with ``clk`` at its middle.

The strip's horizontal routing has M2, M4 and M6 only. The RTL's chains along
it (sum hops, record hops, shift and table broadcasts, control) count about
375 wires at the worst cut west of the centre. The routed top shows more,
since the placer spreads a hop's cells beyond its own lane.

Layers and power
----------------

Lanes route M1 to M6 and the top M1 to M7. M8 and M9 carry the top's power
mesh over the whole die and reach the lanes' M6 straps by stacked vias. The
supplies arrive from a micro-bump array with VDD and VSS bumps each on a
40 um pitch, modelled as feed points on the M9 straps under each 16 um pad.
The static IR-drop limit of 3% is shared out as 1.0% in a lane and 2.0% in
the top, since the drops add. Macro power is 1.5 mW per 128 x 64 macro and
2.0 mW per 256 x 64 macro. SLVT cells are at most 28% of the cells at each
level.

Clock tree
----------

``clk`` enters at the middle of the north edge. The top's trunk is a
one-dimensional H-tree generated from ``NUM_LANES`` over the next power of two
of lane slots. With six lanes there are eight slots at pitch ``p`` = 166.7 um,
and branches at 2p, p and p/2 reach every lane's clock pin over 3.5p of wire.
Shorter legs are padded. Trunk buffers are placed by script, and the trunk
nets run on M6 and M7 at twice the spacing (M6 allows no double width). The
top's own registers hang on taps of the same trunk, delayed to the mean
latency of the lanes' registers.

.. list-table::
   :header-rows: 1

   * - budget
     - value
   * - die pin to any flop or SRAM clock pin, flat
     - at most 650 ps
   * - die pin to each lane clock pin
     - at most 360 ps, all lane pins within 20 ps
   * - lane clock pin to lane sinks (the lane budget)
     - 236 ps within 8 ps
   * - skew within a lane
     - at most 60 ps
   * - skew between communicating registers in different partitions
     - at most 120 ps
   * - hold buffers
     - under 7% of standard-cell area, each level and in all

Every latency is an arrival at SS with the 5% late derate, as the flat run
measures it. The lane budget holds the mean arrival at the lane's registers
after its clock pin to 236 ps within 8 ps in every placed instance, and the
trunk delays the top's own registers to the lanes' mean pin arrival plus
236 ps, so that both levels' registers are clocked together. The 8 ps leave
at least 12 ps of the 20 ps that every lane port budget keeps in hand. In
the closing build the lane's registers and SRAM clock pins lie 204.8 to
249.2 ps after its clock pin, with a register mean of 235.6 to 237.7 ps, in
every one of the six instances. SRAM clock pins hang on the register tree,
not on a separate macro tree, and come about 8 ps ahead of the register
leaves on average, since a macro moved further up its tree would take the
lane's skew past 60 ps.

Port budgets
------------

Every lane port is a register at the lane boundary on both sides, so each
port path is shared between two partitions and the wire between them. The
first budgets split the 694 ps left after the setup uncertainty by the wire
between the two registers. Once the flat run measured what the top really
takes at each lane pin, the lane budgets were set from those arrivals, with
at least 20 ps added wherever the lane can carry it, so that a rebuilt top
cannot break the flat timing. Budgets count from the mean clock arrival at
the registers behind the ports, and are written in ``constraints/trc_lane.sdc``.

.. list-table::
   :header-rows: 1

   * - port group
     - outside, setup (ps)
     - outside, hold (ps)
     - how it was set
   * - south: ``s_axis_*``, ``scan_in``
     - 390
     - -25
     - flat arrivals 364 ps and 7 ps, through the top's port buffer
   * - ``scan_out``
     - 350
     - -35
     - shift-mode data only; the top's scan output gate and hold buffer
       (23.7 ps at FF) keep the flat arrivals inside it
   * - halo outputs ``west_out_*``, ``east_out_*``
     - 385
     - -40
     - flat arrivals 360 ps and -15 ps
   * - halo inputs ``west_in_*``, ``east_in_*``
     - 362
     - 0
     - flat arrivals within 245 ps and from 37 ps
   * - north inputs ``rst``, ``shift_*``, ``flag_ready``, ``flag_release``,
       ``lut_*``, ``cfg_*``
     - 420
     - 0
     - broadcast registers in the strip above the lane pins
   * - north outputs ``grad_*``, ``flag_*``, ``stat_*``
     - 372
     - -60
     - setup from the first split. The top's hop registers hang on the
       strip's own taps and need the outputs held up to about 30 ps past
       the lane's reference at FF

The south ports have no register at the top, and the top's registers, which
time them, reach their mean arrival later at FF than the lanes do. The
margins that the closing build leaves at every lane pin, and the groups that
stay short of 20 ps, are in the run record *Flat timing and clocks of the
closing build*.

RTL freeze
----------

The RTL is frozen from the revision in which every ``m_axis`` transfer is
counted. After it, an RTL change needs a reason from a report, a review
finding or a failing test, and its run record names that reason. Coverage
runs in CI from the freeze on.
