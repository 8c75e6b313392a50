getafe-trc release notes
========================

Release 1.6
-----------

Release 1.6 hands getafe-trc over from the lane ``lane_v23`` and the top
``top_vD``, both built anew from a clean checkout with ``make`` and signed
off there (run record of the rebuild for the restart and table-write
repairs).

- Reference ring: a read that meets a swath start's write of one address is
  withheld and the capture keeps its words, so a swath started right after
  beat 5 of a line, with or without a core reset, no longer trips the line
  store's same-address assertion.
- Test delay: the queue that holds the test words is emptied at the first
  beat of line 1, so a swath start in mid-line no longer overflows it.
- Table writes: the writer acknowledges one ``clk`` cycle after it takes a
  write and never once the core reset has begun, so a table write answered
  OKAY is always in the lanes' tables. A table write takes 6 or 7 wait
  states, and the outcome table against a fall of ``rst_n`` moves by one
  ``hclk`` edge (*getafe-trc interface*, section "Resets").
- Interface: the shift readback counts from beat 5 of line ``c+3``,
  ``STATUS.BUSY`` may read 1 for up to 12 ns after ``rst_n`` falls, and
  control writes and event counting hold from ``clk`` edge 20 after the last
  AHB reset (run record of the interface figures).
- Lane tree: a chain of root buffers brings the register mean to the fixed
  lane budget, and the lane's ECO ends with a round of faster flavours on
  paths under 5 ps of setup.
- Top trunk: a clock gate whose own lane holds none of its registers moves
  to them, which brought the loop settings' registers from 840 ps of clock
  insertion back under the limit.

It is still not signed off: the sign-off command's IR check of the top stays
open under its ``tool:`` row, where the project's estimate reads 1.88% on
VDD and 1.74% on VSS.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-off of the lane on a clean clone (``--record``)
     - SIGNOFF PASS (+9.7 ps, +8.9 ps)
   * - sign-off of the top on the same clone (``--record``)
     - SIGNOFF OPEN on ir alone (+7.4 ps, +5.7 ps)
   * - ``make checks`` on the same clone
     - pass: scan shift, four-state reset run, equivalence of both levels,
       flat timing at SS and FF in both modes, area figures
   * - ``make handoff`` on the same clone
     - pass

Not run for this release: ``signoff run --release`` and ``.ci/run`` by
hand.

Release 1.5
-----------

Release 1.5 hands getafe-trc over from the lane ``lane_v22b`` and the top
``top_vB4``, both built anew from a clean checkout with ``make`` and signed
off there (run record *Sign-off of the closing build*).

- Registers: the AHB-Lite registers are held on ``hclk`` and reset by
  ``hresetn`` alone, so register accesses no longer wait for the core and
  are served while it is in reset. Control values reach core-side shadows by
  a toggle over held data, and status, counters and the measured shift come
  back by a snapshot handshake. Table writes still wait for the core and are
  answered ERROR while it is in reset. The wait states and lags are in
  *getafe-trc interface*, section "Registers".
- Loop settings: the drift loop takes LOOP_ENABLE, GAIN and MIN_ENERGY at
  each swath's first beat, as the lanes take theirs, so a write or an AHB
  reset during a swath acts from the next swath.
- Test delay: a read that meets its pending write on one address is
  withheld, so a swath started right after a reset or a line error no longer
  trips the line store's same-address assertion.
- Lane clock budget: fixed at 236 ps within 8 ps, held in every instance by
  the flat run, with the top's taps balanced to it.
- Hand-off: the top's abstract and its timing models at SS, TT and FF join
  the lane's.
- Interface: the figures at the ports that were left open (power-up order,
  register lags, writes that meet a swath's first beat, the skip count and
  more) are measured and stated (run record of the interface figures).

