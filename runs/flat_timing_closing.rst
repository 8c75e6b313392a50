Flat timing and clocks of the closing build
===========================================

``make flat-timing`` reads the routed top (``top_v30``) and six copies of
the routed lane (``lane_v13``) with their own extracted parasitics, in one
session for each corner and mode, at SS with the 5% late derate and at FF.
It judges setup and hold, skew within each lane, insertion from the die
clock pin, the lane clock-latency budget, skew between communicating
registers of different partitions and the lane port budget margins. The
816 drivers without parasitics are the unused sum or carry outputs of full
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
     - 317.2 / 218.6
     - 193.2 to 231.7
     - 221.1 / 147.0
     - 38.5 / 34.6
     - 548.9 / 379.2
     - 3.50
     - 8.18
   * - ``u_lane_1``
     - 310.3 / 219.8
     - 192.9 to 231.4
     - 220.8 / 146.9
     - 38.5 / 34.6
     - 541.7 / 380.2
     - 3.50
     - 8.18
   * - ``u_lane_2``
     - 310.7 / 220.3
     - 192.8 to 231.3
     - 220.8 / 146.9
     - 38.5 / 34.6
     - 542.0 / 380.6
     - 3.50
     - 8.18
   * - ``u_lane_3``
     - 315.2 / 231.9
     - 191.0 to 229.5
     - 218.9 / 146.3
     - 38.5 / 34.6
     - 544.8 / 391.7
     - 3.50
     - 8.18
   * - ``u_lane_4``
     - 314.4 / 231.1
     - 191.0 to 229.6
     - 219.0 / 146.4
     - 38.5 / 34.6
     - 544.0 / 391.0
     - 3.50
     - 8.18
   * - ``g_lane_5.u_lane_5``
     - 315.6 / 223.8
     - 192.8 to 231.3
     - 220.7 / 146.9
     - 38.5 / 34.6
     - 546.9 / 384.2
     - 3.50
     - 8.18

