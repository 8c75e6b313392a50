Top placement with six lanes
============================

The top was synthesized at ``NUM_LANES`` = 6 (23,446 cells, 10,022
registers, 4,269 um2) and placed around six copies of the lane. The lanes are
read through provisional views written from the placed lane, whose clock is
ideal, so every figure below is an estimate until the routed lane writes its
own views.

Floorplan
---------

The lane outline is read from the lane's database (160.704 x 150.390 um).
The floorplan script derives the rest from it and from ``NUM_LANES``:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - lane pitch
     - 166.704 um (6.000 um channels, half a channel at each end)
   * - die
     - 1000.272 x 166.320 um, 6.01 to 1
   * - lanes
     - one row at y = 2.16 um, all R0, ``u_lane_0`` in the west
   * - strip
     - 153.09 to 165.24 um, 45 rows
   * - stream and lane scan pins
     - 1,608 on the south edge, each under its lane pin on M5

Rows exist in the strip only. Placement blockages cover the lanes, the
channels and the south margin, so the check of the placed top finds no cell
outside the strip.

Power grid and bumps
--------------------

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - joins
   * - M1, M2
     - rails in the strip
     - M2 to M7 by stacked vias, cut pitch 0.078 um
   * - M7
     - 0.544 um, VDD and VSS 5.4 um apart, 10.8 um pitch, whole die
     - the lanes' M6 supply pins, cut pitch 0.078 um
   * - M8
     - 1.6 um, 8 um pitch, whole die
     - M7
   * - M9
     - 1.6 um, 8 um pitch, VDD and VSS 4 um apart
     - M8, cut pitch 0.114 um

VDD and VSS bumps each stand on a 40 um pitch, the VSS array shifted by
20 um in x and y: 100 of each in 50 columns and 8 rows. The M9 offset puts a
strap of the other net under the middle of every 16 um pad, so each pad covers
two straps of its own net. The grid script writes the feed points (three per
strap under a pad, 550 for VDD and 600 for VSS, fewer where a strap ends under
a pad) into the ``[power]`` table of the top's sign-off configuration.

Placement rounds
----------------

.. list-table::
   :header-rows: 1

   * - round
     - change
     - WNS (ps)
     - TNS (ps)
   * - 1
     - first placement, older 140 x 172 um lane
     - -1412.9
     - -381,317
   * - 2
     - shift-mode reset bypass cut in the layout scripts
     - -79.4
     - -2,478
   * - 3
     - repair may swap threshold flavours
     - +1.8
     - 0
   * - 4
     - lane re-derived to 160.7 x 150.4 um
     - +15.7
     - 0
   * - 5
     - lane rebuilt with the same outline, views written again
     - +11.6
     - 0

In round 1 the worst path ran from ``hresetn`` into the core shadow registers
(``u_drop_count.count[27]``) and was timed between ``hclk`` and ``clk`` edges
2 ps apart. In functional mode ``hresetn`` reaches the core only through
``u_release_sync``. The direct arc belongs to ``test_mode ? !hresetn : ...``,
which synthesis folds into the reset gates, so case analysis on
``test_mode`` does not cut it. We first wrote a functional-mode false path
into the constraints, but the early sign-off then failed ``constrained``
(no bound on 36 paths from ``hclk`` to ``clk``). A bound is no help either,
because the 1.0 ns AHB input delay already exceeds the 714 ps limit on
``set_max_delay``. The cut therefore stays in the layout scripts, as in
synthesis, and the constraints are unchanged.

In round 2 the misses were logic depth in the drift-loop dividers
(``remainder`` registers, -79 ps) and the merge credit (-62 ps). Synthesis had
left the top at 1.6% SLVT, so repair may now swap thresholds in the top. The
share came out at 9.7% of 30,219 cells in round 5, against the 28% bar. The
cells take 5,585 um2, 46.1% of the strip's rows.

Round 5, worst setup endpoints by group:

.. list-table::
   :header-rows: 1

   * - group
     - endpoint
     - slack (ps)
   * - clk
     - ``u_drift_loop.g_axis[2].u_divider.remainder[25]``, from ``remainder[0]``
     - +11.6
   * - clk
     - ``u_drift_loop.g_axis[0].u_divider.remainder[33]``, from ``dividend[6]``
     - +12.5
   * - crossings
     - ``u_control.u_reg_block.response_rdata[21]``
     - +73.6
   * - hclk
     - ``u_control.u_ahb_slave.hrdata[25]``
     - +539.5

Hold with ideal clocks is -8.7 ps, at the lanes' ``scan_in`` pins, whose
port has no minimum delay. Hold is repaired after the tree.

Early sign-off
--------------

The early run on ``4_place.def`` of round 5 gives SIGNOFF PARTIAL. Lock,
placement (taps of all 29,189 cells in rows), constrained (19 items),
exceptions and sdc pass.
``rst_n`` is noted as timed by ``set_max_delay`` alone.

What was not checked
--------------------

* No routing, extraction or IR drop was run. The grid was not analysed.
* The lane's halo pins do not face each other exactly. The 820 nets across
  the channels jog up to 17.4 um (median 6.7 um) along them.
* The whole sign-off run will time the folded bypass path and its
  ``crossings`` check will see it, until the bypass becomes a kept cell.