It is still not signed off: the sign-off command's IR check of the top stays
open under its ``tool:`` row, where the project's estimate reads 1.66% on
VDD and 1.73% on VSS.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-off of the lane on a clean clone (``--record``)
     - SIGNOFF PASS (+7.6 ps, +8.2 ps)
   * - sign-off of the top on the same clone (``--record``)
     - SIGNOFF OPEN on ir alone (+4.3 ps, +5.6 ps)
   * - ``make checks`` on the same clone
     - pass: scan shift, four-state reset run, equivalence of both levels,
       flat timing at SS and FF in both modes, area figures

Both final DEFs of the clone are those of the in-tree build. ``make
handoff`` gathered the views on the clone. Not run for this release:
``signoff run --release`` and ``.ci/run`` by hand.

Release 1.4
-----------

Release 1.4 hands getafe-trc over from the lane ``lane_v21`` and the top
``top_v38c``, both built anew and signed off from a clean checkout of
``6db346f`` with ``make signoff SIGNOFF_FLAGS=--record``. The RTL is
that of 1.2, and the lane is that of 1.3.

- Scan outputs: every top ``scan_out`` bit passes an AND with ``scan_en``
  ahead of its port buffer, so the pins read 0 in func mode, and each lane
  chain's gate is followed by a hold buffer. The lanes' scan outputs now
  keep 31.9 ps or more of their hold budget in flat timing at FF, where 1.3
  left 6.2 ps.
- Top ECO: a last round on wires extracted once more, counted from the
  register that the final stage picks, gives lane inputs short of their
  setup margin faster flavours and mends the last hold misses; useful skew
  leaves registers on port paths alone, which sign-off holds within 5% of
  the period of their mean.
- Checks: the floorplan check, the scan shift check and the routed gate
  follow a chain through a scan output gate whose B pin is on ``scan_en``;
  the flat run judges the scan outputs in shift mode.

It is still not signed off: the sign-off command's IR check of the top stays
open under its ``tool:`` row, where the project's estimate reads 1.70% on
both rails.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
       ``6db346f``
     - lane SIGNOFF PASS (+9.4 ps, +5.6 ps); top SIGNOFF OPEN on ir alone
       (+7.2 ps, +8.4 ps); both final DEFs as in-tree; own checks pass, flat timing passes at
       SS and FF in both modes

``.ci/run`` passed in a clean clone with an empty home folder (33 minutes).
Not run for this release: ``signoff run --release``.
The hand-off views were gathered by ``make handoff`` from the in-tree build,
whose final DEFs are those of the clean checkout.

Release 1.3
-----------

Release 1.3 hands getafe-trc over from the lane ``lane_v21`` and the top
``top_v37``, both built anew and signed off from a clean checkout of
``3119048`` with ``make signoff SIGNOFF_FLAGS=--record``. The RTL is
that of 1.2.

- Lane port budgets: the stream and scan inputs now hold -25 ps and the
  north outputs -60 ps at FF, which closes both margin rows in the flat run
  (32.7 and 36.8 ps at the worst lane).
- Lane layout: a strap pair beside each lookup bank's side without pins, a
  buffer put back on any port that the timing repair leaves meeting logic,
  and macro clocks kept within 45 ps of the latest register.
- Top ECO: every cell of a lane's clock leg may be chosen again and trimmed
  by threshold flavour on the routed wires (lane clock pins 3.8 ps apart),
  registers whose clock comes far earlier than their launch's get a delay
  buffer, and the scan enable spine gets a repeater wherever two stand over
  80 um apart.

It is still not signed off: the sign-off command's IR check of the top stays
open under its ``tool:`` row, and the scan outputs' hold margin in lanes 0 to
2 stays at 6.2 ps against the 20 ps aimed for.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
       ``3119048``
     - lane SIGNOFF PASS (+9.4 ps, +5.6 ps); top SIGNOFF OPEN on ir alone
       (+9.1 ps, +4.1 ps); both final DEFs as in-tree; own checks pass,
       flat timing passes at SS and is open at FF only on the scan outputs'
       margin row
   * - CI's routed gate, floorplan checks and early runs, in-tree
     - pass, no finding

