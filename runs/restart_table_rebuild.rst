Rebuild for the restart and table-write repairs
===============================================

This rebuild lays out both levels again for three RTL repairs: the
reference ring withholds a read that meets a swath start's write of one
address, the test delay empties its queue at the first beat of line 1, and
the table writer acknowledges a table write one cycle after taking it and
never once the core reset has begun. Every layout ran at eight threads from
one clean clone, with ``make``; sign-off and the own checks ran there too.

The lane
--------

The first lane on the repaired RTL (``lane_v23a``, the ring and writer
repairs alone) closed timing, but its tree came out 22 ps faster than
``lane_v22b``'s with the same flow, and the fixed lane budget (236 ps within
8 ps) would have failed in every instance:

.. code-block:: text

   lane_v22b  CLOCK delayed registers 12320: 239.0 to 263.1 ps, mean 250.1 ps
   lane_v22b  CLOCK final registers 12320: 226.8 to 251.2 ps, mean 239.7 ps
   lane_v23a  CLOCK delayed registers 12321: 215.0 to 239.8 ps, mean 228.3 ps
   lane_v23a  CLOCK final registers 12321: 200.6 to 231.2 ps, mean 217.2 ps

The single delay buffer at the root lifted ``lane_v22b``'s sinks by 13 ps
and ``lane_v23a``'s by 6 ps, and the estimate after it stood 10 to 11 ps over
the routed figure in both. The tree step now grows a chain of root buffers
until the estimated register mean reaches the budget plus 14 ps, the
difference that ``lane_v22b`` showed between this estimate and the flat run,
and then sizes the chain's last buffer to the nearest value. The second try
on the RTL with the queue repair (``lane_v23b``) was stopped after global
route, since its single buffer left the estimate at 233.6 ps. With the chain
(``lane_v23``, c225c03):

.. code-block:: text

   CLOCK root buffer 1 registers 12321: 222.0 to 246.9 ps, mean 233.6 ps
   CLOCK root buffer 2 registers 12321: 236.7 to 261.6 ps, mean 248.2 ps
   CTS 2 root buffers, the last BUFx2_ASAP7_75t_SL: register mean 249.5 ps against an aim of 250.0 ps
   CLOCK final registers 12321: 222.6 to 249.6 ps, mean 236.6 ps

That lane ended 2.0 ps short of setup on three output ports, each carrying
seven hold buffers for its ``-min`` budget, and the ECO's timing repair was
taken back there (RSZ-9930):

.. code-block:: text

   Endpoint: flag_data[38] (output port clocked by clk)
        1    0.54   10.49   29.20  485.79 v hold45643/Y (BUFx2_ASAP7_75t_R)
                                  -2.00   slack (VIOLATED)

The ECO gained a last round on the extracted wires, which gives every path
under 5 ps of setup faster flavours cell by cell while hold keeps 10 ps, as
the top's ECO does (1682d03). It swapped 58 cells on 40 endpoints and kept
every route:

.. code-block:: text

   ECO last setup flag_data[38]: -2.0 ps before, 5.5 ps after
   ECO last setup: 40 endpoints under 5 ps, 58 cells took a faster flavour
   ECO slow setup worst slack -2.00 -> 5.01 ps
   ECO fast hold worst slack 8.80 -> 8.80 ps

.. list-table::
   :header-rows: 1

   * - run
     - setup / hold (flow)
     - register mean, own report
     - cells, utilization
   * - ``lane_v22b``
     - +1.96 / +8.80 ps
     - 239.7 ps
     - 9,597.3 um2, 67.2%
   * - ``lane_v23a``
     - +5.97 / +8.91 ps
     - 217.2 ps
     - 9,759.6 um2, 67.8%
   * - ``lane_v23``
     - +5.01 / +8.80 ps
     - 236.6 ps
     - 9,617.4 um2, 67.3%

The top
-------

The top RTL changed in the table writer alone (25,159 cells), but the
first top on it (``top_vD0``, b77efe6) ended 26.1 ps short of setup after
its ECO, and its loop settings register reached 840 ps of clock insertion,
far over the 650 ps limit:

.. code-block:: text

   -26.06  u_swath_first.stage[0] -> u_loop_settings.u_gate.u_icg_lane_1  launch 566.00 capture 385.61
   -14.04  g_spine[2].u_slice.stage[0][42] -> g_spine[3].u_slice.stage[0][42]  launch 566.65 capture 504.15
   -12.43  g_hop[4].u_grad_hop.out_data[20] -> g_hop[3].u_grad_hop.out_data[34]  launch 576.83 capture 494.74
   LAST insertion u_loop_settings.u_gate.u_icg: 31 registers, latest 840.3 ps before, 813.9 ps after

The placer does not see gated clock nets, so it left the loop settings'
gate beside the swath start register that drives its enable (x 589 um),
450 um east of the 35 registers that it clocks (x 120 to 203 um). The
trunk's gate copies gave the registers nearest lane 1 a copy beside them,
but the original gate kept the group nearest lane 0 where it stood, and its
tree ran back along the strip. The trunk now moves a gate whose own lane
holds none of its registers to the middle of the group that it keeps
(e57f6ca). Three gates moved: the loop settings' gate to x 138 um and two of
a divider's gates by about 110 um.

