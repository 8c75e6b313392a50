Flat timing and clocks of the closing build
===========================================

``make flat-timing`` reads the routed top (``top_v38c``) and six copies of
the routed lane (``lane_v21``) with their own extracted parasitics, in one
session for each corner and mode, at SS with the 5% late derate and at FF.
It judges setup and hold, skew within each lane, insertion from the die
clock pin, the lane clock-latency budget, skew between communicating
registers of different partitions and the lane port budget margins. The
figures below are from the ``make signoff`` on a clean checkout of
``6db346f`` (run record of the closing build's sign-off); the same runs on
the in-tree build gave the same lines. The flow's extraction is used here;
sign-off's own extraction of the top puts its registers' clock about 10 ps
later (run record of the top's tap delays).

Every lane instance
-------------------

Func mode. Setup and latency at SS, hold at FF, each instance's worst path
ending inside it.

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
     - 308.8 / 220.1
     - 186.4 to 223.7
     - 210.2 / 141.2
     - 37.3 / 29.6
     - 532.5 / 374.6
     - 4.00
     - 5.77
   * - ``u_lane_1``
     - 307.4 / 218.7
     - 187.7 to 225.0
     - 211.5 / 141.6
     - 37.3 / 29.6
     - 532.5 / 373.5
     - 4.00
     - 5.77
   * - ``u_lane_2``
     - 309.0 / 220.1
     - 187.7 to 225.1
     - 211.5 / 141.6
     - 37.3 / 29.6
     - 534.0 / 374.9
     - 4.00
     - 5.77
   * - ``u_lane_3``
     - 309.1 / 226.7
     - 186.4 to 223.7
     - 210.2 / 141.3
     - 37.3 / 29.6
     - 532.8 / 381.2
     - 4.00
     - 5.77
   * - ``u_lane_4``
     - 307.2 / 224.3
     - 186.5 to 223.8
     - 210.3 / 141.3
     - 37.3 / 29.6
     - 531.0 / 378.9
     - 4.00
     - 5.77
   * - ``g_lane_5.u_lane_5``
     - 307.3 / 220.0
     - 186.5 to 223.8
     - 210.3 / 141.4
     - 37.3 / 29.6
     - 531.1 / 374.7
     - 4.00
     - 5.77

Limits: skew within a lane 60 ps, insertion 650 ps, lane clock pins within
360 ps and 20 ps of each other, lane register mean 190 to 250 ps at SS. The
latency range counts the macros' clock pins, which are hung about 12 ps
ahead of the registers. The latest clock pin of the whole block is 567.0 ps
at SS (a drift loop divider register in the top) and 386.9 ps at FF (a merge
centre FIFO entry). Skew between communicating registers of different
partitions is at most 24.9 ps at SS and 21.5 ps at FF over 3,811 pairs
(limit 120 ps). The lane's own interpolator path sets setup inside all six
instances; the whole block's worst setup path is a drift loop divider's at
+3.74 ps, and its worst hold path the lane's own difference stage at FF,
+5.77 ps.

Lane port budget margins
------------------------

Hold at FF, the margin of the worst pin of each group against the lane's
budget (20 ps asked), in func mode but for the scan outputs, which the top
gates off in func mode and which are judged in shift mode. Setup margins at
SS are 33.3 ps or more.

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
     - 36.9
     - 38.0
     - 36.8
     - 32.0
     - 33.5
     - 37.1
   * - scan outputs (-35 ps), shift mode
     - 33.0
     - 31.9
     - 33.2
     - 68.5
     - 56.4
     - 45.7
   * - halo inputs (0 ps)
     - 76.7
     - 74.9
     - 72.6
     - 69.0
     - 74.2
     - 77.4
   * - halo outputs (-40 ps)
     - 56.9
     - 53.0
     - 36.9
     - 46.3
     - 58.5
     - 50.1
   * - north inputs (0 ps)
     - 36.0
     - 36.0
     - 43.4
     - 41.5
     - 42.9
     - 40.7
   * - north outputs (-60 ps)
     - 37.6
     - 39.4
     - 32.0
     - 32.4
     - 37.9
     - 36.4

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
     - 505.4 to 532.0, mean 519.1
     - 352.2 to 375.7, mean 362.6
   * - ``m_axis_*`` (the merge centre's output registers)
     - 101
     - 516.5 to 525.5, mean 520.6
     - 358.0 to 364.3, mean 361.7
   * - AHB (on ``hclk``)
     - 87
     - 70.9 to 72.7, mean 72.2
     - 43.6 to 45.4, mean 44.6

Verdicts
--------

.. code-block:: text

   FLAT TIMING PASS SS
   FLAT TIMING PASS FF
   FLAT TIMING PASS SS                      (shift mode)
   FLAT TIMING PASS FF                      (shift mode)

Setup, hold, skew, insertion, the lane budget, the skew between partitions
and every lane port margin pass in every instance, at both corners and in
both modes. The scan outputs' margin, open on ``top_v37`` at 6.2 ps, is
closed by the top's scan output gates (run record of the scan output gates).

Area shares
-----------

``make figures`` in the same ``make signoff``:

.. code-block:: text

   PASS hold_share_lane: 4.45% (5236 buffers, 432.9 of 9718.6 um2; under 7)
   PASS hold_share_top: 5.01% (5660 buffers, 341.3 of 6809.5 um2; under 7)
   PASS hold_share_all: 4.51% (6 lanes and the top, 2938.8 of 65121.3 um2; under 7)
   PASS slvt_share_lane: 7.9% of 61446 cells (at most 28)
   PASS slvt_share_top: 15.4% of 41067 cells (at most 28)
   PASS slvt_share_all: 8.7% of 409743 cells in 6 lanes and the top (at most 28)
   PASS lane_utilization: 67.7% of a 158.49 x 148.23 um core (at least 66)

The top's hold buffers count the 24 scan output delays with the repair's.

Worst paths
-----------

.. code-block:: text

   SS setup   3.74 ps  u_drift_loop.g_axis[3].u_divider.denominator[14] -> u_drift_loop.g_axis[3].u_divider.remainder[40]/D
   SS setup   3.88 ps  g_hop[4].u_grad_hop.out_data[2] -> g_hop[3].u_grad_hop.out_data[46]/D
   SS hold   25.55 ps  u_lane_N/u_front.east_out_data[79] -> u_lane_N/u_front.east_out_data[60]/SI
   FF setup 192.58 ps  m_axis_tready -> u_merge_centre.ev_trailer_drops[21]/D
   FF hold    5.77 ps  u_lane_N/u_diff.message[5][46] -> u_lane_N/u_diff.sum_high[5][22]/SI, all six lanes
