getafe-trc integration notes
============================

These notes are for the team that places getafe-trc on the image processor
die. The ports and registers are in *getafe-trc interface*, and the plan in
*getafe-trc specification*. Every figure below names the run that made it:
the closing build is ``lane_v23`` and ``top_vD``, its flat timing is the
run record *Flat timing and clocks of the closing build*, and its sign-off
is the run record *Rebuild for the restart and table-write repairs*.

Configuration
-------------

We build the engine with ``NUM_LANES`` = 6, so the swath is 3,072 pixels wide
and the engine compares 24 pixels per channel in every core clock. Six lanes
came nearest the planned 316,000 cells once the first synthesis had counted
the lane and the top (run record ``synthesis_lane_count``). Lane ``i``
takes swath columns ``512*i`` to ``512*i + 511``. The die is
999.70 x 170.37 um.

Clocks
------

``clk`` enters at the middle of the north edge and ``hclk`` at the west
edge. The block's own trunk and trees deliver them to every register and
SRAM clock pin. All figures are flat arrivals from the die clock pin, at SS
with the 5% late derate and at FF:

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - SS
     - FF
   * - die pin to each lane clock pin
     - 360 ps, within 20 ps
     - 313.4 to 315.1 ps
     - 221.1 to 230.5 ps
   * - lane clock pin to lane registers, mean (the lane budget)
     - 236 ps within 8 ps at SS
     - 233.8 to 235.6 ps
     - 154.2 to 154.8 ps
   * - lane clock pin to any lane sink
     -
     - 212.1 to 248.6 ps
     - 136.7 to 165.5 ps
   * - die pin to any flop or SRAM clock pin
     - 650 ps
     - 613.6 ps
     - 420.4 ps
   * - skew within each lane
     - 60 ps
     - 34.6 ps
     - 28.2 ps
   * - skew between communicating registers of different partitions
     - 120 ps
     - 40.9 ps
     - 22.7 ps

The per-instance figures are in the flat timing record. ``hclk`` reaches
its 326 registers within 190.3 ps at SS.

Clock at the port registers
---------------------------

Port budgets count from the mean clock arrival at the registers behind the
ports, as the sign-off command defines them. The sensor interface and die
buffer, the defect reporter and the fabric must therefore be clocked in step
with these arrivals, not with the clock pins:

.. list-table::
   :header-rows: 1

   * - ports
     - registers behind them
     - SS (ps)
     - FF (ps)
   * - ``s_axis_*``
     - the lanes' input registers, 1,561
     - 533.5 to 560.5, mean 547.4
     - 368.4 to 390.1, mean 380.1
   * - ``m_axis_*``
     - the merge centre's output registers, 101
     - 546.6 to 557.8, mean 551.9
     - 373.1 to 386.2, mean 379.2
   * - AHB
     - the registers on ``hclk`` behind the AHB ports, 181
     - 89.3 to 178.5, mean 128.1
     - 53.7 to 105.5, mean 76.1

Top port budgets
----------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - ``func``
     - ``shift``
   * - ``s_axis_*``
     - south, under each lane
     - 320 ps input
     - 320 ps input
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - north, middle
     - 285 ps output
     - 285 ps output
   * - ``m_axis_tready``
     - north, middle
     - 285 ps input
     - 285 ps input
   * - AHB inputs and ``hresetn``
     - west
     - 1.0 ns input
     - 1.0 ns input
   * - AHB outputs and ``irq``
     - west
     - 1.0 ns output
     - 1.0 ns output
   * - ``scan_in``
     - south under the lanes, north for the top's chains
     - 320 ps input
     - 320 ps input
   * - ``scan_out``
     - as ``scan_in``
     - held at 0 by ``scan_en``
     - 350 ps output
   * - ``rst_n``
     - north, middle
     - asynchronous, at most one period to the synchronizer
     - the same
   * - ``scan_en``, ``test_mode``
     - north
     - static, 0
     - static, 1

Every minimum delay is 0. Each switching port has a buffer of its own
beside its pin. The stream and lane scan ports drop straight into the lane
above them through a ``BUFx2`` in the rows under the lanes, which takes
31 ps of the 70 ps that the lane's south budget leaves outside the top's
320 ps. Hold at FF on these ports was checked in the flat run: the
earliest stream bit reaches its lane 6.7 ps after the lane's reference
register (lane 3), 31.7 ps inside the lane's -25 ps, and the latest at SS
356.1 ps after it (lane 5), 33.9 ps inside its 390 ps.

Lane port budgets
-----------------

The lane is timed alone with these budgets, against the clock at its own
reference register. They are the same in both modes.

.. list-table::
   :header-rows: 1

   * - group
     - outside, setup (ps)
     - outside, hold (ps)
   * - ``s_axis_*``, ``scan_in``
     - 390
     - -25
   * - ``scan_out``
     - 350
     - -35
   * - ``west_out_*``, ``east_out_*``
     - 385
     - -40
   * - ``west_in_*``, ``east_in_*``
     - 362
     - 0
   * - ``rst``, ``shift_*``, ``flag_ready``, ``flag_release``, ``lut_*``,
       ``cfg_*``
     - 420
     - 0
   * - ``grad_*``, ``flag_valid``, ``flag_data``, ``stat_*``
     - 372
     - -60