We also tried holding the distribution spine's slices 1 and 2 halfway
between their drivers and their farthest loads, since the placer had put
slice 2 250 um from slice 1 and 500 um from slice 3. The slices then
landed at x 137, 468 and 798 um, but global routing overflowed three to
four times as much at the lane edge near x 478 um, as the anchors of the
earlier rebuild did, and the ECO ended further short. It is not kept. A
first version of that rule also caught FIFO entries (1,691 registers), and
was stopped, since a second run wrote into its folder.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route, after repair
     - ECO repair
     - final setup / hold
   * - ``top_vD0``
     - b77efe6
     - -93.9 ps, overflow 1,372 before rerouting
     - -34.8 ps
     - -26.1 / +4.8 ps, insertion 840 ps
   * - ``top_p2``
     - spine slices held halfway
     - -150.6 ps, overflow 5,726
     - -103.8 ps
     - stopped
   * - ``top_p3``
     - slices held, gates moved
     - -60.1 ps, overflow 5,187
     - -65.1 ps
     - -44.7 / +6.9 ps
   * - ``top_p4``
     - gates moved, placement of ``top_vD0``
     - -70.3 ps, overflow 1,830
     - -6.5 ps
     - +5.4 / +6.2 ps, latest top register 613.6 ps

Sign-off and own checks
-----------------------

The clean clone's ``make`` rebuilt the top from the committed flow with the
same final DEF as ``top_p4`` (md5 ``25076c62``), and the two ECOs, run
again after their last setup rounds became one procedure, wrote the same
DEFs as before. The lane was signed off with ``make signoff-lane
SIGNOFF_FLAGS=--record`` and the top with ``signoff run
signoff/trc_top.toml --record`` once the lane's run had ended, since the
top takes each lane's power from it. A first lane run, started by hand
beside the top's ``make``, found no lane GDS yet and failed drc and lvs on
that alone. The lane's GDS was then built by the top's ``make``, its drc
and lvs passed alone, and the lane was signed off again in full.

.. code-block:: text

   SIGNOFF PASS trc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   ir drop/VDD pass 0.724 % (at most 1), 5.07 mV at u_front.u_ring.g_store[3].u_store_r.u_macro (86.048, 60.144)
   ir drop/VSS pass 0.95057 % (at most 1), 6.65 mV at clone_1_u_front_u_ring_g_store_2__u_store_t_clock_buffer (78.948, 37.26)
   mutants all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
   mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN trc_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   OPEN  ir           0 of 2 items passed, 1746 s
           fail drop/VDD: 5.0463 % (at most 2), 35.3 mV at g_lane_5.u_lane_5 (916.362, 77.037) [open: tool: ...]
           fail drop/VSS: 5.2156 % (at most 2), 36.5 mV at u_lane_0 (83.322, 76.653) [open: tool: ...]
   0.0074 g_spine[2].u_slice.stage[0][44]$_DFF_P_ -> g_spine[3].u_slice.stage[0][44]$_DFF_P_   (top, func SS setup)
   0.0057 u_control.u_event_snapshot.pending_drops[18]$_DFF_P_ -> u_control.u_event_snapshot.pending_drops[17]$_DFF_P_   (top, func FF hold)

``make -j2 checks`` on the same clone passed every own check:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains, 4 flushed, 12321 flops
   SCAN SHIFT PASS: 26 chains, 2 flushed, 10772 flops
   XCHECK PASS
   EQUIV PASS: trc_lane build/trc_lane/6_final.v
   EQUIV PASS: trc_top build/checks/equiv_top_merged.v
   FLAT TIMING PASS SS
   FLAT TIMING PASS FF
   FIGURES PASS

Top figures of the same run: port skew 6.5 of 35.7 ps on ``clk`` and 61.3
of 100 ps on ``hclk`` (SS), mutants 28 of 30 and 18 of 20 (survivors 17, 29,
95 and 103), coverage 99.4% of lines and 98.0% of branches, 1,001.6 mW in
the bench's workload at TT. ``make handoff`` on the clone passed. The lock
was compared in the working tree, where it passes at both levels; the clone
has no lock beside it. Not run in this pass: ``signoff run --release`` and
``.ci/run`` by hand (see the next section).

Later runs on the same build
----------------------------

Two more runs of the sign-off command were made on the closing build's
folder from clones of the tree, each into a folder of its own. The first
ran the power and IR checks of the top again, with the command's version
1.6d unchanged, and read the same figures:

.. code-block:: text

   PASS  power        4 of 4 items passed, 360 s
         fail drop/VDD: 5.0463 % (at most 2), 35.3 mV at g_lane_5.u_lane_5 (916.362, 77.037)
         fail drop/VSS: 5.2156 % (at most 2), 36.5 mV at u_lane_0 (83.322, 76.653)

The second ran the lane with the release bars (``--release``, eight
threads), with the testbench that adds back-to-back table writes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2033 s
   PASS  gatesim      24 of 24 items passed, 2204 s
   PASS  mutants      2 of 2 items passed, 2331 s
   SIGNOFF PASS trc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +9.7 ps and hold +8.9 ps, as in the sign-off run. The lock is not
applicable in the clone, which has none beside it. The top was not run with
the release bars, at which its open IR row fails by rule.

``.ci/run`` was then run by hand from a fresh clone of the tree, with an
empty build folder and an empty ``HOME``. It passed (exit 0) in 45.5 minutes,
and its routed lane and top DEF files equal those of the closing build
(MD5 ``0a6caf8b`` and ``25076c62``), so the layouts repeat exactly at eight
threads:

.. code-block:: text

   EQUIV PASS: trc_lane build/trc_lane/6_final.v
   EQUIV PASS: trc_top build/checks/equiv_top_merged.v
   PASS slvt_share: 8.6% SLVT of 33621 cells (at most 28)
   floorplan and scan targets met
