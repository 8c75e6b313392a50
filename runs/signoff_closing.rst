Sign-off of the closing build
=============================

The closing build is ``lane_v13`` and ``top_v21``, made by the committed
flow at eight threads. Both levels were signed off on it with ``--record``
(``signoff run signoff/trc_lane.toml -j 6 --record``, then
``signoff run signoff/trc_top.toml -j 8 --record`` once the lane's run had
finished, since the top takes each lane's power from that run), and the
project's own checks ran on the same build.

Lane
----

The lane is the one of release 1.0, and its run gave the same figures,
so ``runs/signoff.csv`` kept its lane rows.

.. code-block:: text

   SIGNOFF PASS trc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=24160 core_area_um2=23493 cell_area_um2=9471.6 power_mw=164.22
            setup_slack_ns=0.00391 hold_slack_ns=0.008183 ...

Setup +3.9 ps at SS, hold +8.2 ps at FF, static IR drop 0.73% against the
lane's 1.0% share, utilization 67.4%, 28 of 30 mutants and 20 of 20 control
mutants caught, 100% of lines and branches.

Top
---

.. code-block:: text

   PASS  slack        36 of 36 items passed, 216 s
   PASS  clocks       16 of 16 items passed, 1381 s
   OPEN  ir           fail drop/VDD: 4.9491 % (at most 2), 34.6 mV at g_lane_5.u_lane_5 (916.629, 77.037)
                      fail drop/VSS: 5.1889 % (at most 2), 36.3 mV at u_lane_0 (83.349, 76.653)
   PASS  drc          3 of 3 items passed, 3123 s

.. code-block:: text

   SIGNOFF OPEN trc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=1.7037e+05 cell_area_um2=6704.4 power_mw=997.9
            setup_slack_ns=0.000239 hold_slack_ns=0.006091 ...

Setup is +0.2 ps at SS, on the stream input of lane 4, and hold +6.1 ps at
FF. The setup miss of ``top_v16c`` (-8.5 ps) is closed by the ECO's tap
delays (run record of the top's tap delays). The electrical check passes
with a buffer at every switching port, the outline is 170,367 um2 against
172,200, and the levels check finds the lane's own run PASS on the same
layout. The IR check is the only open item, under its ``tool:`` row in
``signoff/pending``. It was run again on this build and gave the same
figures as on ``top_v16c``.

The IR check loads each lane at one node at the lane's centre. Its own
voltage file lists one supply node for each lane instance, and the two worst
nodes of the die are those lane nodes:

.. code-block:: text

   ir/VDD.voltage.csv:  g_lane_5.u_lane_5,VDD,M1,916.6290,77.0370,0.665356
                        u_lane_0,VDD,M1,83.3490,77.0370,0.680079
   ir/VSS.voltage.csv:  g_lane_5.u_lane_5,VSS,M1,916.6290,76.6530,0.023164
                        u_lane_0,VSS,M1,83.3490,76.6530,0.036322
   ir/VSS.current.csv:  M9,914.0000,40.6400,M9,914.5130,41.1280,1.592e-02
                        M9,914.0000,34.2400,M9,914.0000,35.0400,1.521e-02

The largest branch currents of the whole VSS grid, 16 mA, run in the M9
strap at x = 914 um, the one nearest lane 5's centre column. The lane itself
draws its current over 28 VDD and 28 VSS straps on M6, spread from y = 1.45
to 147.63 um across its full width (``views/trc_lane.lef``). The project's
estimate, which loads each lane over those pins, reads 1.60% on VDD and
1.57% on VSS for the top (``make ir-top`` on ``top_v21``), and the lane's
own sign-off 0.73%: 2.33% and 2.30% together against the 3% per rail.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 4 chains, 4 flushed, 12320 flops                  (scan-shift-lane)
   SCAN SHIFT PASS: 26 chains, 2 flushed, 10097 flops                 (scan-shift-top)
   XCHECK PASS                                                        (xcheck)
   EQUIV PASS: trc_lane build/trc_lane/6_final.v                      (equiv-lane)
   EQUIV PASS: trc_top build/checks/equiv_top_merged.v                (equiv-top)
   FLAT TIMING OPEN SS / FF, PASS SS shift / OPEN FF shift            (flat-timing)
   FIGURES PASS                                                       (figures)

The lane's scan shift and equivalence were not run again, since the lane is
unchanged. The flat timing is open only on the lane port budget margins
listed in ``signoff/pending`` (run record of the flat timing of the closing
build).

Clean checkout and release
--------------------------

The commit ``3ead456`` was cloned into a fresh folder with an empty build
folder, and ``make signoff`` ran there: synthesis and layout of both levels
at eight threads, the sign-off command on the lane and then on the top, and
the project's own checks. The lock folder lay out of reach, so the lock
check had nothing to compare (the record runs above compared it and
passed). The rebuilt lane's and top's final DEFs are byte for byte the ones
signed off above.

.. code-block:: text

   SIGNOFF PASS trc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN trc_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Both record checks passed (17 of 17 figures within 2%). The own checks gave
the same lines as on the in-tree build: both scan shifts, the four-state
reset run and both equivalence checks pass, the flat timing is open only
under its three port-margin rows, and the figures pass. The later commits
change only CI's gate, CI's thread count and documents, none of which
``make signoff`` reads. Then on the same build:

.. code-block:: text

   signoff run signoff/trc_lane.toml --release -j 6
   SIGNOFF PASS trc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/trc_top.toml --release -j 8
   FAIL  ir           0 of 2 items passed, 1038 s
   SIGNOFF FAIL trc_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars nothing may stay open, so the IR check's ``tool:``
row fails the top's release run. Every other check passed.
