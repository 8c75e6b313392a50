Sign-off of the closing build
=============================

The closing build is ``lane_v13`` and ``top_v30``. ``top_v30`` is the
earlier closing top ``top_v26b`` with the ECO's wiring repair, which routes
again the one scan enable net on which CI's routed gate had found a ring
(run record of CI through detailed routing). The top was rebuilt from its
ECO stage at eight threads, and every figure of its final stage came out
as on ``top_v26b``. The lane is the layout of the earlier record: its final
DEF is byte for byte that of every build of ``lane_v13`` (MD5
``c0cdce49...``), and its run with ``--record``
(``signoff run signoff/trc_lane.toml -j 6 --record``, on the build of
``725a0f1``'s flow) stands for this build. The top was signed off on the
new layout with ``signoff run signoff/trc_top.toml -j 8 --record``, which
takes each lane's power from that lane run.

Lane
----

.. code-block:: text

   SIGNOFF PASS trc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS  0.00391 ns, west_in_valid to u_front.u_halo_west.arrived_data[60]$_DFFE_PP_/D
   hold/func/FF   0.008183 ns, u_compactor.stat_skipped$_DFF_P_/QN to u_compactor.g_entry[3].entry[1]$_DFF_P_/SI
   drop/VDD       0.72386 % (at most 1)
   drop/VSS       0.72871 % (at most 1)

Every lane figure in ``runs/signoff.csv`` came out as before: 164.2 mW,
utilization 67.4%, 28 of 30 mutants and 20 of 20 control mutants caught,
100% of lines and branches.

Top
---

.. code-block:: text

   PASS  slack        36 of 36 items passed, 188 s
   OPEN  ir           fail drop/VDD: 4.9493 % (at most 2), 34.6 mV at g_lane_5.u_lane_5 (916.629, 77.037)
                      fail drop/VSS: 5.1887 % (at most 2), 36.3 mV at u_lane_0 (83.349, 76.653)
   PASS  gatesim      24 of 24 items passed, 836 s
   PASS  clocks       16 of 16 items passed, 1365 s
   PASS  mutants      2 of 2 items passed, 2006 s
   PASS  drc          3 of 3 items passed, 3064 s
   SIGNOFF OPEN trc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   setup/func/SS  0.00178 ns, g_spine[2].u_slice.stage[0][56]$_DFF_P_/QN to g_spine[3].u_slice.stage[0][56]$_DFF_P_/D
   hold/func/FF   0.004691 ns, u_merge_centre.u_fifo.g_entry[6].value[17]$_DFF_P_/QN to u_merge_centre.u_fifo.g_entry[1].value[17]$_DFF_P_/SI
   figures: synth_cells=24037 die_area_um2=1.7037e+05 cell_area_um2=6633.1 power_mw=998.46
            setup_slack_ns=0.00178 hold_slack_ns=0.004691 timed_endpoints=49478 exceptions=10

Setup is +1.8 ps at SS, on a slice of the distribution spine (1.764 ps on
``top_v26b``), and hold +4.7 ps at FF, on a scan shift path inside the
merge centre's FIFO. Of the top's figures in ``runs/signoff.csv`` only the
setup slack changed. The outline is 170,367 um2 against 172,200, and the
levels check finds the lane's own run PASS on the same layout.

The IR check is the only open item, under its ``tool:`` row in
``signoff/pending``. It was run again here with the command's version
1.6d and gave the figures of every earlier top. It loads each lane at one
node at the lane's centre, and the two worst nodes of the die are those
lane nodes:

.. code-block:: text

   ir/VDD.voltage.csv:  g_lane_5.u_lane_5,VDD,M1,916.6290,77.0370,0.665355
                        u_lane_0,VDD,M1,83.3490,77.0370,0.680079
   ir/VSS.voltage.csv:  g_lane_5.u_lane_5,VSS,M1,916.6290,76.6530,0.023164
                        u_lane_0,VSS,M1,83.3490,76.6530,0.036321
   ir/VSS.current.csv:  M9,914.0000,40.6400,M9,914.5130,41.1280,1.592e-02
                        M9,914.0000,34.2400,M9,914.0000,35.0400,1.521e-02

The same files list the top's own cells of the strip at 0.6986 V and
better (``g_lane_5.u_lane_5_6526`` at y = 153.09 um, in the strip's
lowest row). The largest branch currents of the whole VSS grid, 16 mA, run
in the M9 strap at x = 914 um, the one nearest lane 5's centre column. The
lane draws its current over 28 VDD and 28 VSS straps on M6, spread from
y = 1.45 to 147.63 um across its full width (``views/trc_lane.lef``). The
project's estimate, which loads each lane over those pins, reads 1.76% on
VDD and 1.72% on VSS for the top (``make ir-top`` on ``top_v30``):

.. code-block:: text

   IR VDD worst drop 12.34 mV (1.76% of 0.70 V, limit 2.0%) at clock_tap_4 751.9500 153.6300
   IR VSS worst drop 12.01 mV (1.72% of 0.70 V, limit 2.0%) at rebuffer3104 805.3830 153.3600

With the lane's own 0.73% the two levels drop 2.49% on VDD and 2.45% on
VSS, against the 3% per rail.

Own checks
----------

From ``make signoff`` on the clean checkout below:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains, 4 flushed, 12320 flops                  (scan-shift-lane)
   SCAN SHIFT PASS: 26 chains, 2 flushed, 10391 flops                 (scan-shift-top)
   XCHECK PASS                                                        (xcheck)
   EQUIV PASS: trc_lane build/trc_lane/6_final.v                      (equiv-lane)
   EQUIV PASS: trc_top build/checks/equiv_top_merged.v                (equiv-top)
   FLAT TIMING PASS SS / OPEN FF, PASS SS shift / OPEN FF shift       (flat-timing)
   FIGURES PASS                                                       (figures)

The flat timing is open only on the lane port margins listed in
``signoff/pending``. Its figures are those of the run record of the flat
timing of the closing build. CI's routed gate (``make ci-gate-top``) passes
on the in-tree build at both modes, 30 results without a finding.

Clean checkout
--------------

The commit ``1fd3fba``, which holds the top's record above, was cloned into
a fresh folder with an empty build folder, and ``make signoff`` ran there
(``HOME=/root``): synthesis and layout of both levels at eight threads, the
sign-off command on the lane and then on the top, and the project's own
checks. The lock folder lay out of reach there, so its lock check had
nothing to compare (the record runs compared it and passed).

.. code-block:: text

   SIGNOFF PASS trc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN trc_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Both record checks passed (17 of 17 figures within 2% of the record), and
the IR check gave 4.9493% and 5.1887% again. The rebuilt lane's and top's
final DEFs are byte for byte those of the in-tree build (MD5
``c0cdce49...`` and ``36530adc...``), and the ECO's log there names the
same rerouted net with no wiring fault left. The own checks gave the lines
above. The later commits change only documents, run records and the top
picture, none of which ``make signoff`` reads.

Not run on this build: the ``--release`` runs, and the lane's sign-off with
``--record`` afresh (its layout is the one recorded before). Under the
release bars nothing may stay open, so the top's run would fail on its IR
row, as it did for release 1.1.