Limits: skew within a lane 60 ps, insertion 650 ps, lane clock pins within
360 ps and 20 ps of each other, lane register mean 190 to 250 ps at SS.
The latest clock pin of the whole block is 562.0 ps at SS (a divider
register in the top) and 391.7 ps at FF (a lane's halo store). Skew between
communicating registers of different partitions is at most 18.4 ps at SS
and 23.3 ps at FF over 3,811 pairs (limit 120 ps). The setup and hold
columns are each instance's worst path ending inside it or leaving it; the
lane's own interpolator path sets setup in all six. The worst hold path of
the whole block is a divider's scan path in the top at FF, +5.70 ps.

These figures come from ``make signoff`` on a clean checkout of the
closing build. Against ``top_v26b``, whose one ring the ECO now routes
again, only the setup slack of paths leaving each lane and the sixth hold
path at FF (6.31 to 6.34 ps) moved.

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
     - 527.8 to 547.4, mean 535.0
     - 360.9 to 384.5, mean 370.5
   * - ``m_axis_*`` (the merge centre's output registers)
     - 101
     - 525.2 to 532.1, mean 528.9
     - 358.1 to 370.2, mean 365.7
   * - AHB (on ``hclk``)
     - 87
     - 72.1 to 75.2, mean 74.4
     - 44.9 to 47.4, mean 46.8

Verdicts
--------

.. code-block:: text

   FLAT TIMING PASS SS
   FLAT TIMING PASS SS                      (shift mode)
   FLAT TIMING OPEN FF: port_margin scan_out* of lanes 0, 1 and 2, north_outputs of all six, south_inputs of lanes 3 and 4
   FLAT TIMING OPEN FF: port_margin scan_out* of lanes 0, 1 and 2, south_inputs of lanes 3 and 4 (shift mode)

Setup, hold, skew, insertion, the lane budget and the skew between
partitions pass in every instance, at both corners and in both modes. The
open items are lane port budget margins under 20 ps, each under its row in
``signoff/pending`` (run record of the lane port margins).

Area shares
-----------

``make figures`` on the same build:

.. code-block:: text

   PASS hold_share_lane: 4.13% (4992 buffers, 399.1 of 9653.3 um2; under 7)
   PASS hold_share_top: 3.66% (3985 buffers, 244.5 of 6675.5 um2; under 7)
   PASS hold_share_all: 4.09% (6 lanes and the top, 2639.3 of 64595.3 um2; under 7)
   PASS slvt_share_lane: 8.0% of 60995 cells (at most 28)
   PASS slvt_share_top: 15.5% of 39121 cells (at most 28)
   PASS slvt_share_all: 8.7% of 405091 cells in 6 lanes and the top (at most 28)
   PASS lane_utilization: 67.4% of a 158.49 x 148.23 um core (at least 66)

Ten worst paths
---------------

Slack, start and end of the ten worst paths of each run. Six copies of one
lane path fill most of the setup lists.

Func mode at SS:

.. code-block:: text

   setup  1      3.50 ps  u_lane_0/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_0/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  2      3.50 ps  u_lane_2/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_2/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  3      3.50 ps  g_lane_5.u_lane_5/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> g_lane_5.u_lane_5/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  4      3.50 ps  u_lane_1/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_1/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  5      3.50 ps  u_lane_3/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_3/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  6      3.50 ps  u_lane_4/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_4/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  7      4.05 ps  u_lane_0/u_front.u_interp.fraction_x[1][1][2]/QN
                         -> u_lane_0/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]/D
   setup  8      4.05 ps  g_lane_5.u_lane_5/u_front.u_interp.fraction_x[1][1][2]/QN
                         -> g_lane_5.u_lane_5/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]/D
   setup  9      4.05 ps  u_lane_1/u_front.u_interp.fraction_x[1][1][2]/QN
                         -> u_lane_1/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]/D
   setup 10      4.05 ps  u_lane_2/u_front.u_interp.fraction_x[1][1][2]/QN
                         -> u_lane_2/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]/D
   hold   1     23.12 ps  u_drift_loop.g_axis[1].u_divider.denominator[2]/QN
                         -> u_drift_loop.g_axis[3].u_divider.numerator[9]/SI
   hold   2     25.88 ps  u_lane_4/u_diff.message[0][32]/QN
                         -> g_hop[4].u_grad_hop.g_delay.delay_data[0][32]/D
   hold   3     25.96 ps  u_lane_1/u_compactor.stat_skipped/QN
                         -> u_lane_1/u_compactor.g_entry[3].entry[1]/SI
   hold   4     25.96 ps  u_lane_2/u_compactor.stat_skipped/QN
                         -> u_lane_2/u_compactor.g_entry[3].entry[1]/SI
   hold   5     25.96 ps  u_lane_3/u_compactor.stat_skipped/QN
                         -> u_lane_3/u_compactor.g_entry[3].entry[1]/SI
   hold   6     25.96 ps  u_lane_0/u_compactor.stat_skipped/QN
                         -> u_lane_0/u_compactor.g_entry[3].entry[1]/SI
   hold   7     25.96 ps  g_lane_5.u_lane_5/u_compactor.stat_skipped/QN
                         -> g_lane_5.u_lane_5/u_compactor.g_entry[3].entry[1]/SI
   hold   8     25.96 ps  u_lane_4/u_compactor.stat_skipped/QN
                         -> u_lane_4/u_compactor.g_entry[3].entry[1]/SI
   hold   9     26.83 ps  u_drift_loop.g_axis[1].u_divider.denominator[0]/QN
                         -> u_drift_loop.g_axis[3].u_divider.numerator[10]/SI
   hold  10     27.76 ps  u_lane_3/u_front.west_out_data[55]/QN
                         -> u_lane_3/u_front.west_out_data[1]/SI

Func mode at FF:

