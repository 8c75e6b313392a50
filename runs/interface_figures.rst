Interface figures measured on the RTL
=====================================

We measured the figures that *getafe-trc interface* gives for resets,
crossings, the table window and the skip rule on the RTL with the registers
held on ``hclk``, so that every bound in the document comes from a run. A
scratch bench drove ``trc_top`` (six lanes) with ``clk`` at 714 ps and
``hclk`` at 2.0 ns, streams driven at the falling edge of ``clk``, AHB
transfers at the falling edge of ``hclk`` with ``hready`` tied to
``hreadyout``, and probes on the handshake and lane registers to tell which
edge decided each outcome. The bench was not kept in the repository. Each
run was one simulator call on the RTL, the macro models and the bench, with
top ``tb`` and plusargs naming the scenario (``+test=NAME``) and the clock
phase (``+clk_start``, ``+hclk_start`` in ns). Where a figure depends on the
phase of the two clocks, the runs swept the phase by starting the clocks
apart, by stepping the time of the write or reset in steps of 0.23 to
0.53 ns that share no factor with either period, or both.

Random start states came from the simulator's two-state mode with a random
start for ``trc_top``, seeds 1 to 40. Four-state runs started from X.

The rows on ``SHIFT_T`` line timing, BUSY as a core reset begins, table
writes, counting and control writes after AHB resets, and the 1.0 ns
control writes come from runs on the RTL whose table writer acknowledges a
write one ``clk`` cycle after taking it. For these the bench could put idle
cycles among the beats of a line (``+idle``), set the ``clk`` period
(``+clk_period``), and read the 64-bit word of a table pair back from the
four macro models of all six lanes, so that every outcome says whether the
write is in all 24 copies. A table write was never seen answered OKAY
without being in all 24, and no write was ever in some copies and not
others.

