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
     - line ``c`` at the loop at ``clk`` edge 36 after beat 0 of input line
       ``c+3``, also after a 300-cycle idle gap. Register load 30.4 to 33.0
       ns after that beat. Last line at edge 37 after the last beat, load
       31.2 to 33.0 ns after it
     - ``+test=shift`` with a ramp scene and the loop on, 8 and 10 lines,
       six ``hclk`` phases, ``+gap=300``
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
       completing up to 14.0 edges after, refused from 15.5
     - ``+test=write_swath +what=quant``, ``gain`` and ``table``, 196
       offsets in 0.23 ns steps
   * - table write after the last beat
     - refused when decided by edge 30 after the ``tuser[1]`` edge (address
       phase up to 16.0 ns), served from edge 31 (17.8 ns). BUSY read 0 from
       21.9 to 23.8 ns
     - ``+test=write_swath +what=table_end``, 174 offsets
   * - table write after a core reset
     - ERROR up to an address phase 8.9 ns after ``rst_n`` rose, served from
       5.4 ns, and every ERROR left nothing staged
     - ``+test=core_table`` with resets of 1, 2, 4 and 40 cycles, 473 trials
   * - counting after an AHB reset
     - transfers counted from ``clk`` edge 6 or 7 after the ``hclk`` edge
       that first samples ``hresetn`` high (4.0 to 4.6 ns after it)
     - ``+test=ahb_count``, a defect swath with a transfer in every cycle,
       resets of 1 and 3 ``hclk`` cycles, four ``clk`` phases, two ``hclk``
       phases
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

Not run: the testbench and sign-off, since only documents changed; gate-level
runs; ``clk`` periods other than 714 ps; ``NUM_LANES`` other than 6.
