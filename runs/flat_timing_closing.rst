Flat timing and clocks of the closing build
===========================================

``make flat-timing`` reads the routed top (``top_v16c``) and six copies of
the routed lane (``lane_v13``) with their own extracted parasitics, in one
session for each corner and mode, at SS with the 5% late derate and at FF.
It judges setup and hold, skew within each lane, insertion from the die
clock pin, the lane clock-latency budget, skew between communicating
registers of different partitions and the lane port budget margins. The
828 drivers without parasitics are the unused sum or carry outputs of full
adders, which drive no net. The flow's extraction is used here; sign-off's
own extraction of the top reads 8.5 ps worse on its worst path (run record
of the closing sign-off).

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
     - 311.8 / 220.0
     - 192.9 to 231.4
     - 220.8 / 146.9
     - 38.5 / 34.6
     - 543.2 / 380.4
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
     - 309.9 / 219.6
     - 192.9 to 231.4
     - 220.8 / 146.9
     - 38.5 / 34.6
     - 541.3 / 380.0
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
     - 311.2 / 228.4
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
     - 542.6 / 379.9
     - 3.50
     - 8.18

Limits: skew within a lane 60 ps, insertion 650 ps, lane clock pins within
360 ps and 20 ps of each other, lane register mean 190 to 250 ps at SS.
The latest clock pin of the whole block is 571.8 ps at SS (a merge hop's
register in the top) and 392.9 ps at FF. Skew between communicating
registers of different partitions is at most 37.8 ps at SS over 3,915
pairs (limit 120 ps). The setup and hold columns are each instance's worst
path ending inside it or leaving it; the lane's own interpolator path sets
setup in all six.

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
     - 361.7 to 381.1, mean 369.2
   * - ``m_axis_*`` (the merge centre's output registers)
     - 101
     - 515.8 to 550.5, mean 535.5
     - 353.0 to 376.6, mean 369.1
   * - AHB (on ``hclk``)
     - 87
     - 73.3 to 74.9, mean 74.0
     - 44.3 to 46.3, mean 45.3

Verdicts
--------

.. code-block:: text

   FLAT TIMING PASS SS                      (shift mode)
   FLAT TIMING OPEN SS: port_margin u_lane_0 north_outputs, port_margin u_lane_4 north_inputs,
                        port_margin g_lane_5.u_lane_5 north_outputs
   FLAT TIMING OPEN FF: port_margin scan_out* of lanes 0, 3, 4 and 5, north_outputs of all six
   FLAT TIMING OPEN FF: port_margin scan_out* of lanes 0, 3, 4 and 5 (shift mode)

Setup, hold, skew, insertion, the lane budget and the skew between
partitions pass in every instance, at both corners and in both modes. The
open items are lane port budget margins under 20 ps, each under its row in
``signoff/pending`` (run record of the lane port budgets).

Area shares
-----------

``make figures`` on the same build:

.. code-block:: text

   PASS hold_share_lane: 4.13% (4992 buffers, 399.1 of 9653.3 um2; under 7)
   PASS hold_share_top: 4.84% (5410 buffers, 326.4 of 6747.1 um2; under 7)
   PASS hold_share_all: 4.21% (6 lanes and the top, 2721.3 of 64666.9 um2; under 7)
   PASS slvt_share_lane: 8.0% of 60995 cells (at most 28)
   PASS slvt_share_top: 18.6% of 41580 cells (at most 28)
   PASS slvt_share_all: 9.1% of 407550 cells in 6 lanes and the top (at most 28)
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
   setup  3     3.50 ps  u_lane_2/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_2/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  4     3.50 ps  u_lane_1/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_1/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  5     3.50 ps  u_lane_3/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_3/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  6     3.50 ps  u_lane_4/u_front.u_interp.fraction_x[0][2][4]/QN
                         -> u_lane_4/u_front.u_interp.g_channel[0].g_pixel[2].u_top.y[15]/D
   setup  7     4.05 ps  g_lane_5.u_lane_5/u_front.u_interp.fraction_x[1][1][2]/QN
                         -> g_lane_5.u_lane_5/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]/D
   setup  8     4.05 ps  u_lane_0/u_front.u_interp.fraction_x[1][1][2]/QN
                         -> u_lane_0/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]/D
   setup  9     4.05 ps  u_lane_1/u_front.u_interp.fraction_x[1][1][2]/QN
                         -> u_lane_1/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]/D
   setup 10     4.05 ps  u_lane_2/u_front.u_interp.fraction_x[1][1][2]/QN
                         -> u_lane_2/u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]/D
   hold   1    13.97 ps  u_drift_loop.g_axis[0].u_divider.remainder[33]/QN
                         -> u_drift_loop.g_axis[0].u_divider.denominator[33]/SI
   hold   2    16.88 ps  u_drift_loop.g_axis[2].u_divider.remainder[6]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[7]/SI
   hold   3    18.03 ps  u_drift_loop.g_axis[0].u_divider.numerator[47]/QN
                         -> u_drift_loop.g_axis[0].u_divider.numerator[42]/SI
   hold   4    18.55 ps  u_drift_loop.g_axis[2].u_divider.remainder[8]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[8]/SI
   hold   5    22.26 ps  u_loop_control.stage[1][32]/QN
                         -> g_hop[1].u_table_write.stage[0]/SI
   hold   6    23.54 ps  u_drift_loop.g_axis[2].u_divider.remainder[18]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[18]/SI
   hold   7    23.70 ps  u_drift_loop.g_axis[3].u_divider.remainder[24]/QN
                         -> u_drift_loop.g_axis[3].u_divider.denominator[25]/SI
   hold   8    25.15 ps  u_drift_loop.g_axis[3].u_divider.remainder[10]/QN
                         -> u_drift_loop.g_axis[3].u_divider.numerator[18]/SI
   hold   9    25.25 ps  u_drift_loop.g_axis[2].u_divider.denominator[5]/QN
                         -> u_drift_loop.g_axis[2].u_divider.numerator[8]/SI
   hold  10    25.96 ps  u_lane_1/u_compactor.stat_skipped/QN
                         -> u_lane_1/u_compactor.g_entry[3].entry[1]/SI

