Flat timing and clocks of the closing build
===========================================

``make flat-timing`` reads the routed top (``top_v21``) and six copies of
the routed lane (``lane_v13``) with their own extracted parasitics, in one
session for each corner and mode, at SS with the 5% late derate and at FF.
It judges setup and hold, skew within each lane, insertion from the die
clock pin, the lane clock-latency budget, skew between communicating
registers of different partitions and the lane port budget margins. The
828 drivers without parasitics are the unused sum or carry outputs of full
adders, which drive no net. The flow's extraction is used here; sign-off's
own extraction of the top puts its registers' clock about 10 ps later (run
record of the top's tap delays).

Every lane instance
-------------------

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
     - 311.7 / 220.0
     - 192.9 to 231.4
     - 220.8 / 146.9
     - 38.5 / 34.6
     - 543.1 / 380.4
     - 3.50
     - 8.18
   * - ``u_lane_1``
     - 312.3 / 221.8
     - 192.9 to 231.4
     - 220.9 / 146.9
     - 38.5 / 34.6
     - 543.7 / 382.2
     - 3.50
     - 8.18
   * - ``u_lane_2``
     - 309.8 / 219.6
     - 192.9 to 231.4
     - 220.8 / 146.9
     - 38.5 / 34.6
     - 541.2 / 380.0
     - 3.50
     - 8.18
   * - ``u_lane_3``
     - 311.3 / 228.3
     - 191.0 to 229.5
     - 219.0 / 146.4
     - 38.5 / 34.6
     - 540.9 / 388.1
     - 3.50
     - 8.18
   * - ``u_lane_4``
     - 311.2 / 228.5
     - 190.9 to 229.4
     - 218.8 / 146.4
     - 38.5 / 34.6
     - 540.6 / 388.3
     - 3.50
     - 8.18
   * - ``g_lane_5.u_lane_5``
     - 311.2 / 219.6
     - 192.8 to 231.4
     - 220.8 / 146.9
     - 38.5 / 34.6
     - 542.6 / 380.0
     - 3.50
     - 8.18

Limits: skew within a lane 60 ps, insertion 650 ps, lane clock pins within
360 ps and 20 ps of each other, lane register mean 190 to 250 ps at SS.
The latest clock pin of the whole block is 555.0 ps at SS (a merge hop's
register in the top) and 388.3 ps at FF (a lane's halo store). Skew between
communicating registers of different partitions is at most 17.5 ps at SS
and 20.4 ps at FF over 3,915 pairs (limit 120 ps). The setup and hold
columns are each instance's worst path ending inside it or leaving it; the
lane's own interpolator path sets setup in all six. The worst hold path of
the whole block is the top's spine at FF, +6.35 ps.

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
     - 526.7 to 542.2, mean 532.3
     - 361.7 to 381.1, mean 369.1
   * - ``m_axis_*`` (the merge centre's output registers)
     - 101
     - 525.4 to 536.8, mean 529.5
     - 361.4 to 367.5, mean 365.5
   * - AHB (on ``hclk``)
     - 87
     - 73.3 to 74.9, mean 74.0
     - 44.3 to 46.3, mean 45.3

Verdicts
--------

.. code-block:: text

   FLAT TIMING PASS SS                      (shift mode)
   FLAT TIMING OPEN SS: port_margin north_outputs of lanes 0, 1 and 5, port_margin u_lane_4 north_inputs
   FLAT TIMING OPEN FF: port_margin scan_out* of lanes 0, 1, 2 and 5, north_outputs of all six
   FLAT TIMING OPEN FF: port_margin scan_out* of lanes 0, 1, 2 and 5 (shift mode)

Setup, hold, skew, insertion, the lane budget and the skew between
partitions pass in every instance, at both corners and in both modes. The
open items are lane port budget margins under 20 ps, each under its row in
``signoff/pending`` (run record of the lane port budgets).

Area shares
-----------

``make figures`` on the same build:

.. code-block:: text

   PASS hold_share_lane: 4.13% (4992 buffers, 399.1 of 9653.3 um2; under 7)
   PASS hold_share_top: 4.84% (5410 buffers, 326.3 of 6746.8 um2; under 7)
   PASS hold_share_all: 4.21% (6 lanes and the top, 2721.2 of 64666.6 um2; under 7)
   PASS slvt_share_lane: 8.0% of 60995 cells (at most 28)
   PASS slvt_share_top: 18.5% of 41573 cells (at most 28)
   PASS slvt_share_all: 9.1% of 407543 cells in 6 lanes and the top (at most 28)
   PASS lane_utilization: 67.4% of a 158.49 x 148.23 um core (at least 66)

Ten worst paths
---------------

Slack, start and end of the ten worst paths of each run. Six copies of one
lane path fill most of the setup lists.

Func mode at SS:

.. code-block:: text

   setup  1     3.50 ps  g_lane_5.u_lane_5/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> g_lane_5.u_lane_5/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  2     3.50 ps  u_lane_0/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_0/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  3     3.50 ps  u_lane_1/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_1/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  4     3.50 ps  u_lane_2/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_2/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  5     3.50 ps  u_lane_4/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_4/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  6     3.50 ps  u_lane_3/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_3/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  7     4.05 ps  g_lane_5.u_lane_5/u_front.u_interp.fraction_x[1][1][2]/QN
                         -> g_lane_5.u_lane_5/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]/D
   setup  8     4.05 ps  u_lane_0/u_front.u_interp.fraction_x[1][1][2]/QN
                         -> u_lane_0/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]/D
   setup  9     4.05 ps  u_lane_1/u_front.u_interp.fraction_x[1][1][2]/QN
                         -> u_lane_1/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]/D
   setup 10     4.05 ps  u_lane_2/u_front.u_interp.fraction_x[1][1][2]/QN
                         -> u_lane_2/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]/D
   hold   1    20.66 ps  u_loop_control.stage[1][32]/QN
                         -> g_hop[1].u_table_write.stage[0]/SI
   hold   2    22.34 ps  g_spine[2].u_slice.stage[0][115]/QN
                         -> g_spine[2].u_slice.stage[0][102]/SI
   hold   3    22.81 ps  u_drift_loop.g_axis[2].u_divider.remainder[18]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[18]/SI
   hold   4    23.35 ps  u_drift_loop.g_axis[3].u_divider.remainder[24]/QN
                         -> u_drift_loop.g_axis[3].u_divider.denominator[25]/SI
   hold   5    24.44 ps  g_spine[2].u_slice.stage[0][87]/QN
                         -> g_spine[2].u_slice.stage[0][97]/SI
   hold   6    24.56 ps  u_drift_loop.g_axis[0].u_divider.numerator[47]/QN
                         -> u_drift_loop.g_axis[0].u_divider.numerator[42]/SI
   hold   7    25.96 ps  u_lane_1/u_compactor.stat_skipped/QN
                         -> u_lane_1/u_compactor.g_entry[3].entry[1]/SI
   hold   8    25.96 ps  u_lane_0/u_compactor.stat_skipped/QN
                         -> u_lane_0/u_compactor.g_entry[3].entry[1]/SI
   hold   9    25.96 ps  g_lane_5.u_lane_5/u_compactor.stat_skipped/QN
                         -> g_lane_5.u_lane_5/u_compactor.g_entry[3].entry[1]/SI
   hold  10    25.96 ps  u_lane_2/u_compactor.stat_skipped/QN
                         -> u_lane_2/u_compactor.g_entry[3].entry[1]/SI