.. code-block:: text

   setup  1    184.27 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[24]/D
   setup  2    186.99 ps  s_axis_tdata[106]
                         -> u_lane_0/u_front.u_input.input_data[106]/D
   setup  3    187.01 ps  s_axis_tdata[98]
                         -> u_lane_0/u_front.u_input.input_data[98]/D
   setup  4    187.48 ps  s_axis_tdata[82]
                         -> u_lane_0/u_front.u_input.input_data[82]/D
   setup  5    187.53 ps  s_axis_tdata[104]
                         -> u_lane_0/u_front.u_input.input_data[104]/D
   setup  6    187.85 ps  s_axis_tdata[362]
                         -> u_lane_1/u_front.u_input.input_data[106]/D
   setup  7    187.87 ps  s_axis_tdata[96]
                         -> u_lane_0/u_front.u_input.input_data[96]/D
   setup  8    187.90 ps  s_axis_tdata[94]
                         -> u_lane_0/u_front.u_input.input_data[94]/D
   setup  9    187.99 ps  s_axis_tdata[354]
                         -> u_lane_1/u_front.u_input.input_data[98]/D
   setup 10    188.02 ps  s_axis_tdata[88]
                         -> u_lane_0/u_front.u_input.input_data[88]/D
   hold   1      5.70 ps  u_drift_loop.g_axis[1].u_divider.denominator[2]/QN
                         -> u_drift_loop.g_axis[3].u_divider.numerator[9]/SI
   hold   2      5.77 ps  u_merge_centre.u_fifo.g_entry[6].value[17]/QN
                         -> u_merge_centre.u_fifo.g_entry[1].value[17]/SI
   hold   3      5.94 ps  u_merge_centre.u_fifo.g_entry[6].value[19]/QN
                         -> u_merge_centre.u_fifo.g_entry[1].value[20]/SI
   hold   4      6.17 ps  u_merge_centre.u_fifo.g_entry[11].value[3]/QN
                         -> u_merge_centre.u_fifo.g_entry[10].value[3]/SI
   hold   5      6.25 ps  u_merge_centre.u_east.g_entry[2].value[50]/QN
                         -> u_merge_centre.u_east.g_entry[1].value[50]/SI
   hold   6      6.34 ps  u_merge_centre.u_east.g_entry[0].value[33]/QN
                         -> u_merge_centre.u_east.g_entry[3].value[33]/SI
   hold   7      6.47 ps  u_merge_centre.u_fifo.g_entry[11].value[25]/QN
                         -> u_merge_centre.u_fifo.g_entry[10].value[4]/SI
   hold   8      6.53 ps  scan_in[25]
                         -> u_control.u_ahb_slave.u_irq_sync.stage1/SI
   hold   9      6.68 ps  u_merge_centre.u_fifo.g_entry[6].value[23]/QN
                         -> u_merge_centre.u_fifo.g_entry[1].value[3]/SI
   hold  10      6.85 ps  u_merge_centre.u_fifo.g_entry[27].value[13]/QN
                         -> u_merge_centre.u_fifo.g_entry[1].value[13]/SI

Shift mode at SS:

