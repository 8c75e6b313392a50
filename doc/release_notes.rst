getafe-trc release 1.0
======================

Release 1.0 hands getafe-trc to chip integration from one build: the lane
``lane_v13`` and the top ``top_v16c``, rebuilt from a clean checkout of the
release commit ``eee07db``. It is not signed off: the lane passes the
sign-off command, also with the release bars, and the top ends OPEN on the
items listed below, so it cannot pass the release bars.

.. list-table::
   :header-rows: 1

   * - run on the clean checkout of ``eee07db``
     - result
   * - ``make signoff``, lane
     - SIGNOFF PASS, 28 checks
   * - ``make signoff``, top
     - SIGNOFF OPEN, 27 checks pass; ir and slack open
   * - ``make signoff``, own checks
     - pass; flat timing open on three port-margin rows
   * - ``signoff run signoff/trc_lane.toml --release``
     - SIGNOFF PASS
   * - ``signoff run signoff/trc_top.toml --release``
     - FAIL on slack, the open setup miss; the run had not ended when
       these notes were written

The run record *Sign-off of the closing build* holds the report lines.

What is handed over
-------------------

``make handoff`` gathers the views from the build into ``build/handoff/``,
with a manifest of each file's size, checksum and commit:

- the lane GDS and the top GDS with the six lanes merged (the SRAM macros
  are empty cells, since the kit has no layout for them);
- the lane LEF abstract and its Liberty at SS, TT and FF;
- the synthesized and final netlists of both levels, the final ones with
  the stitched scan chains;
- SPEF of both levels;
- the SDC of both levels in func and shift mode;
- the scan chain lists.

The clock and port budgets, the supply and the scan interface are in
*getafe-trc integration notes*. The flat timing and clock reports are in the
run record *Flat timing and clocks of the closing build*.

Figures of the closing build
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lanes, throughput
     - 6, 24 pixels per clock per channel
   * - die
     - 999.98 x 170.37 um (170,367 um2); lane 160.65 x 150.39 um
   * - lane sign-off
     - PASS; setup +3.9 ps, hold +8.2 ps
   * - top sign-off
     - OPEN; setup -8.5 ps on 49 endpoints, hold +4.1 ps
   * - flat setup and hold, every lane instance
     - +3.5 ps at SS, +4.2 ps at FF
   * - die pin to lane clock pins
     - 309.9 to 312.3 ps at SS
   * - lane register mean latency
     - 218.8 to 220.9 ps (budget 190 to 250 ps)
   * - flat insertion, skew in a lane, skew between partitions
     - 571.8 ps, 38.5 ps, 37.8 ps
   * - hold buffers, SLVT, lane utilization
     - 4.21% in all, 9.1% in all, 67.4%
   * - static IR drop
     - lane 0.73%; top 1.68% VDD and 1.57% VSS (own estimate)

What stays open
---------------

- **Top setup, -8.5 ps at SS.** The table-write pipe to lane 5 crosses about
  800 um in one stage, because the placer leaves its middle stage beside the
  first. The flow's own extraction reads the path with slack, and two
  placements that moved the stage broke the 20 ps match of the lane clock
  pins (run record of the top's port buffers).
- **The sign-off command's IR check of the top** loads each lane at a single
  node and reads 4.95% on VDD and 5.19% on VSS. The project's own estimate stands in.
- **Lane port budget margins.** The north outputs, the scan outputs' hold
  and lane 4's north inputs keep less than the 20 ps that the budgets aim
  for, though the flat timing meets setup and hold everywhere (run record of
  the lane port budgets).

What was not run
----------------

- No gate-level simulation with back-annotated delays; the sign-off command's
  own gate-level runs are zero-delay.
- No power-aware or dynamic IR analysis; the IR figures are static.
- The SRAM macros have typical-only Liberty and no layout, so every timing
  figure through them is an estimate and the GDS holds no SRAM geometry.