Func mode at FF:

.. code-block:: text

   setup  1   164.81 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[31]/D
   setup  2   165.05 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[2]/D
   setup  3   165.70 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[24]/D
   setup  4   166.49 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[27]/D
   setup  5   166.66 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[29]/D
   setup  6   171.51 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[22]/D
   setup  7   179.96 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[3]/D
   setup  8   180.88 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[12]/D
   setup  9   183.84 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer/D
   setup 10   186.53 ps  u_lane_1/u_front.u_interp.g_channel[0].g_pixel[3].u_bottom.base[3]/QN
                         -> scan_out[5]
   hold   1     6.35 ps  g_spine[2].u_slice.stage[0][115]/QN
                         -> g_spine[2].u_slice.stage[0][102]/SI
   hold   2     6.63 ps  u_drift_loop.g_axis[3].u_divider.remainder[24]/QN
                         -> u_drift_loop.g_axis[3].u_divider.denominator[25]/SI
   hold   3     6.79 ps  u_loop_control.stage[1][32]/QN
                         -> g_hop[1].u_table_write.stage[0]/SI
   hold   4     7.49 ps  u_drift_loop.g_axis[0].u_divider.numerator[47]/QN
                         -> u_drift_loop.g_axis[0].u_divider.numerator[42]/SI
   hold   5     7.77 ps  u_merge_centre.u_west.g_entry[3].value[41]/QN
                         -> u_merge_centre.u_east.g_entry[1].value[16]/SI
   hold   6     7.78 ps  u_drift_loop.g_axis[2].u_divider.remainder[18]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[18]/SI
   hold   7     7.79 ps  u_merge_centre.u_west.g_entry[0].value[22]/QN
                         -> u_merge_centre.u_east.g_entry[0].value[48]/SI
   hold   8     7.87 ps  u_merge_centre.u_west.g_entry[0].value[3]/QN
                         -> u_merge_centre.u_east.g_entry[0].value[9]/SI
   hold   9     8.07 ps  g_spine[2].u_slice.stage[0][87]/QN
                         -> g_spine[2].u_slice.stage[0][97]/SI
   hold  10     8.10 ps  u_merge_centre.u_fifo.g_entry[26].value[43]/QN
                         -> u_merge_centre.u_fifo.g_entry[27].value[43]/SI

Shift mode at SS:

