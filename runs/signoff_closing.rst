Sign-off of the closing build
=============================

The closing build is ``lane_v21`` and ``top_v38c`` (run records of the lane
rebuilt on the widened budgets and of the scan output gates). The commit
``6db346f`` was cloned into a fresh folder with an empty build folder, and
there ``HOME=/root make signoff SIGNOFF_FLAGS=--record`` built both levels
from synthesis to GDS at eight threads, ran the sign-off command with
``--record`` on the lane and then on the top, and then the project's own
checks. The figures that it wrote to ``runs/signoff.csv`` are committed as
they came. Both final DEFs are byte for byte those of the in-tree build
(MD5 ``93dcea01...`` for the lane, ``45a8e5ec...`` for the top), from which
the hand-off views were gathered. The lock folder lay out of reach of that
clone, so its lock check had nothing to compare; the in-tree lock check
(``signoff run ... --only lock``) passed at both levels.

The previous closing build (``top_v37``, commit ``3119048``) is kept in the
table for comparison.

Lane
----

.. code-block:: text

   SIGNOFF PASS trc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS  0.009434 ns, u_front.u_interp.fraction_y[1][2][3]$_DFFE_PP_/QN to u_front.u_interp.g_channel[1].g_pixel[2].u_column.y[15]$_DFF_P_/D
   hold/func/FF   0.005627 ns, u_diff.message[5][46]$_DFF_P_/QN to u_diff.sum_high[5][22]$_DFF_P_/SI
   drop/VDD       0.724 % (at most 1), 5.07 mV at u_front.u_ring.g_store[3].u_store_r.u_macro (86.048, 60.144)
   drop/VSS       0.84086 % (at most 1), 5.89 mV at u_front.u_ring.g_store[2].u_store_t.clock_buffer (78.948, 37.26)
   figures: cell_area_um2=9536.9 power_mw=164.96 setup_slack_ns=0.009434 hold_slack_ns=0.005627

The lane is the one that the previous closing build signed off, rebuilt to
the same DEF, with the same figures.

Top
---

.. code-block:: text

   SIGNOFF OPEN trc_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   setup/func/SS  0.007236 ns, u_drift_loop.g_axis[2].u_divider.denominator[0]$_DFF_P_/QN to u_drift_loop.g_axis[2].u_divider.remainder[17]$_DFF_P_/D
   hold/func/FF   0.008388 ns, u_merge_centre.u_fifo.g_entry[10].value[34]$_DFF_P_/QN to u_merge_centre.u_fifo.g_entry[22].value[46]$_DFF_P_/SI
   port_skew/func/SS/clk 0.0093676 ns (at most 0.0357), u_merge_centre.ev_trailer_drops[22]$_DFFE_PP_/CLK at 0.5055, mean 0.4961; 0 of 101 port registers over
   OPEN  ir       fail drop/VDD: 4.9717 % (at most 2), 34.8 mV at g_lane_5.u_lane_5 (916.629, 77.037)
                  fail drop/VSS: 5.2126 % (at most 2), 36.5 mV at u_lane_0 (83.349, 76.653)
   figures: synth_cells=24037 die_area_um2=1.7037e+05 cell_area_um2=6767.1 power_mw=1003.2
            setup_slack_ns=0.007236 hold_slack_ns=0.008388 timed_endpoints=49488 exceptions=10

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_v37``
     - ``top_v38c``
   * - setup at SS / hold at FF
     - +9.1 / +4.1 ps
     - +7.2 / +8.4 ps
   * - port skew of the defect registers
     - passed
     - 9.4 ps of 35.7
   * - cell area
     - 6,656.0 um2
     - 6,767.1 um2
   * - power in the workload
     - 1,002.9 mW
     - 1,003.2 mW

The worst setup path is now inside a drift loop divider, and the worst hold
path between two entries of the merge centre's FIFO. The cell area grew by
the new placement, the 48 scan output gate cells and 6 repeaters, and the
hold buffers of the ECO's last round. The outline is 170,367 um2 against
172,200, and the levels check finds the lane's own run PASS on the same
layout.

The IR check is the only open item, under its ``tool:`` row in
``signoff/pending``. It was run again here with the command's version 1.6d
on the new top and shows the same fault: it loads each lane at one node at
the lane's centre, and the two worst nodes of the die are those lane nodes.
The largest branch currents of the VSS grid run in the M9 strap nearest
lane 5's centre column:

.. code-block:: text

   ir/VDD.voltage.csv:  g_lane_5.u_lane_5,VDD,M1,916.6290,77.0370,0.665198
                        u_lane_0,VDD,M1,83.3490,77.0370,0.679988
   ir/VSS.voltage.csv:  g_lane_5.u_lane_5,VSS,M1,916.6290,76.6530,0.023269
                        u_lane_0,VSS,M1,83.3490,76.6530,0.036488
   ir/VSS.current.csv:  M9,914.0000,40.6400,M9,914.5130,41.1280,1.599e-02
                        M9,914.0000,34.2400,M9,914.0000,35.0400,1.528e-02

The lane draws its current over 28 VDD and 28 VSS straps on M6, spread from
y = 1.45 to 147.63 um across its full width (``views/trc_lane.lef``). The
project's estimate, which loads each lane over those pins, reads 1.70% on
both rails for the top (``make ir-top`` in the same ``make signoff``):

.. code-block:: text

   IR VDD worst drop 11.93 mV (1.70% of 0.70 V, limit 2.0%) at clkbuf_0_clock_gate_tap_4_out 750.9780 154.7100
   IR VSS worst drop 11.87 mV (1.70% of 0.70 V, limit 2.0%) at rebuffer3105 805.5450 153.3600

With the lane's own 0.72% and 0.84% the two levels drop 2.42% on VDD and
2.54% on VSS, against the 3% per rail.

Own checks
----------

From the same ``make signoff``:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains, 4 flushed, 12320 flops                  (scan-shift-lane)
   SCAN SHIFT PASS: 26 chains, 2 flushed, 10391 flops                 (scan-shift-top)
   XCHECK PASS                                                        (xcheck)
   EQUIV PASS: trc_lane build/trc_lane/6_final.v                      (equiv-lane)
   EQUIV PASS: trc_top build/checks/equiv_top_merged.v                (equiv-top)
   FLAT TIMING PASS SS / PASS FF, PASS SS shift / PASS FF shift       (flat-timing)
   FIGURES PASS                                                       (figures)

The flat figures are those of the run record of the flat timing of the
closing build. CI's routed gate found nothing on ``top_v38c`` (30 results,
run in the working tree with the gate's own commands), and on ``lane_v21``
as before. The top's floorplan check and its early sign-off run passed on
``top_v38``'s placement, which ``top_v38c`` keeps.

``.ci/run`` then passed on a clean clone of the commit that holds this
record (run record of CI's routed gate). Not run on this build: the
``--release`` runs. Under the release bars nothing may stay open, so the
top's run would fail on its IR row, as it did for release 1.1.
