Flat timing and clocks of the closing build
===========================================

``make flat-timing`` reads the routed top (``top_vB4``) and six copies of
the routed lane (``lane_v22b``) with their own extracted parasitics, in one
session for each corner and mode, at SS with the 5% late derate and at FF.
It judges setup and hold, skew within each lane, insertion from the die
clock pin, the lane clock-latency budget, skew between communicating
registers of different partitions and the lane port budget margins. The
figures below are from the ``make checks`` of the closing build (run record
of the closing build's sign-off); the same runs on the in-tree build gave
the same lines. The flow's extraction is used here.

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
     - 319.0 / 227.8
     - 204.8 to 247.2
     - 235.6 / 159.2
     - 42.4 / 32.9
     - 566.1 / 398.1
     - 1.96
     - 8.80
   * - ``u_lane_1``
     - 316.4 / 225.0
     - 206.7 to 249.1
     - 237.6 / 159.8
     - 42.4 / 32.9
     - 565.6 / 395.8
     - 1.96
     - 8.80
   * - ``u_lane_2``
     - 319.6 / 227.8
     - 206.8 to 249.2
     - 237.7 / 159.8
     - 42.4 / 32.9
     - 568.8 / 398.7
     - 1.96
     - 8.80
   * - ``u_lane_3``
     - 317.3 / 233.0
     - 204.8 to 247.2
     - 235.7 / 159.2
     - 42.4 / 32.9
     - 564.6 / 403.3
     - 1.96
     - 8.80
   * - ``u_lane_4``
     - 319.0 / 233.0
     - 204.9 to 247.3
     - 235.8 / 159.2
     - 42.4 / 32.9
     - 566.3 / 403.3
     - 1.96
     - 8.80
   * - ``g_lane_5.u_lane_5``
     - 316.3 / 225.3
     - 205.6 to 248.0
     - 236.4 / 159.3
     - 42.4 / 32.9
     - 564.3 / 395.7
     - 1.96
     - 8.80

Limits: skew within a lane 60 ps, insertion 650 ps, lane clock pins within
360 ps and 20 ps of each other, lane register mean 236 ps within 8 ps at SS.
The latency range counts the macros' clock pins, which are hung about 8 ps
ahead of the registers on average.

.. code-block:: text

   FLAT SS insertion_clk: 84533 sinks, latest 632.2 ps at u_loop_settings.data_out[1]$_DFF_P_/CLK (at most 650)
   FLAT FF insertion_clk: 84533 sinks, latest 443.1 ps at u_loop_settings.data_out[1]$_DFF_P_/CLK (at most 650)
   FLAT SS partition_skew: 3811 register pairs, worst -27.0 ps from g_spine[3].u_slice.stage[0][30]$_DFF_P_/CLK (top) to g_lane_5.u_lane_5/lut_data_q[30]$_DFF_P_/CLK (g_lane_5.u_lane_5) (at most 120)
   FLAT FF partition_skew: 3811 register pairs, worst -21.9 ps from u_lane_0/u_diff.message[0][0]$_DFF_P_/CLK (u_lane_0) to g_hop[0].u_grad_hop.g_delay.delay_data[0][0]$_DFF_P_/CLK (top) (at most 120)

Lane port budget margins
------------------------

Hold at FF, the margin of the worst pin of each group against the lane's
budget (20 ps asked), in func mode but for the scan outputs, which the top
gates off in func mode and which are judged in shift mode. Setup margins at
SS are 29.0 ps or more.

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
     - 36.6
     - 38.6
     - 36.2
     - 32.2
     - 32.2
     - 38.6
   * - scan outputs (-35 ps), shift mode
     - 43.2
     - 60.2
     - 50.6
     - 35.2
     - 35.2
     - 28.7
   * - halo inputs (0 ps)
     - 75.1
     - 79.2
     - 74.7
     - 73.2
     - 70.7
     - 83.7
   * - halo outputs (-40 ps)
     - 47.0
     - 47.6
     - 27.4
     - 40.9
     - 52.0
     - 42.9
   * - north inputs (0 ps)
     - 34.7
     - 38.1
     - 31.7
     - 37.2
     - 38.3
     - 40.3
   * - north outputs (-60 ps)
     - 36.7
     - 33.9
     - 36.7
     - 38.6
     - 37.6
     - 36.7

Clock at the port registers
---------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - registers
     - clock at SS (ps)
     - clock at FF (ps)
   * - ``s_axis_*`` (the lanes' input registers)
     - 1,561
     - 545.5 to 563.6, mean 554.9
     - 375.6 to 398.5, mean 388.1
   * - ``m_axis_*`` (the merge centre's output registers)
     - 101
     - 548.1 to 558.0, mean 553.1
     - 374.3 to 386.4, mean 380.8
   * - AHB (on ``hclk``)
     - 181
     - 94.1 to 197.6, mean 137.2
     - 58.2 to 116.7, mean 82.4

Verdicts and worst paths
------------------------

.. code-block:: text

   FLAT TIMING PASS SS
   FLAT TIMING PASS FF
   FLAT TIMING PASS SS
   FLAT TIMING PASS FF

   FLAT SS setup: WNS 1.96 ps from u_lane_2/u_front.u_interp.fraction_x[1][1][3]$_DFFE_PP_/QN to u_lane_2/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]$_DFF_P_/D
   FLAT FF hold: WNS 5.70 ps from g_spine[2].u_slice.stage[0][10]$_DFF_P_/QN to g_hop[1].g_pad.u_pad.stage[0][20]$_DFF_P_/SI
   FLAT SS hold: WNS 20.66 ps from g_spine[2].u_slice.stage[0][10]$_DFF_P_/QN to g_hop[1].g_pad.u_pad.stage[0][20]$_DFF_P_/SI
   FLAT FF setup: WNS 177.86 ps from s_axis_tuser[6] to centre_lane_first$_DFF_P_/D

Area shares
-----------

``make figures`` in the same ``make checks``:

.. code-block:: text

   PASS hold_share_lane: 4.19% (5072 buffers, 402.6 of 9597.3 um2; under 7)
   PASS hold_share_top: 5.13% (6032 buffers, 369.9 of 7206.0 um2; under 7)
   PASS hold_share_all: 4.30% (6 lanes and the top, 2785.5 of 64789.6 um2; under 7)
   PASS slvt_share_lane: 8.4% of 60267 cells (at most 28)
   PASS slvt_share_top: 20.0% of 44387 cells (at most 28)
   PASS slvt_share_all: 9.7% of 405989 cells in 6 lanes and the top (at most 28)
   PASS lane_utilization: 67.2% of a 158.49 x 148.23 um core (at least 66)