Three proposals did not hold as worded. A swath that starts around an AHB
reset never runs on a mix of values, because the shadows are one register.
A control write that completes up to 2.4 ``clk`` edges after the
``tuser[0]`` beat is still used, and a table write up to 14 edges after it
is still served, so "a later write acts from the next swath" needed a
second bound. A table write after a core reset has a window of a few ns in
which either outcome was seen, so it is given as two bounds at the ports
rather than one edge. Power-up needs 8 cycles where 12 was proposed. The
loop figure of the specification was run and holds.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - how measured
   * - power-up order
     - X in the sticky bits of ``STATUS`` and in ``SHIFT_T`` with 2 to 4 ``clk`` edges
       of ``rst_n`` low before ``hresetn`` rose, none from 5 to 14. Random
       starts: none with 0 to 14 edges, but ``STATUS.DROPPED``,
       ``DROP_COUNT`` 0xFFFF_FFFF and ``SWATH_COUNT`` 2 or 3 when
       ``hresetn`` rose 7 ns before ``clk`` started. Written as 8 cycles
     - ``+test=powerup +hrel=0..12``, ``hclk_start`` 2.0 to 3.4 ns against
       ``clk_start`` 2.0 ns, then ``clk_start`` 2.5, 2.95, 3.05 and 10 ns;
       1,705 + 176 + 123 runs, registers read 60 ns after ``rst_n`` rose
   * - ``m_axis_tvalid`` as the core reset starts
     - low from ``clk`` edge 6 after ``rst_n`` falls, and from edge 6 at
       power-up (X before it in four states)
     - ``+test=tvalid_fall`` with a trailer stalled on ``m_axis``, the fall
       at 0.1 to 0.9 of a cycle; power-up runs above
   * - ``irq``
     - high with ``CTRL.IRQ_ENABLE`` and a sticky bit, one ``hclk`` cycle
       after the change. BUSY alone leaves it low
     - ``+test=irq``
   * - ``SHIFT_T`` line timing
     - line ``c`` at the loop at ``clk`` edge 31 after beat 5 of input line
       ``c+3`` in all 1,272 lines, with no idle cycles, one before each of
       beats 1 to 5, 0 to 3 before each of beats 0 to 5, random idle cycles
       anywhere, 37 before beat 1 and 200 before beat 5, and after a
       300-cycle gap. Register load 26.9 to 28.8 ns after beat 5 (30.4 to
       41.5 ns after beat 0). Last line at edge 37 after the last beat, load
       31.1 to 33.1 ns after it
     - ``+test=shift5 +idle=0..4`` with a ramp scene and the loop on, 8 and
       10 lines, ``+gap=0`` and ``300``, six ``hclk`` phases, seeds 1 to 4
       for the random patterns; 252 runs
   * - BUSY as a core reset begins
     - last read as 1 at an address phase 5.1 to 7.6 ns after ``rst_n``
       fell with a swath in progress, and 5.1 to 7.5 ns with no swath and a
       ``tuser[0]`` beat at ``clk`` edge 1 to 4 after the fall (always for
       edges 1 and 2, by phase for 3 and 4, never for 5 and 6). STATUS reads
       never returned 1 later than the probe on the BUSY synchronizer
     - ``+test=busy_reset +kind=swath`` and ``+kind=beat``, resets of 1, 2
       and 4 ``clk`` cycles, fall stepped through the ``clk`` cycle, six
       ``hclk`` phases; 1,296 trials
   * - skipped swath
     - skipped, 5 gradient messages in 8 lines and ``SHIFT_T`` updated, as
       in the next swath. Busy falls 31 edges after the ``tuser[1]`` beat
       in both
     - ``+test=skip``: a defect swath and a one-line swath with
       ``m_axis_tready`` low, then the ramp swath
   * - ``TABLE`` access answered ERROR between even and odd word
     - byte and halfword writes and a read answer ERROR, and the odd word
       then writes the staged pair, without ``TABLE_REFUSED``
     - ``+test=tablesize``
   * - bits outside the fields
     - all read 0 after writing 0xFFFF_FFFF to every offset
     - ``+test=bits``
   * - skip with ``m_axis_tready`` low
     - 35 swaths end, the 36th is skipped, 35 trailers follow once
       ``tready`` rises
     - ``+test=skipcount``, swaths of 1, 4 and 8 lines with gaps of 0 to
       500 cycles
   * - ``DROP_COUNT`` and ``DROPPED``
     - 0 while the trailer waits (100 drops in lane 0), 590 and DROPPED from
       a read 8.8 ns after the trailer's transfer. A trailer discarded by a
       core reset added nothing
     - ``+test=drops``
   * - write against the first beat
     - control write used when it completes up to 2.4 ``clk`` edges after
       the ``tuser[0]`` edge, not from 2.7 (lanes and centre alike). Table
       write served when the writer decides by edge 3 after the beat,
       completing up to 15.0 edges after, refused from 17.8. With ``clk`` at
       1.0 ns, every control write that completed before the edge was
       used, down to 0.01 ns before it, and every one that completed at
       the edge (coincident edges) or after it was not
     - ``+test=write_swath +what=quant`` and ``gain``, 196 offsets in
       0.23 ns steps; ``+what=table``, 1,284 offsets, eleven ``hclk``
       phases; ``quant`` and ``gain`` at ``+clk_period=1.0``, ten ``clk``
       phases, 1,950 offsets; ``quant`` at ``+clk_period=1.0`` with the
       swath start moved by one ``clk`` cycle (``+swath_shift=1.0``) and
       without, eight ``clk`` phases from 0 to 0.99 ns, 16 runs of 122
       offsets
   * - table write after the last beat
     - refused when decided by edge 30 after the ``tuser[1]`` edge (address
       phase up to 16.0 ns), served when decided from edge 32 (17.3 ns).
       No write was decided at edge 31. BUSY read 0 from 21.9 to 23.8 ns
     - ``+test=write_swath +what=table_end``, 1,218 offsets, eleven
       ``hclk`` phases
   * - ``TABLE`` wait states
     - 6 for every table write answered OKAY after an idle cycle (2,060
       writes in the other runs, 3,000 in ``+gap=1``), and 6 before the two
       ERROR cycles for every refusal after an idle cycle or after another
       refusal (3,000 of each in ``+order=odd``). Back to back at 714 ps: 6 for 1,721
       and 7 for 1,319 of 3,040 writes answered OKAY, and 6 for 621 and 7
       for 384 of 1,005 refusals after an OKAY write. At 1.0 ns, back to
       back: 6 for 14, 7 for 2,787 and 8 for 199 of 3,000 writes
     - the ``write_swath``, ``core_table`` and ``table_fall`` runs, and
       ``+test=table_burst``: a pipelined master issuing 200 table writes in
       a row, in pairs (``+order=pairs``), odd words alone
       (``+order=odd``), and pairs with the odd word repeated
       (``+order=repeat``), with no idle cycle (``+gap=0``) or one
       (``+gap=1``), fifteen ``clk`` phases from 0 to 0.7 ns
   * - table write after a core reset
     - ERROR up to an address phase 8.3 ns after ``rst_n`` rose, served from
       5.8 ns. Every served pair in all 24 copies, every ERROR in none, and
       every ERROR left nothing staged
     - ``+test=core_table`` with resets of 1, 2, 4 and 40 cycles, two
       ``hclk`` phases, 520 trials
   * - table write against a fall of ``rst_n``
     - address phase at ``hclk`` edge -6 to -4: OKAY, written. At -3: OKAY
       and written, or ERROR and written (t 0.1 ns, first ``clk`` edge 0.1
       or 0.4 ns after the fall). At -2: ERROR and written (t 0.9 ns and
       later, by phase) or ERROR and nothing done. At -1 to 1: ERROR,
       nothing done. ``TABLE_REFUSED`` never set
     - ``+test=table_fall``, t 0.1 to 1.7 ns, three ``clk`` phases, resets
       of 1 and 4 cycles, two ``hclk`` starts; 480 trials
   * - counting and control writes after AHB resets
     - the core side left the AHB reset at ``clk`` edge 8 to 12 (714 ps) and
       7 to 11 (1.0 ns, 9 unless the edges coincide) after the ``hclk`` edge
       that first samples ``hresetn`` high after the last reset, up to
       9.1 ns after ``hresetn`` rose at 714 ps. Transfers counted from edge 5
       to 10 (6 or 7 after a single reset at 714 ps). A control write with
       its address phase in the first cycle was not in the shadows when it
       completed in 31 of 864 double resets at 714 ps, 412 of 2,160 at
       1.0 ns, and 4 of 120 single resets at 1.0 ns (coincident edges only),
       never after a single reset at 714 ps
     - ``+test=ahb_double``, a defect swath with a transfer in every cycle,
       two resets of 1 to 3 ``hclk`` cycles 1 to 6 cycles apart, and single
       resets of 1 to 3, with a ``QUANT`` write in the first cycle. 714 ps
       with two ``clk`` starts and eight trials stepped in phase, 1.0 ns
       with ten ``clk`` phases from 0 to 0.99 ns; 3,192 trials
   * - swath after AHB resets
     - a first beat at the edge at which the core side left the reset plus
       4 or later used the write, one earlier ran on the reset values. The
       latest first beat on the reset values came at edge 15 (714 ps) and
       14 (1.0 ns)
     - ``+test=ahb_use`` with single resets and the four worst pairs above,
       first beat at edges 8 to 17, two and three ``clk`` phases; 675
       trials
   * - swath around an AHB reset
     - old values in every lane and the centre up to ``clk`` edge 6 after the
       ``hclk`` edge that samples ``hresetn`` low, reset values from 7, no
       mix in 128 trials
     - ``+test=ahb_swath``, resets of 1 and 3 cycles, first beat stepped by
       0.41 ns
   * - loop settling
     - on the ramp scene the loop stopped within 1, 2 and 4 steps at gains
       1/2, 1/4 and 1/8, with noise 0 and 2, for three shifts
     - the reference model on 64 lines of the case generator's ramp image
       at ``GAIN`` 0, 1 and 2, last ten compared lines