Func mode at FF:

.. code-block:: text

   setup  1   178.79 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[22]/D
   setup  2   180.66 ps  u_lane_4/u_front.u_interp.g_channel[0].g_pixel[3].u_bottom.base[3]/QN
                         -> scan_out[17]
   setup  3   180.77 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[31]/D
   setup  4   180.81 ps  u_lane_3/u_front.u_interp.g_channel[0].g_pixel[3].u_bottom.base[3]/QN
                         -> scan_out[13]
   setup  5   181.04 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[2]/D
   setup  6   181.70 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[24]/D
   setup  7   182.50 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[27]/D
   setup  8   182.65 ps  m_axis_tready
                         -> u_merge_centre.ev_trailer_drops[29]/D
   setup  9   186.88 ps  u_lane_4/u_front.u_input.input_data[235]/QN
                         -> scan_out[18]
   setup 10   187.04 ps  u_lane_3/u_front.u_input.input_data[235]/QN
                         -> scan_out[14]
   hold   1     4.19 ps  u_drift_loop.g_axis[0].u_divider.numerator[47]/QN
                         -> u_drift_loop.g_axis[0].u_divider.numerator[42]/SI
   hold   2     4.44 ps  u_drift_loop.g_axis[0].u_divider.remainder[33]/QN
                         -> u_drift_loop.g_axis[0].u_divider.denominator[33]/SI
   hold   3     4.57 ps  u_drift_loop.g_axis[2].u_divider.remainder[6]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[7]/SI
   hold   4     5.55 ps  u_drift_loop.g_axis[2].u_divider.remainder[8]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[8]/SI
   hold   5     5.67 ps  u_drift_loop.g_axis[3].u_divider.remainder[10]/QN
                         -> u_drift_loop.g_axis[3].u_divider.numerator[18]/SI
   hold   6     6.80 ps  u_drift_loop.g_axis[3].u_divider.remainder[24]/QN
                         -> u_drift_loop.g_axis[3].u_divider.denominator[25]/SI
   hold   7     7.76 ps  u_merge_centre.u_west.g_entry[3].value[41]/QN
                         -> u_merge_centre.u_east.g_entry[1].value[16]/SI
   hold   8     7.77 ps  u_loop_control.stage[1][32]/QN
                         -> g_hop[1].u_table_write.stage[0]/SI
   hold   9     7.78 ps  u_merge_centre.u_west.g_entry[0].value[22]/QN
                         -> u_merge_centre.u_east.g_entry[0].value[48]/SI
   hold  10     7.85 ps  u_merge_centre.u_west.g_entry[0].value[3]/QN
                         -> u_merge_centre.u_east.g_entry[0].value[9]/SI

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
   setup  5   108.05 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[5]/D
   setup  6   108.18 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[8]/D
   setup  7   109.84 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[27]/D
   setup  8   110.14 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[26]/D
   setup  9   111.52 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[3]/D
   setup 10   112.15 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.response_rdata[2]/D
   hold   1    13.97 ps  u_drift_loop.g_axis[0].u_divider.remainder[33]/QN
                         -> u_drift_loop.g_axis[0].u_divider.denominator[33]/SI
   hold   2    16.88 ps  u_drift_loop.g_axis[2].u_divider.remainder[6]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[7]/SI
   hold   3    18.03 ps  u_drift_loop.g_axis[0].u_divider.numerator[47]/QN
                         -> u_drift_loop.g_axis[0].u_divider.numerator[42]/SI
   hold   4    18.55 ps  u_drift_loop.g_axis[2].u_divider.remainder[8]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[8]/SI
   hold   5    22.26 ps  u_loop_control.stage[1][32]/QN
                         -> g_hop[1].u_table_write.stage[0]/SI
   hold   6    23.54 ps  u_drift_loop.g_axis[2].u_divider.remainder[18]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[18]/SI
   hold   7    23.70 ps  u_drift_loop.g_axis[3].u_divider.remainder[24]/QN
                         -> u_drift_loop.g_axis[3].u_divider.denominator[25]/SI
   hold   8    25.15 ps  u_drift_loop.g_axis[3].u_divider.remainder[10]/QN
                         -> u_drift_loop.g_axis[3].u_divider.numerator[18]/SI
   hold   9    25.25 ps  u_drift_loop.g_axis[2].u_divider.denominator[5]/QN
                         -> u_drift_loop.g_axis[2].u_divider.numerator[8]/SI
   hold  10    25.96 ps  u_lane_1/u_compactor.stat_skipped/QN
                         -> u_lane_1/u_compactor.g_entry[3].entry[1]/SI