.. code-block:: text

   setup  1     77.98 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[6]/D
   setup  2     95.84 ps  u_control.u_ahb_slave.addr[3]/QN
                         -> u_control.u_reg_block.response_rdata[4]/D
   setup  3     99.46 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[13]/D
   setup  4    110.78 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[19]/D
   setup  5    117.17 ps  u_control.u_ahb_slave.addr[9]/QN
                         -> u_control.u_table_writer.lut_valid[2]/D
   setup  6    122.43 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[0]/D
   setup  7    127.66 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[13]/D
   setup  8    129.11 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[16]/D
   setup  9    129.12 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[22]/D
   setup 10    131.72 ps  u_control.u_ahb_slave.addr[9]/QN
                         -> u_control.u_table_writer.lut_valid[5]/D
   hold   1     23.12 ps  u_drift_loop.g_axis[1].u_divider.denominator[2]/QN
                         -> u_drift_loop.g_axis[3].u_divider.numerator[9]/SI
   hold   2     25.88 ps  u_lane_4/u_diff.message[0][32]/QN
                         -> g_hop[4].u_grad_hop.g_delay.delay_data[0][32]/D
   hold   3     25.96 ps  u_lane_1/u_compactor.stat_skipped/QN
                         -> u_lane_1/u_compactor.g_entry[3].entry[1]/SI
   hold   4     25.96 ps  u_lane_2/u_compactor.stat_skipped/QN
                         -> u_lane_2/u_compactor.g_entry[3].entry[1]/SI
   hold   5     25.96 ps  u_lane_3/u_compactor.stat_skipped/QN
                         -> u_lane_3/u_compactor.g_entry[3].entry[1]/SI
   hold   6     25.96 ps  u_lane_0/u_compactor.stat_skipped/QN
                         -> u_lane_0/u_compactor.g_entry[3].entry[1]/SI
   hold   7     25.96 ps  g_lane_5.u_lane_5/u_compactor.stat_skipped/QN
                         -> g_lane_5.u_lane_5/u_compactor.g_entry[3].entry[1]/SI
   hold   8     25.96 ps  u_lane_4/u_compactor.stat_skipped/QN
                         -> u_lane_4/u_compactor.g_entry[3].entry[1]/SI
   hold   9     26.83 ps  u_drift_loop.g_axis[1].u_divider.denominator[0]/QN
                         -> u_drift_loop.g_axis[3].u_divider.numerator[10]/SI
   hold  10     27.76 ps  u_lane_3/u_front.west_out_data[55]/QN
                         -> u_lane_3/u_front.west_out_data[1]/SI

Shift mode at FF:

.. code-block:: text

   setup  1    391.61 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[13]/D
   setup  2    396.41 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[6]/D
   setup  3    401.24 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[13]/D
   setup  4    401.88 ps  u_control.u_ahb_slave.addr[3]/QN
                         -> u_control.u_reg_block.response_rdata[19]/D
   setup  5    403.39 ps  u_control.u_ahb_slave.addr[3]/QN
                         -> u_control.u_reg_block.response_rdata[4]/D
   setup  6    409.82 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[10]/D
   setup  7    410.40 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[15]/D
   setup  8    410.42 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[19]/D
   setup  9    410.97 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[16]/D
   setup 10    411.20 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[8]/D
   hold   1      5.70 ps  u_drift_loop.g_axis[1].u_divider.denominator[2]/QN
                         -> u_drift_loop.g_axis[3].u_divider.numerator[9]/SI
   hold   2      5.77 ps  u_merge_centre.u_fifo.g_entry[6].value[17]/QN
                         -> u_merge_centre.u_fifo.g_entry[1].value[17]/SI
   hold   3      5.94 ps  u_merge_centre.u_fifo.g_entry[6].value[19]/QN
                         -> u_merge_centre.u_fifo.g_entry[1].value[20]/SI
   hold   4      6.17 ps  u_merge_centre.u_fifo.g_entry[11].value[3]/QN
                         -> u_merge_centre.u_fifo.g_entry[10].value[3]/SI
   hold   5      6.25 ps  u_merge_centre.u_east.g_entry[2].value[50]/QN
                         -> u_merge_centre.u_east.g_entry[1].value[50]/SI
   hold   6      6.34 ps  u_merge_centre.u_east.g_entry[0].value[33]/QN
                         -> u_merge_centre.u_east.g_entry[3].value[33]/SI
   hold   7      6.47 ps  u_merge_centre.u_fifo.g_entry[11].value[25]/QN
                         -> u_merge_centre.u_fifo.g_entry[10].value[4]/SI
   hold   8      6.53 ps  scan_in[25]
                         -> u_control.u_ahb_slave.u_irq_sync.stage1/SI
   hold   9      6.68 ps  u_merge_centre.u_fifo.g_entry[6].value[23]/QN
                         -> u_merge_centre.u_fifo.g_entry[1].value[3]/SI
   hold  10      6.85 ps  u_merge_centre.u_fifo.g_entry[27].value[13]/QN
                         -> u_merge_centre.u_fifo.g_entry[1].value[13]/SI