The power-up failure comes from the reset link. Its state and its
synchronizers have no reset, so an AHB reset released while ``clk`` has not
yet run can be taken as seen by the core when the core side never took it,
and the core's accumulators then send their power-up contents. With ``clk``
running, the four-state runs still showed X for up to 4 edges because the
link's state starts unknown. We wrote 8 cycles, which leaves 3 cycles over
the last failing run.

The two-state power-up runs with a random start raise the lane compactor's
assertions in the first cycles, before the core reset reaches the lanes, so
those runs exit with an error and were judged by their register reads. The diagonal scene of the reference model was also run
and stopped 6 to 35 steps away, because ``gx = gy`` there and the two axes
cannot be told apart. That case is the 45 degree case that the
specification names, and it gives no figure for a smooth scene.

Four statements of the document did not hold on this RTL. Idle cycles may
stand among the first beats of line ``c+3``, and the lane finishes line
``c`` only on beat 5, so the loop figure counts from beat 5 (edge 31, 40 ns
with about 11 ns of margin). A ``tuser[0]`` beat just after ``rst_n`` falls
reaches lane 0 on its old state and raises BUSY with no swath from before
the reset, so the BUSY bound names any read. A second AHB reset within a few
``hclk`` cycles of the first, or ``clk`` at 1.0 ns, lets a control write in
the first cycle reach the shadows only as it completes, so the document
bounds the first ``clk`` cycles after an AHB reset (edge 20, against 16 as
the first edge that was safe in the runs). The writer acknowledges a table
write one cycle after taking it, so a table write has 6 wait states, and a
write whose address phase is at ``hclk`` edge -2 of a fall of ``rst_n`` is
answered ERROR, written or not.

The back-to-back table writes and the control writes at 1.0 ns in both
positions of the swath start against ``hclk`` were run later, on the RTL of
the closing build, with the same scratch bench and two additions to it: the
``table_burst`` scenario and the ``+swath_shift`` option of ``write_swath``.
A handshake trace (``+trace``) showed that a write in a row takes 7 wait
states when the last write's acknowledge falls after the ``hclk`` edge that
ends the new write's address phase (74.114 ns against an edge at 74.0 ns in
one case), and no phase gave more at 714 ps. At 1.0 ns the window for a
control write closes at the ``tuser[0]`` edge itself, so the interface gives
1.0 ns before it as the bound, which leaves a cycle for the synchronizer.

Not run: the testbench and sign-off, since only documents changed; gate-level
runs; ``clk`` periods other than 714 ps and 1.0 ns, and 1.0 ns only for the
AHB reset, control write and back-to-back table write rows; ``NUM_LANES``
other than 6.