``.ci/run`` passed in a clean clone with an empty home folder (33 minutes).
Not run for this release: ``signoff run --release``.
The hand-off views were gathered by ``make handoff`` from the in-tree build,
whose final DEFs are those of the clean checkout.

Release 1.2.1
-------------

Release 1.2.1 differs from 1.2 in the top's wires alone. The top's ECO now
routes again every net on which the router's wiring check finds a fault.
On ``top_v26b`` that was one ring in the M2 wires of a scan enable leaf
net, which CI's routed gate failed. The top is now ``top_v30``, in which 17
of 43,232 nets have other wires, and the lane is ``lane_v13`` as before.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/trc_top.toml --record``
     - SIGNOFF OPEN, 28 checks pass; ir open under its ``tool:`` row;
       setup +1.8 ps, hold +4.7 ps
   * - ``make signoff`` on a clean checkout of ``1fd3fba``
     - lane SIGNOFF PASS, top SIGNOFF OPEN on ir alone, both record checks
       pass, both final DEFs as in-tree; own checks pass, flat timing open
       at FF only under three port-margin rows
   * - CI's routed gate, top
     - 30 results, no finding

Every figure of the closing build in 1.2 stands, apart from the flat run's
sixth hold path at FF (6.34 ps). ``make handoff`` gathered the views from
the in-tree build of these layouts.

Release 1.2
-----------

Release 1.2 hands getafe-trc to chip integration from the lane ``lane_v13``
and the top ``top_v26b``, rebuilt from an empty build folder at ``725a0f1``
and recorded at ``9f922a8``, whose clean checkout ran ``make signoff``. The
lane is the one of 1.0 and 1.1. The top changes in two ways:

- Every gradient hop registers its own lane's words before its adder, so a
  lane's ``grad_`` port reaches only a flop. The reduction takes one more
  cycle, and the new shift reaches the lanes 51 cycles after a line's last
  gradient sum, against the 64 allowed.
- The top's ECO judges every lane pin against the lane budgets as the flat
  run does, repairs a setup shortfall through a max delay on its paths, and
  chooses each lane's leaf for the clock arrival at FF as well as at SS.

It is still not signed off: the sign-off command's IR check of the top stays
open under its ``tool:`` row, and three of the flat run's lane port margins
stay under 20 ps.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/trc_lane.toml --record``
     - SIGNOFF PASS, 28 checks; setup +3.9 ps, hold +8.2 ps
   * - ``signoff run signoff/trc_top.toml --record``
     - SIGNOFF OPEN, 28 checks pass; ir open under its ``tool:`` row;
       setup +1.8 ps, hold +4.7 ps
   * - own checks
     - pass; flat timing PASS at SS, open at FF only under three
       port-margin rows

``make signoff`` on the clean checkout of ``9f922a8`` gave the same
verdicts, passed both record checks and rebuilt both final DEFs byte for
byte. The run record *Sign-off of the closing build* holds the report
lines. The hand-off views are the same kinds as in 1.0; ``make handoff``
gathered them from the in-tree build of the same layouts.

Figures of the closing build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - flat setup and hold, every lane instance
     - +3.50 ps at SS, +5.70 ps at FF
   * - die pin to lane clock pins
     - 310.3 to 317.2 ps at SS
   * - lane register mean latency
     - 218.9 to 221.1 ps (budget 190 to 250 ps)
   * - flat insertion, skew in a lane, skew between partitions
     - 562.0 ps, 38.5 ps, 23.3 ps
   * - hold buffers, SLVT
     - lane 4.13%, top 3.66%, all 4.09%; SLVT 8.7% in all
   * - static IR drop
     - lane 0.73%; top 1.76% VDD and 1.72% VSS (own estimate)
   * - top power at TT on the workload
     - 998.5 mW

What stays open
~~~~~~~~~~~~~~~

- **The sign-off command's IR check of the top**, which loads each lane at a
  single node, reads 4.95% on VDD and 5.19% on VSS again with version 1.6d.
  The project's own estimate stands in.
