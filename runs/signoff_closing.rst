Sign-off of the closing build
=============================

The closing build is ``lane_v13`` and ``top_v16c``, made by the committed
flow at eight threads. Both levels were signed off on it with ``--record``
(``signoff run signoff/trc_lane.toml -j 6 --record``, then
``signoff run signoff/trc_top.toml -j 7 --record`` once the lane's run had
finished, since the top takes each lane's power from that run), and the
project's own checks ran on the same build.

Lane
----

.. code-block:: text

   SIGNOFF PASS trc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=24160 core_area_um2=23493 cell_area_um2=9471.6 power_mw=164.22
            setup_slack_ns=0.00391 hold_slack_ns=0.008183 ...

Setup +3.9 ps at SS, hold +8.2 ps at FF, static IR drop 0.73% against the
lane's 1.0% share, utilization 67.4%, 28 of 30 mutants and 20 of 20 control
mutants caught, 100% of lines and branches. Its run of ``lane_v12`` had
failed the electrical check (run record of the lane port budgets).

Top
---

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.008511 ns (at least 0), g_hop[5].u_table_write.stage[1]$_DFF_P_/QN
                 to g_hop[5].u_table_write.stage[2]$_DFF_P_/D; 49 of 24032 endpoints miss, by 0.1632 ns in all
   OPEN  ir      fail drop/VDD: 4.9491 % (at most 2), 34.6 mV at g_lane_5.u_lane_5 (916.629, 77.037)
                 fail drop/VSS: 5.1889 % (at most 2), 36.3 mV at u_lane_0 (83.349, 76.653)

.. code-block:: text

   SIGNOFF OPEN trc_top (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=1.7037e+05 cell_area_um2=6704.7 power_mw=997.91 ...

Hold is +4.1 ps at FF. The electrical check passes with a buffer at every
switching port, and the worst slew on the top is 209 ps against 320 ps, so
the scan-enable spine meets its limit in both modes. The outline is
170,367 um2 against 172,200, and the levels check finds the lane's own run
PASS on the same layout. The setup miss is the table-write
pipe of lane 5 (run record of the top's port buffers). Both items stand
under their rows in ``signoff/pending``.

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
estimate, which loads each lane over those pins, reads 1.68% on VDD and
1.57% on VSS for the top (run record of the top's IR drop), and the lane's
own sign-off 0.73%: 2.41% and 2.30% together against the 3% per rail.

A first run of the top alongside the lane's run found no lane report yet,
counted each lane at 0 W, and passed the IR check at 0.83%; it was stopped
and run again once the lane's run had finished.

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
   floorplan and scan targets met                                     (check-floorplan, check-floorplan-top)

The top's scan shift follows the port buffers into the lanes. The flat
timing is open only on the lane port budget margins listed in
``signoff/pending`` (run record of the flat timing of the closing build).

Clean checkout and release
--------------------------

The commit ``eee07db`` was cloned into a fresh folder, whose build folder
held a rebuild of both levels from that checkout's flow at eight threads.
The rebuilt top's routed DEF is byte for byte the one signed off above, and
every stage's final figures are the same. ``make signoff`` there, with the
lock folder out of reach, so that the lock check had nothing to compare
(the record runs above compared it and passed):

.. code-block:: text

   SIGNOFF PASS trc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN trc_top (not signed off): 27 passed; open: ir, slack; not applicable: lock, frozen, antenna, rebuilt, faults

Both record checks passed (17 of 17 figures within 2%). The own checks that
``make signoff`` runs after them gave the same lines as on the in-tree build:
both scan shifts, the four-state reset run and both equivalence checks pass,
the flat timing is open only under its three port-margin rows, and the
figures pass. Then on the same build:

.. code-block:: text

   signoff run signoff/trc_lane.toml --release -j 6
   SIGNOFF PASS trc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's release run had failed its slack check, as an open item must
under the release bars, and was still running its layout checks when this
record was written:

.. code-block:: text

   signoff run signoff/trc_top.toml --release -j 8
   FAIL  slack        35 of 36 items passed, 174 s