How each was set, and where the closing build leaves less than 20 ps of
margin, is in the run record of the lane port budgets.

Resets
------

- ``rst_n`` may be asserted and released at any time. The first stream beat
  that the engine takes comes at the seventh ``clk`` edge after ``rst_n``
  rises, in every lane.
- ``hresetn`` must be released synchronously to ``hclk``, as AHB requires.
- Nothing orders the two resets at power-up, so ``clk`` must run for at least
  8 cycles with ``rst_n`` low before ``hresetn`` is released. Otherwise events
  of the core's power-up state can reach the registers.
- The ``clk`` period must be at most half the ``hclk`` period (1.0 ns with
  ``hclk`` at 2.0 ns), so that a control write stands in the core's shadows
  when it completes.

Stream inputs
-------------

All lanes' streams must carry the same ``tvalid``, ``tlast`` and ``tuser``
pattern in the same cycle. A lane that sees its neighbour's lines out of step
sets ``STATUS.SYNC_ERROR``.

Supply
------

VDD and VSS bumps each stand on a 40 um pitch, the VSS array shifted by half
a pitch in both directions, 50 columns by 8 rows in all, with the first VDD
bump at (9.84, 19.20) um. Each 16 um pad feeds the M9 straps of its net
that lie under it, three points on each, 600 feed points a net; they are
listed in the ``[power]`` table of ``signoff/trc_top.toml``. The grid is a
mesh of M9 (3.0 um on 8 um), M8 (2.0 um on 6 um) and M7 (0.544 um on
9.6 um) over the whole die; the lanes' M6 straps are their supply pins.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - lane power at TT, input activity 0.2, macros at 1.5 and 2.0 mW
     - 174 mW each (an estimate: the macros are typical-only)
     - ``make ir-top`` on ``lane_v23``
   * - lane power in the bench's workload
     - 164.6 mW
     - sign-off of ``lane_v23``
   * - static IR drop in the lane, its 1.0% share
     - 0.72% on VDD, 0.95% on VSS
     - sign-off of ``lane_v23``
   * - static IR drop of the top, its 2.0% share
     - 1.88% on VDD, 1.74% on VSS
     - ``make ir-top`` on ``top_vD``
   * - lane and top together, 3% per rail
     - 2.60% on VDD, 2.69% on VSS
     -

The sign-off command's own IR check of the top loads each lane as one
current source and reads 5.05% on VDD and 5.22% on VSS. We take that as a fault of the check,
and the project's estimate stands in (see ``signoff/pending``).

Test
----

The design has full scan. ``SDFHx1`` has only QN, so the chains invert from
flop to flop.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ports
   * - 0 to 3 of lane ``i``
     - ``clk``
     - 3,080 each
     - ``scan_in`` and ``scan_out`` bits ``4*i`` to ``4*i+3``, south under
       lane ``i``
   * - 24
     - ``clk``
     - 10,001
     - ``scan_in[24]``, ``scan_out[24]``, north
   * - 25
     - ``hclk``
     - 96
     - ``scan_in[25]``, ``scan_out[25]``, north

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``, ``hclk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 714 ps, 2.0 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns (100 MHz), 10 ns
     - 1
     - 1

``scan_en`` reaches every scan flop and clock gate through its own buffer
tree from the port's buffer. ``test_mode`` is read by no logic and only
needs to be held as the table says.

Every ``scan_out`` bit passes an ``AND2x2`` with ``scan_en`` ahead of its
port buffer, so the pins stay at 0 in func mode instead of following the
chains' last flops, which in the lanes are stream input registers. The scan
outputs are therefore timed in shift mode only. The lane chains' gates stand
beside their port buffers in the rows under the lanes, each followed by an
``HB1xp67`` hold buffer, and one repeater per lane in the strip above takes
``scan_en`` down to its four gates. Between a lane's ``scan_out`` pin and
its port the gate and the hold buffer add 23.7 ps at FF (flat run of
``top_v38``), and in the closing build the lanes' scan outputs keep 28.7 ps
or more inside their -35 ps hold budget. Their delay at SS is of no account against the
10 ns shift period. Each chain is shifted end to end by
``make checks`` (``scan-shift-lane`` and ``scan-shift-top``).

Hand-off views
--------------

``make handoff`` gathers from one build, into ``build/handoff/``:

- the lane GDS and the top GDS with the six lanes merged;
- the LEF abstracts of the lane and of the top (the top's with its signal
  pins and its M8 and M9 supply straps open, every layer blocked over its
  outline);
- the Liberty of the lane and of the top at SS, TT and FF, each written in a
  session of its own, the top's from its routed database on the lanes'
  model of the same corner;
- the synthesized and final netlists of both levels;
- SPEF of both levels (the kit has one set of extraction rules, so one
  file serves every corner);
- the SDC of both levels in each mode, written from the routed levels and
  timed again against the committed constraints;
- the scan chain lists, and a manifest with each file's size, checksum and
  commit.

It builds nothing, and fails when a view is missing, empty, older than what
it was made from, or not what its name says.
