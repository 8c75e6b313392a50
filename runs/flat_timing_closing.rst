Flat timing and clocks of the closing build
===========================================

``make flat-timing`` reads the routed top (``top_vD``) and six copies of
the routed lane (``lane_v23``) with their own extracted parasitics, in one
session for each corner and mode, at SS with the 5% late derate and at FF.
It judges setup and hold, skew within each lane, insertion from the die
clock pin, the lane clock-latency budget, skew between communicating
registers of different partitions and the lane port budget margins. The
figures below are from the ``make checks`` of the closing build on its
clean clone (run record of the rebuild for the restart and table-write
repairs). The flow's extraction is used here.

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
     - 314.6 / 221.1
     - 212.7 to 247.3
     - 234.4 / 154.3
     - 34.6 / 28.2
     - 562.0 / 386.1
     - 5.01
     - 9.54
   * - ``u_lane_1``
     - 315.1 / 224.4
     - 213.8 to 248.4
     - 235.5 / 154.8
     - 34.6 / 28.2
     - 563.6 / 389.9
     - 5.01
     - 9.54
   * - ``u_lane_2``
     - 314.0 / 223.3
     - 214.0 to 248.6
     - 235.6 / 154.8
     - 34.6 / 28.2
     - 562.6 / 388.8
     - 5.01
     - 9.54
   * - ``u_lane_3``
     - 314.2 / 230.5
     - 212.1 to 246.7
     - 233.8 / 154.3
     - 34.6 / 28.2
     - 560.9 / 395.5
     - 5.01
     - 9.54
   * - ``u_lane_4``
     - 314.6 / 229.3
     - 212.2 to 246.8
     - 233.8 / 154.2
     - 34.6 / 28.2
     - 561.4 / 394.2
     - 5.01
     - 9.54
   * - ``g_lane_5.u_lane_5``
     - 313.4 / 223.7
     - 212.5 to 247.1
     - 234.1 / 154.2
     - 34.6 / 28.2
     - 560.5 / 388.7
     - 5.01
     - 9.54

Limits: skew within a lane 60 ps, insertion 650 ps, lane clock pins within
360 ps and 20 ps of each other, lane register mean 236 ps within 8 ps at SS.
The latency range counts the macros' clock pins, which are hung about 2 ps
ahead of the registers on average.

.. code-block:: text

   FLAT SS insertion_clk: 84540 sinks, latest 613.6 ps at u_merge_centre.u_fifo.g_entry[19].value[25]$_DFF_P_/CLK (at most 650)
   FLAT FF insertion_clk: 84540 sinks, latest 420.4 ps at u_merge_centre.u_fifo.g_entry[19].value[25]$_DFF_P_/CLK (at most 650)
   FLAT SS partition_skew: 3811 register pairs, worst -40.9 ps from g_hop[3].u_merge_hop.u_own.credit$_DFF_P_/CLK (top) to u_lane_3/flag_ready_q$_DFF_P_/CLK (u_lane_3) (at most 120)
   FLAT FF partition_skew: 3811 register pairs, worst -22.7 ps from g_hop[3].u_merge_hop.u_own.credit$_DFF_P_/CLK (top) to u_lane_3/flag_ready_q$_DFF_P_/CLK (u_lane_3) (at most 120)

Lane port budget margins
------------------------

Hold at FF, the margin of the worst pin of each group against the lane's
budget (20 ps asked), in func mode but for the scan outputs, which the top
gates off in func mode and which are judged in shift mode. Setup margins at
SS are 30.0 ps or more.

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
     - 40.0
     - 36.7
     - 37.5
     - 31.7
     - 32.7
     - 37.6
   * - scan outputs (-35 ps), shift mode
     - 57.8
     - 43.1
     - 42.3
     - 35.7
     - 34.7
     - 30.0
   * - halo inputs (0 ps)
     - 76.5
     - 72.2
     - 79.0
     - 72.1
     - 68.3
     - 92.4
   * - halo outputs (-40 ps)
     - 41.7
     - 48.6
     - 26.2
     - 38.5
     - 50.8
     - 40.2
   * - north inputs (0 ps)
     - 43.5
     - 41.3
     - 39.6
     - 45.7
     - 49.0
     - 42.1
   * - north outputs (-60 ps)
     - 27.9
     - 31.9
     - 30.6
     - 31.1
     - 29.7
     - 37.6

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
     - 533.5 to 560.5, mean 547.4
     - 368.4 to 390.1, mean 380.1
   * - ``m_axis_*`` (the merge centre's output registers)
     - 101
     - 546.6 to 557.8, mean 551.9
     - 373.1 to 386.2, mean 379.2
   * - AHB (on ``hclk``)
     - 181
     - 89.3 to 178.5, mean 128.1
     - 53.7 to 105.5, mean 76.1

Verdicts and worst paths
------------------------

.. code-block:: text

   FLAT TIMING PASS SS
   FLAT TIMING PASS FF
   FLAT TIMING PASS SS
   FLAT TIMING PASS FF

   FLAT SS setup: WNS 5.01 ps from u_lane_2/u_front.u_interp.fraction_x[1][2][2]$_DFFE_PP_/QN to u_lane_2/u_front.u_interp.g_channel[1].g_pixel[2].u_top.y[15]$_DFF_P_/D
   FLAT FF hold: WNS 6.24 ps from u_control.u_event_snapshot.pending_drops[18]$_DFF_P_/QN to u_control.u_event_snapshot.pending_drops[17]$_DFF_P_/SI
   FLAT SS hold: WNS 25.75 ps from u_lane_3/u_front.west_out_data[1]$_DFFE_PP_/QN to u_lane_3/u_front.west_out_data[51]$_DFFE_PP_/SI
   FLAT FF setup: WNS 186.71 ps from s_axis_tuser[6] to centre_lane_first$_DFF_P_/D

Area shares
-----------

``make figures`` in the same ``make checks``:

.. code-block:: text

   PASS hold_share_lane: 4.45% (5248 buffers, 427.9 of 9617.4 um2; under 7)
   PASS hold_share_top: 4.22% (4917 buffers, 298.4 of 7068.4 um2; under 7)
   PASS hold_share_all: 4.42% (6 lanes and the top, 2865.6 of 64773.1 um2; under 7)
   PASS slvt_share_lane: 8.8% of 60829 cells (at most 28)
   PASS slvt_share_top: 17.6% of 42218 cells (at most 28)
   PASS slvt_share_all: 9.7% of 407192 cells in 6 lanes and the top (at most 28)
   PASS lane_utilization: 67.3% of a 158.44 x 148.23 um core (at least 66)
