Sign-off of the closing build
=============================

The closing build is ``lane_v22b`` and ``top_vB4`` (run record of the
rebuild for the registers on the fabric clock). The commit ``ea411bd`` was
cloned into a fresh folder with an empty build folder, and there, with
``HOME=/root``, ``make signoff-lane SIGNOFF_FLAGS=--record`` built the lane
from synthesis to GDS at eight threads and ran the sign-off command on it.
While the lane's sign-off ran, the clone was brought to ``202700e``, whose
commits changed only the top's ECO, and ``make gds-top ir-top views-top``
built the top from synthesis; ``signoff run signoff/trc_top.toml -j 8
--record`` (the recipe of ``make signoff-top``) and ``make checks`` then
ran on it. The checks ran again at ``d406359``, after the clock-gate merge
ahead of the top's equivalence was mended; the content of no layout input changed. The
figures that the two sign-off runs wrote to ``runs/signoff.csv`` are
committed as they came. Both final DEFs are byte for byte those of the
in-tree build (MD5 ``16e0dc05...`` for the lane, ``ebc34ffb...`` for the
top). The lock folder lay out of reach of that clone, so its lock check had
nothing to compare.

Lane
----

.. code-block:: text

   SIGNOFF PASS trc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS  0.007641 ns, u_front.u_interp.fraction_x[1][1][3]$_DFFE_PP_/QN to u_front.u_interp.g_channel[1].g_pixel[1].u_top.y[15]$_DFF_P_/D
   hold/func/FF   0.008216 ns, u_front.u_interp.g_channel[1].g_pixel[3].u_top.base[2]$_DFF_P_/QN to u_front.u_window.pair_a0[1][55]$_DFF_P_/SI
   drop/VDD       0.72414 % (at most 1), 5.07 mV at u_front.u_ring.g_store[3].u_store_r.u_macro (86.048, 60.144)
   drop/VSS       0.83271 % (at most 1), 5.83 mV at clone_1_u_front_u_ring_g_store_0__u_store_r_clock_buffer (24.948, 75.06)
   mutants        28 of 30 caught (2 set aside), control 20 of 20; coverage 100% of 697 lines and 252 branches
   figures: synth_cells=50452 cell_area_um2=9415.6 power_mw=164.82 setup_slack_ns=0.007641 hold_slack_ns=0.008216

Top
---

.. code-block:: text

   SIGNOFF OPEN trc_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   setup/func/SS  0.004346 ns, g_spine[2].u_slice.stage[0][27]$_DFF_P_/QN to g_spine[3].u_slice.stage[0][27]$_DFF_P_/D
   hold/func/FF   0.00555 ns, g_spine[2].u_slice.stage[0][10]$_DFF_P_/QN to g_hop[1].g_pad.u_pad.stage[0][20]$_DFF_P_/SI
   port_skew/func/SS/clk  0.0054485 ns (at most 0.0357); 0 of 103 port registers over
   port_skew/func/SS/hclk 0.06685 ns (at most 0.1), u_control.u_reg_block.u_min_energy.data_out[26]$_SDFF_PP0_/CLK at 0.1895, mean 0.1227; 0 of 318 port registers over
   mutants        28 of 30 caught (1 proved equivalent), control 18 of 20; coverage 99.4% of 1,128 lines, 97.9% of 486 branches
   OPEN  ir       fail drop/VDD: 4.9676 % (at most 2), 34.8 mV at g_lane_5.u_lane_5 (916.629, 77.037)
                  fail drop/VSS: 5.2073 % (at most 2), 36.5 mV at u_lane_0 (83.349, 76.653)
   figures: synth_cells=25340 die_area_um2=1.7037e+05 cell_area_um2=7163.6 power_mw=1002.7
            setup_slack_ns=0.004346 hold_slack_ns=0.00555 timed_endpoints=50992 exceptions=10

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_v38c`` (release 1.4)
     - ``top_vB4``
   * - setup at SS / hold at FF
     - +7.2 / +8.4 ps
     - +4.3 / +5.6 ps
   * - port skew, ``clk`` / ``hclk``
     - 9.4 ps of 35.7 / passed
     - 5.4 ps of 35.7 / 66.9 ps of 100
   * - cell area
     - 6,767.1 um2
     - 7,163.6 um2
   * - power in the workload
     - 1,003.2 mW
     - 1,002.7 mW

The worst setup and hold paths are both on the distribution spine, the
setup path between its second and third slice, which the ECO's last useful
skew round took from -4.0 ps (``top_vB3``) to +4.3 ps. The ``hclk`` port
registers spread 66.9 ps from their mean, since the registers on ``hclk``
grew from 96 to 326 and hang on the tree that the flow builds for them.
The cell area grew by the register block on ``hclk``, the shadows, the event
collector and the loop settings' pipe. The top's survivors are listed in
the record of the mutants.

The IR check is the only open item, under its ``tool:`` row in
``signoff/pending``. It was run again here with the command's version 1.6d
and shows the same fault: it loads each lane at one node at the lane's
centre, and the two worst nodes of the die are those lane nodes. The
project's estimate, which loads each lane over its M6 supply pins, reads
1.66% on VDD and 1.73% on VSS for the top (``make ir-top`` in the same
clone):

.. code-block:: text

   IR VDD worst drop 11.59 mV (1.66% of 0.70 V, limit 2.0%) at load_slew11413 637.1460 154.1700
   IR VSS worst drop 12.12 mV (1.73% of 0.70 V, limit 2.0%) at load_slew13431 804.3840 154.9800

With the lane's own 0.72% and 0.83% the two levels drop 2.38% on VDD and
2.56% on VSS, against the 3% per rail.

Own checks
----------

From ``make checks`` on the same clone:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains, 4 flushed, 12320 flops                  (scan-shift-lane)
   SCAN SHIFT PASS: 26 chains, 2 flushed, 10771 flops                 (scan-shift-top)
   XCHECK PASS                                                        (xcheck)
   EQUIV PASS: trc_lane build/trc_lane/6_final.v                      (equiv-lane)
   MERGE 52 clock-gate copies merged into 52 gates
   EQUIV PASS: trc_top build/checks/equiv_top_merged.v                (equiv-top)
   FLAT TIMING PASS SS / PASS FF, PASS SS shift / PASS FF shift       (flat-timing)
   FIGURES PASS                                                       (figures)

The first run of the checks at ``202700e`` stopped at the clock-gate merge:

.. code-block:: text

   MERGE FAIL: u_loop_settings.u_gate.u_icg_lane_1 is a ICGx1_ASAP7_75t_R, its original a ICGx1_ASAP7_75t_SL

The ECO's insertion round had given the original gate the SL flavour and
left its copy on another tap RVT. The merge now takes a copy in another
flavour of its original's cell as a copy, and still refuses another cell
(ICGx2 in place of ICGx1, tried on the closing netlist). The flat figures
are those of the run record of the flat timing of the closing build.

Not run on this build: the ``--release`` runs, CI's routed gate on the
clone (CI runs it on landing), and the top's floorplan check and early
sign-off run.
