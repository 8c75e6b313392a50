Flat timing and clocks of the closing build
===========================================

``make flat-timing`` reads the routed top (``top_v37``) and six copies of
the routed lane (``lane_v21``) with their own extracted parasitics, in one
session for each corner and mode, at SS with the 5% late derate and at FF.
It judges setup and hold, skew within each lane, insertion from the die
clock pin, the lane clock-latency budget, skew between communicating
registers of different partitions and the lane port budget margins. The
flow's extraction is used here; sign-off's own extraction of the top puts its
registers' clock about 10 ps later (run record of the top's tap delays).

Every lane instance
-------------------

Func mode. Setup and latency at SS, hold at FF, each instance's worst path
ending inside it or leaving it.

.. list-table::
   :header-rows: 1

   * - instance
     - clock pin SS / FF (ps)
     - latency SS (ps)
     - register mean SS / FF (ps)
     - skew SS / FF (ps)
     - insertion SS / FF (ps)
     - setup SS (ps)
     - hold FF (ps)
   * - ``u_lane_0``
     - 315.1 / 222.6
     - 188.5 to 225.8
     - 212.3 / 141.9
     - 37.3 / 29.6
     - 540.9 / 377.8
     - 4.00
     - 5.77
   * - ``u_lane_1``
     - 316.7 / 225.4
     - 188.3 to 225.7
     - 212.1 / 141.8
     - 37.3 / 29.6
     - 542.3 / 380.5
     - 4.00
     - 5.77
   * - ``u_lane_2``
     - 316.9 / 225.5
     - 188.4 to 225.7
     - 212.2 / 141.8
     - 37.3 / 29.6
     - 542.6 / 380.6
     - 4.00
     - 5.77
   * - ``u_lane_3``
     - 318.9 / 229.6
     - 187.7 to 225.0
     - 211.5 / 141.6
     - 37.3 / 29.6
     - 543.9 / 384.5
     - 4.00
     - 5.77
   * - ``u_lane_4``
     - 316.6 / 230.4
     - 187.3 to 224.6
     - 211.1 / 141.5
     - 37.3 / 29.6
     - 541.3 / 385.2
     - 4.00
     - 5.77
   * - ``g_lane_5.u_lane_5``
     - 316.6 / 228.5
     - 186.4 to 223.7
     - 210.2 / 141.2
     - 37.3 / 29.6
     - 540.3 / 383.0
     - 4.00
     - 5.77

Limits: skew within a lane 60 ps, insertion 650 ps, lane clock pins within
360 ps and 20 ps of each other, lane register mean 190 to 250 ps at SS. The
latency range counts the macros' clock pins, which are hung about 12 ps
ahead of the registers. The latest clock pin of the whole block is 562.2 ps
at SS (a merge hop register in the top) and 385.2 ps at FF (a lane's
window). Skew between communicating registers of different partitions is
at most 25.7 ps at SS and 19.1 ps at FF over 3,811 pairs (limit 120 ps). The
lane's own interpolator path sets setup in all six instances, and the worst
hold path of the whole block is the fabric chain's scan input into the
interrupt synchronizer at FF, +3.49 ps.

Lane port budget margins
------------------------

Hold at FF, func mode, the margin of the worst pin of each group against the
lane's budget (20 ps asked). Setup margins at SS are all over 20 ps.

.. list-table::
   :header-rows: 1

   * - group
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
   * - stream and scan inputs (-25 ps)
     - 39.2
     - 36.7
     - 36.6
     - 33.3
     - 32.7
     - 34.7
   * - scan outputs (-35 ps)
     - 6.2
     - 8.7
     - 8.8
     - 32.6
     - 43.2
     - 23.9
   * - halo inputs (0 ps)
     - 80.3
     - 71.3
     - 73.7
     - 70.5
     - 73.2
     - 75.8
   * - halo outputs (-40 ps)
     - 52.7
     - 56.2
     - 38.6
     - 44.1
     - 57.2
     - 51.2
   * - north inputs (0 ps)
     - 36.2
     - 35.9
     - 35.0
     - 39.0
     - 39.0
     - 33.2
   * - north outputs (-60 ps)
     - 36.8
     - 41.4
     - 40.4
     - 37.2
     - 39.7
     - 44.1

Clock at the port registers
---------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - registers
     - clock at SS (ps)
     - clock at FF (ps)
   * - ``s_axis_*`` (the lanes' input registers)
     - 1,560
     - 514.7 to 541.8, mean 528.7
     - 356.4 to 379.8, mean 368.2
   * - ``m_axis_*`` (the merge centre's output registers)
     - 101
     - 514.5 to 526.1, mean 521.7
     - 354.0 to 365.5, mean 360.9
   * - AHB (on ``hclk``)
     - 87
     - 76.1 to 77.9, mean 77.1
     - 46.8 to 49.0, mean 47.9

Verdicts
--------

.. code-block:: text

   FLAT TIMING PASS SS
   FLAT TIMING OPEN FF: port_margin u_lane_0 scan_out*, u_lane_1 scan_out*, u_lane_2 scan_out* (flat_port_margin_scan_out)
   FLAT TIMING PASS SS                      (shift mode)
   FLAT TIMING OPEN FF: the same three rows (shift mode)

Setup, hold, skew, insertion, the lane budget and the skew between
partitions pass in every instance, at both corners and in both modes. The
one open item is the scan outputs' margin in lanes 0 to 2, under its row in
``signoff/pending`` (run records of the lane port margins and of the lane
rebuilt on the widened budgets).

Area shares
-----------

``make figures`` on the same build:

.. code-block:: text

   PASS hold_share_lane: 4.45% (5236 buffers, 432.9 of 9718.6 um2; under 7)
   PASS hold_share_top: 3.55% (3960 buffers, 237.7 of 6698.4 um2; under 7)
   PASS hold_share_all: 4.36% (6 lanes and the top, 2835.1 of 65010.2 um2; under 7)
   PASS slvt_share_lane: 7.9% of 61446 cells (at most 28)
   PASS slvt_share_top: 15.6% of 39139 cells (at most 28)
   PASS slvt_share_all: 8.6% of 407815 cells in 6 lanes and the top (at most 28)
   PASS lane_utilization: 67.7% of a 158.49 x 148.23 um core (at least 66)

Worst paths
-----------

.. code-block:: text

   SS setup  4.00 ps  u_lane_N/u_front.u_interp.fraction_y[1][2][3] -> u_lane_N/u_front.u_interp.g_channel[1].g_pixel[2].u_column.y[15]/D, all six lanes
   SS setup  5.21 ps  u_lane_N/u_front.u_interp.fraction_x[1][1][4] -> u_lane_N/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]/D
   SS hold  22.57 ps  scan_in[25] -> u_control.u_ahb_slave.u_irq_sync.stage1/SI
   FF setup 179.95 ps m_axis_tready -> u_merge_centre.m_axis_tdata[50]/D
   FF hold   3.49 ps  scan_in[25] -> u_control.u_ahb_slave.u_irq_sync.stage1/SI
   FF hold   5.77 ps  u_lane_N/u_diff.message[5][46] -> u_lane_N/u_diff.sum_high[5][22]/SI, all six lanes

These figures come from ``make signoff`` on a clean checkout of the closing
build (``3119048``), whose final DEFs and flat-timing lines are those of the
in-tree runs.