Shift mode at FF:

.. code-block:: text

   setup  1   392.15 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[17]/D
   setup  2   395.49 ps  u_control.u_ahb_slave.addr[6]/QN
                         -> u_control.u_table_writer.lut_valid[3]/D
   setup  3   396.53 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[26]/D
   setup  4   396.58 ps  u_control.u_ahb_slave.addr[6]/QN
                         -> u_control.u_table_writer.lut_valid[2]/D
   setup  5   396.61 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[27]/D
   setup  6   397.70 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[3]/D
   setup  7   398.94 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[11]/D
   setup  8   399.15 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[5]/D
   setup  9   399.65 ps  u_control.u_ahb_slave.addr[2]/QN
                         -> u_control.u_reg_block.u_drop_count.count[8]/D
   setup 10   401.04 ps  u_control.u_ahb_slave.addr[6]/QN
                         -> u_control.u_table_writer.lut_valid[0]/D
   hold   1     4.19 ps  u_drift_loop.g_axis[0].u_divider.numerator[47]/QN
                         -> u_drift_loop.g_axis[0].u_divider.numerator[42]/SI
   hold   2     4.44 ps  u_drift_loop.g_axis[0].u_divider.remainder[33]/QN
                         -> u_drift_loop.g_axis[0].u_divider.denominator[33]/SI
   hold   3     4.57 ps  u_drift_loop.g_axis[2].u_divider.remainder[6]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[7]/SI
   hold   4     5.55 ps  u_drift_loop.g_axis[2].u_divider.remainder[8]/QN
                         -> u_drift_loop.g_axis[2].u_divider.denominator[8]/SI
   hold   5     5.67 ps  u_drift_loop.g_axis[3].u_divider.remainder[10]/QN
                         -> u_drift_loop.g_axis[3].u_divider.numerator[18]/SI
   hold   6     6.80 ps  u_drift_loop.g_axis[3].u_divider.remainder[24]/QN
                         -> u_drift_loop.g_axis[3].u_divider.denominator[25]/SI
   hold   7     7.76 ps  u_merge_centre.u_west.g_entry[3].value[41]/QN
                         -> u_merge_centre.u_east.g_entry[1].value[16]/SI
   hold   8     7.77 ps  u_loop_control.stage[1][32]/QN
                         -> g_hop[1].u_table_write.stage[0]/SI
   hold   9     7.78 ps  u_merge_centre.u_west.g_entry[0].value[22]/QN
                         -> u_merge_centre.u_east.g_entry[0].value[48]/SI
   hold  10     7.85 ps  u_merge_centre.u_west.g_entry[0].value[3]/QN
                         -> u_merge_centre.u_east.g_entry[0].value[9]/SI