.. code-block:: text

   setup  1    57.58 ps  u_control.u_ahb_slave.addr[9]/QN
                         -> u_control.u_table_writer.lut_valid[3]/D
   setup  2    59.25 ps  u_control.u_ahb_slave.addr[9]/QN
                         -> u_control.u_table_writer.lut_valid[2]/D
   setup  3    62.76 ps  u_control.u_ahb_slave.addr[9]/QN
                         -> u_control.u_table_writer.lut_valid[0]/D
   setup  4    85.43 ps  u_control.u_ahb_slave.addr[9]/QN
                         -> u_control.u_table_writer.lut_valid[1]/D
   setup  5   108.16 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[5]/D
   setup  6   108.45 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[8]/D
   setup  7   109.97 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[27]/D
   setup  8   110.26 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[26]/D
   setup  9   111.50 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[3]/D
   setup 10   112.43 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[2]/D
   hold   1    20.66 ps  u_loop_control.stage[1][32]/QN
                         -> g_hop[1].u_table_write.stage[0]/SI
   hold   2    22.34 ps  g_spine[2].u_slice.stage[0][115]/QN
                         -> g_spine[2].u_slice.stage[0][102]/SI
   hold   3    22.81 ps  u_drift_loop.g_axis[2].u_divider.remainder[18]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[18]/SI
   hold   4    23.35 ps  u_drift_loop.g_axis[3].u_divider.remainder[24]/QN
                         -> u_drift_loop.g_axis[3].u_divider.denominator[25]/SI
   hold   5    24.44 ps  g_spine[2].u_slice.stage[0][87]/QN
                         -> g_spine[2].u_slice.stage[0][97]/SI
   hold   6    24.56 ps  u_drift_loop.g_axis[0].u_divider.numerator[47]/QN
                         -> u_drift_loop.g_axis[0].u_divider.numerator[42]/SI
   hold   7    25.96 ps  u_lane_1/u_compactor.stat_skipped/QN
                         -> u_lane_1/u_compactor.g_entry[3].entry[1]/SI
   hold   8    25.96 ps  u_lane_0/u_compactor.stat_skipped/QN
                         -> u_lane_0/u_compactor.g_entry[3].entry[1]/SI
   hold   9    25.96 ps  g_lane_5.u_lane_5/u_compactor.stat_skipped/QN
                         -> g_lane_5.u_lane_5/u_compactor.g_entry[3].entry[1]/SI
   hold  10    25.96 ps  u_lane_2/u_compactor.stat_skipped/QN
                         -> u_lane_2/u_compactor.g_entry[3].entry[1]/SI

Shift mode at FF:

.. code-block:: text

   setup  1   392.27 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[17]/D
   setup  2   395.49 ps  u_control.u_ahb_slave.addr[6]/QN
                         -> u_control.u_table_writer.lut_valid[3]/D
   setup  3   396.58 ps  u_control.u_ahb_slave.addr[6]/QN
                         -> u_control.u_table_writer.lut_valid[2]/D
   setup  4   396.59 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[26]/D
   setup  5   396.67 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[27]/D
   setup  6   397.73 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[3]/D
   setup  7   399.01 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[11]/D
   setup  8   399.21 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[5]/D
   setup  9   399.70 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[8]/D
   setup 10   401.04 ps  u_control.u_ahb_slave.addr[6]/QN
                         -> u_control.u_table_writer.lut_valid[0]/D
   hold   1     6.35 ps  g_spine[2].u_slice.stage[0][115]/QN
                         -> g_spine[2].u_slice.stage[0][102]/SI
   hold   2     6.63 ps  u_drift_loop.g_axis[3].u_divider.remainder[24]/QN
                         -> u_drift_loop.g_axis[3].u_divider.denominator[25]/SI
   hold   3     6.79 ps  u_loop_control.stage[1][32]/QN
                         -> g_hop[1].u_table_write.stage[0]/SI
   hold   4     7.49 ps  u_drift_loop.g_axis[0].u_divider.numerator[47]/QN
                         -> u_drift_loop.g_axis[0].u_divider.numerator[42]/SI
   hold   5     7.77 ps  u_merge_centre.u_west.g_entry[3].value[41]/QN
                         -> u_merge_centre.u_east.g_entry[1].value[16]/SI
   hold   6     7.78 ps  u_drift_loop.g_axis[2].u_divider.remainder[18]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[18]/SI
   hold   7     7.79 ps  u_merge_centre.u_west.g_entry[0].value[22]/QN
                         -> u_merge_centre.u_east.g_entry[0].value[48]/SI
   hold   8     7.87 ps  u_merge_centre.u_west.g_entry[0].value[3]/QN
                         -> u_merge_centre.u_east.g_entry[0].value[9]/SI
   hold   9     8.07 ps  g_spine[2].u_slice.stage[0][87]/QN
                         -> g_spine[2].u_slice.stage[0][97]/SI
   hold  10     8.10 ps  u_merge_centre.u_fifo.g_entry[26].value[43]/QN
                         -> u_merge_centre.u_fifo.g_entry[27].value[43]/SI