- **Lane port budget margins** at FF: the north outputs' hold (-26.0 ps at
  lane 4), the scan outputs' hold (3.3 ps at lane 0) and the stream inputs'
  hold of lanes 3 and 4 (19.1 ps). The flat timing meets setup and hold in
  every lane instance. Widened lane budgets under an ECO that balances the
  trunk's legs both ways closed the first and the last in a trial build
  (``top_v28``), which then broke the top's func-mode budget on the scan
  outputs (run record of the lane port margins).

What was not run
~~~~~~~~~~~~~~~~

As for 1.0: no gate-level simulation with back-annotated delays, no dynamic
IR analysis, and every figure through the typical-only SRAM models is an
estimate.

Release 1.1
-----------

Release 1.1 hands getafe-trc to chip integration from the lane ``lane_v13``
and the top ``top_v21``, rebuilt from a clean checkout of the release commit
``3ead456``. The lane is the one of release 1.0. The top keeps the routed
database of 1.0 and ends in a new ECO, which brings the top's clock taps back
to their target on the extracted wires and reads the constraints after the
parasitics (run record of the top's tap delays). Its setup miss of 1.0 is
closed. It is still not signed off, since the sign-off command's IR check of
the top stays open.

.. list-table::
   :header-rows: 1

   * - run on the clean checkout of ``3ead456``
     - result
   * - ``make signoff``, lane
     - SIGNOFF PASS, 28 checks
   * - ``make signoff``, top
     - SIGNOFF OPEN, 28 checks pass; ir open under its ``tool:`` row (see below)
   * - ``make signoff``, own checks
     - pass; flat timing open only on three port-margin rows
   * - ``signoff run signoff/trc_lane.toml --release``
     - SIGNOFF PASS
   * - ``signoff run signoff/trc_top.toml --release``
     - SIGNOFF FAIL, 28 checks pass; ir fails, since the release bars leave
       nothing open

The run record *Sign-off of the closing build* holds the report lines. The
hand-off views are the same kinds as in 1.0. ``make handoff`` gathered them
from the in-tree build at ``3ead456``, whose final DEFs the clean rebuild
reproduced byte for byte.

Figures of the closing build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
     - OPEN on the IR check only; setup +0.2 ps, hold +6.1 ps
   * - flat setup and hold, every lane instance
     - +3.50 ps at SS, +6.35 ps at FF
   * - die pin to lane clock pins
     - 309.8 to 312.3 ps at SS
   * - lane register mean latency
     - 218.8 to 220.9 ps (budget 190 to 250 ps)
   * - flat insertion, skew in a lane, skew between partitions
     - 555.0 ps, 38.5 ps, 20.4 ps
   * - hold buffers, SLVT, lane utilization
     - 4.21% in all, 9.1% in all, 67.4%
   * - static IR drop
     - lane 0.73%; top 1.60% VDD and 1.57% VSS (own estimate)

What stays open
~~~~~~~~~~~~~~~

- **The sign-off command's IR check of the top** loads each lane at a single
  node and reads 4.95% on VDD and 5.19% on VSS. The project's own
  estimate stands in.
- **Lane port budget margins.** The north outputs, the scan outputs' hold
  and lane 4's north inputs (404.5 ps against 420 ps) keep less than the
  20 ps that the budgets aim for, though the flat timing meets setup and
  hold everywhere. A rebuild of both levels with a 460 ps north input budget
  was not kept (run record of the top's tap delays).
- **Thin setup margin of the top.** The stream input of lane 4 has 0.2 ps in
  sign-off's extraction and 7.3 ps in the flow's.

What was not run
~~~~~~~~~~~~~~~~

As for 1.0: no gate-level simulation with back-annotated delays, no dynamic
IR analysis, and every figure through the typical-only SRAM models is an
estimate.

Release 1.0
-----------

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
~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~

- No gate-level simulation with back-annotated delays; the sign-off command's
  own gate-level runs are zero-delay.
- No power-aware or dynamic IR analysis; the IR figures are static.
- The SRAM macros have typical-only Liberty and no layout, so every timing
  figure through them is an estimate and the GDS holds no SRAM geometry.
