Sign-off of the closing build
=============================

The closing build is ``lane_v21`` and ``top_v37`` (run record of the lane
rebuilt on the widened budgets). The commit ``3119048`` was cloned into
a fresh folder with an empty build folder, and there
``HOME=/root make signoff SIGNOFF_FLAGS=--record`` built both levels from
synthesis to GDS at eight threads, ran the sign-off command with ``--record``
on the lane and then on the top, and then the project's own checks. The
figures that it wrote to ``runs/signoff.csv`` are committed as they came.
Both final DEFs are byte for byte those of the in-tree build (MD5
``93dcea01...`` for the lane, ``4168f1b5...`` for the top), from which the
hand-off views were gathered. The lock folder lay out of reach of that
clone, so its lock check had nothing to compare; the in-tree lock check
(``signoff run ... --only lock``) passed at both levels.

Lane
----

.. code-block:: text

   SIGNOFF PASS trc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS  0.009434 ns, u_front.u_interp.fraction_y[1][2][3]$_DFFE_PP_/QN to u_front.u_interp.g_channel[1].g_pixel[2].u_column.y[15]$_DFF_P_/D
   hold/func/FF   0.005627 ns, u_diff.message[5][46]$_DFF_P_/QN to u_diff.sum_high[5][22]$_DFF_P_/SI
   drop/VDD       0.724 % (at most 1), 5.07 mV at u_front.u_ring.g_store[3].u_store_r.u_macro (86.048, 60.144)
   drop/VSS       0.84086 % (at most 1), 5.89 mV at u_front.u_ring.g_store[2].u_store_t.clock_buffer (78.948, 37.26)
   figures: cell_area_um2=9536.9 power_mw=164.96 setup_slack_ns=0.009434 hold_slack_ns=0.005627

Against ``lane_v13``: setup +9.4 ps (+3.9), hold +5.6 ps (+8.2), VSS drop
0.84% (0.73%), cell area 9,536.9 um2 (9,471.6), power 164.96 mW (164.2).
The VSS drop peaks at a macro's clock buffer, no longer at a rail's end.

Top
---

.. code-block:: text

   SIGNOFF OPEN trc_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   setup/func/SS  0.009067 ns, m_axis_tready to u_merge_centre.m_axis_tdata[60]$_DFFE_PP_/D
   hold/func/FF   0.004141 ns, scan_in[25] to u_control.u_ahb_slave.u_irq_sync.stage1$_SDFF_PP0_/SI
   OPEN  ir       fail drop/VDD: 4.9717 % (at most 2), 34.8 mV at g_lane_5.u_lane_5 (916.629, 77.037)
                  fail drop/VSS: 5.2124 % (at most 2), 36.5 mV at u_lane_0 (83.349, 76.653)
   figures: synth_cells=24037 die_area_um2=1.7037e+05 cell_area_um2=6656 power_mw=1002.9
            setup_slack_ns=0.009067 hold_slack_ns=0.004141 timed_endpoints=49480 exceptions=10

Setup is +9.1 ps at SS, on the ``m_axis_tready`` input into the merge
centre's output register, and hold +4.1 ps at FF, on the fabric chain's scan
input into the interrupt synchronizer (``top_v30``: +1.8 ps and +4.7 ps).
The electrical check passes the scan enable spine, which failed on
``top_v35``. The outline is 170,367 um2 against 172,200, and the levels
check finds the lane's own run PASS on the same layout.

The IR check is the only open item, under its ``tool:`` row in
``signoff/pending``. It was run again here with the command's version 1.6d
on the new layouts and shows the same fault: it loads each lane at one node
at the lane's centre, and the two worst nodes of the die are those lane
nodes. The largest branch currents of the VSS grid run in the M9 strap
nearest lane 5's centre column:

.. code-block:: text

   ir/VDD.voltage.csv:  g_lane_5.u_lane_5,VDD,M1,916.6290,77.0370,0.665198
                        u_lane_0,VDD,M1,83.3490,77.0370,0.679988
   ir/VSS.voltage.csv:  g_lane_5.u_lane_5,VSS,M1,916.6290,76.6530,0.023269
                        u_lane_0,VSS,M1,83.3490,76.6530,0.036487
   ir/VSS.current.csv:  M9,914.0000,40.6400,M9,914.5130,41.1280,1.599e-02
                        M9,914.0000,34.2400,M9,914.0000,35.0400,1.528e-02

The lane draws its current over 28 VDD and 28 VSS straps on M6, spread from
y = 1.45 to 147.63 um across its full width (``views/trc_lane.lef``). The
project's estimate, which loads each lane over those pins, reads 1.70% on
VDD and 1.73% on VSS for the top (``make ir-top`` on ``top_v37``):

.. code-block:: text

   IR VDD worst drop 11.91 mV (1.70% of 0.70 V, limit 2.0%) at clkbuf_leaf_11_clock_tap_4_out 801.3600 154.1700
   IR VSS worst drop 12.09 mV (1.73% of 0.70 V, limit 2.0%) at {g_hop\[5\].u_shift_data.stage\[0\]\[19\]$_DFF_P_} 804.8970 153.3600

With the lane's own 0.72% and 0.84% the two levels drop 2.42% on VDD and
2.57% on VSS, against the 3% per rail.

Own checks
----------

From the same ``make signoff``:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains, 4 flushed, 12320 flops                  (scan-shift-lane)
   SCAN SHIFT PASS: 26 chains, 2 flushed, 10391 flops                 (scan-shift-top)
   XCHECK PASS                                                        (xcheck)
   EQUIV PASS: trc_lane build/trc_lane/6_final.v                      (equiv-lane)
   EQUIV PASS: trc_top build/checks/equiv_top_merged.v                (equiv-top)
   FLAT TIMING PASS SS / OPEN FF, PASS SS shift / OPEN FF shift       (flat-timing)
   FIGURES PASS                                                       (figures)

The flat timing is open only on the scan outputs' margin in lanes 0 to 2,
under its row in ``signoff/pending``; its figures are those of the run record
of the flat timing of the closing build. CI's routed gate
(``make ci-gate-lane ci-gate-top``), the floorplan checks and the early
sign-off runs passed on the in-tree build: 30 results without a finding at
each level.

``.ci/run`` then passed on a clean clone of the commit that holds this
record (run record of CI's routed gate). Not run on this build: the
``--release`` runs.
Under the release bars nothing may stay open, so the top's run would fail on
its IR row, as it did for release 1.1.
