CI through detailed routing, the routed gate and equivalence
============================================================

CI now runs the flow at full size through detailed routing and the final
stage at both levels, with the layout at four threads. The lane goes to
``6_final`` and its views, and the top through route, ECO and final. A
routed gate then reads each level's final database, SDC and SPEF in both
modes, and the last netlist of each level is proved equal to the RTL.

Flow time
---------

Measured on a clean clone of the committed tree, at four threads on four
cores.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - lane, synthesis to placement and clock tree
     - 1.0
   * - lane, detailed route
     - 10.4
   * - lane, final stage and views
     - 0.5
   * - top, synthesis to global route
     - 1.2
   * - top, detailed route
     - 9.9
   * - top, ECO and final stage
     - 0.6
   * - whole flow (``make ci-flow``)
     - 23.6
   * - routed gate, both levels and modes (``make ci-gate``)
     - 0.3
   * - equivalence, both levels (``make ci-equiv``)
     - 0.7

The whole of ``.ci/run`` in another clean clone, with an empty home folder,
took 37.8 minutes and passed: 12.5 for the function checks, 21.0 for the
flow, 0.2 for the gate, 0.7 for equivalence and the rest for the early and
floorplan checks. The two flows did not end alike at the top (109 and 111
clock-gate copies, worst setup slack -90.8 and -103.7 ps), although both ran
at four threads, so the top's layout does not repeat exactly from run to run.

A later run of ``.ci/run`` on the commit that first listed the top's
pending items after the full pass, again in a clean clone with an empty home
folder, passed in 19.9 minutes, with both levels routed, both gates without
a finding and both levels proved equal. Its final slacks equalled those of
the eight-thread build.

Function checks beside the layout
---------------------------------

On the closing build, ``.ci/run`` in a fresh clone with an empty home folder
passed in 45.5 minutes with its steps in series, about 15 of them in the
function checks (bench, mutants and coverage at both levels) before the
layout began. Those checks read the RTL, the testbench and the case files
alone, so ``make ci`` now starts them in the background, at six cores, and
runs the layout at its eight threads beside them. It waits for both and
fails when either fails.

.. list-table::
   :header-rows: 1

   * - run of ``.ci/run``
     - minutes
     - lane and top DEF (MD5)
   * - steps in series
     - 45.5
     - ``0a6caf8b``, ``25076c62``
   * - function checks beside the layout
     - 29.5
     - ``0a6caf8b``, ``25076c62``

The routed DEF files of both runs equal those of the closing build, so the
layout repeats exactly at eight threads with the checks beside it. The
function checks took 11 minutes at the top and 6 at the lane. The recipe was
seen to fail on a stub of the two sub-makes (``make ci MAKE=STUB``) that
failed the function checks, the layout, or both, and to pass only when
neither failed:

.. code-block:: text

   function 0 layout 0 -> make exit 0 : CI layout exit 0, function checks exit 0
   function 0 layout 1 -> make exit 2 : CI layout exit 1, function checks exit 0
   function 1 layout 0 -> make exit 2 : CI layout exit 0, function checks exit 1
   function 1 layout 1 -> make exit 2 : CI layout exit 1, function checks exit 1

Routed gate
-----------

The gate prints one ``GATE:`` line for each check: SDC objects that match
nothing, unconstrained endpoints, worst setup and hold slack at SS and FF,
legal placement, macros, supply pins, nets without a wire, the router's
wiring check and the router's markers by rule and layer. Each finding
carries the key of the sign-off check for the same fault, and fails unless
a row of ``signoff/pending`` covers it. On the committed design both gates
pass:

.. code-block:: text

   GATE listed trc_lane:routing:rules/Lef58SpacingEndOfLine/M4: 5 router markers in 6_route_drc.rpt (pending trc_lane:routing:rules/*)
   GATE listed trc_lane:routing:rules/Metal_Spacing/M4: 10 router markers in 6_route_drc.rpt (pending trc_lane:routing:rules/*)
   GATE 32 results, 2 findings, 2 listed, 0 failed
   GATE listed trc_top:slack:hold/func/FF: worst hold slack -19.1 ps at FF (pending trc_top:slack:*)
   GATE listed trc_top:slack:setup/func/SS: worst setup slack -103.7 ps at SS (pending trc_top:slack:*)
   GATE 30 results, 5 findings, 5 listed, 0 failed

Three kinds of endpoint that the timer lists as unconstrained are shown as
notes and not counted: outputs and ports that drive nothing (107 full-adder
outputs in the lane, 330 unused lane outputs and AHB inputs in the top), the
12 write clock pins of the lane's line stores, whose checks sit at their data
pins, and the top's first reset synchronizer stage, which is bounded by
``set_max_delay`` with its hold cut.

Bad inputs
----------

Each gate was run on a copy of the final database and SDC with faults
planted. The lane's copy had a flop's VDD pin disconnected, the wire of one
net destroyed, a line store moved 200 um out of the core and the scan output
delay pointed at a port that does not exist. The top's copy had the trunk's
root net unrouted, a lane's VSS pin disconnected and the ``m_axis_tready``
hold delay given a misspelt port.

.. code-block:: text

   GATE FAILED trc_lane:constrained:endpoints/func: 4 endpoints unconstrained: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   GATE FAILED trc_lane:grid:pins: 1 of 614762 supply pins on no net of their kind: u_diff.part_low\[2\]\[12\]$_DFF_P_/VDD
   GATE FAILED trc_lane:macros:inside: 1 macros outside the core: u_front.u_ring.g_store\[0\].u_store_r.u_macro
   GATE FAILED trc_lane:placement:legal: placement check failed, see gate_func_placement.rpt
   GATE FAILED trc_lane:routing:opens: 1 of 65351 signal nets have no wire: net833
   GATE FAILED trc_lane:routing:opens: 1497 faults in the router's wiring check
   GATE FAILED trc_lane:sdc:read/func: 1 SDC objects match nothing: [WARNING STA-0366] port 'scan_out_nowhere*' not found
   GATE 16 results, 8 findings, 2 listed, 6 failed
   GATE FAILED trc_top:grid:pins: 1 of 736954 supply pins on no net of their kind: u_lane_1/VSS
   GATE FAILED trc_top:routing:opens: 1 of 48490 signal nets have no wire: clock_trunk_root_out
   GATE FAILED trc_top:sdc:read/shift: 1 SDC objects match nothing: [WARNING STA-0366] port 'm_axis_ready' not found
   GATE 15 results, 5 findings, 2 listed, 3 failed

The first run of the top's copy passed the misspelt port, because the
timer's warning goes on with the names of the ports near it and the pattern
required the line to end at "not found". The pattern now stops there.

.. list-table::
   :header-rows: 1

   * - input
     - lane gate
     - top gate
   * - committed design
     - pass, 2 findings listed
     - pass, 5 findings listed
   * - planted faults
     - fail, 6 findings not listed
     - fail, 3 findings not listed

Equivalence of the top
----------------------

The top's final netlist gave the equivalence checker no answer (exit 2 after
8.6 minutes), with the trunk's 111 clock-gate copies named as registers
without a partner. Before the proof, each copy is now merged back into its
original in a copy of the netlist. Its gated clock net joins the original's
and the copy is dropped. The merge traces each copy's clock, enable and test
enable back through buffers and inverters and fails where one comes from
another source than the original's, since only then are the two gates
alike. On the build of that run, with the 111 copies merged into 94 gates,
the proof passed in under a minute at both levels:

.. code-block:: text

   EQUIV PASS: trc_lane build/trc_lane/6_final.v
   MERGE 111 clock-gate copies merged into 94 gates
   EQUIV PASS: trc_top build/checks/equiv_top_merged.v

A copy whose enable was moved to another net stopped the merge:

.. code-block:: text

   MERGE FAIL: g_hop[0].u_merge_hop.u_own.g_entry[0].u_gate.u_icg_lane_3 ENA comes from _13341_, its original's from net6174

The router's timing repair can rebuild the logic ahead of a copy's enable,
so where the traced forms differ the merge now compares truth tables. Both
cones are taken back to common leaves (ports, register outputs, or the nets
at a cut of up to 12 levels), and each cell's function is read from the
kit's Liberty files. A cell without a readable function, more than 20 leaves
or any difference stops the merge. On the top's final netlist in
``build/trc_top``, two copies in ``u_merge_centre.u_east`` take their enable
from a ``NOR2`` where their originals have an ``AND3``. Both agree with
their originals over 3 leaves, and the 70 copies merge into 68 gates. Four
copies of that netlist, each with one fault, all stopped the merge. In the
first two a copy's enable was moved to an unrelated gate and to an unrelated
flop, in the third the original's ``AND3`` was made an ``OR3``, and in the
fourth the copy's ``NOR2`` was given a cell name that no Liberty file holds.
The proof then passed on the merged netlist (``make equiv-top``):

.. code-block:: text

   MERGE 70 clock-gate copies merged into 68 gates
   EQUIV PASS: trc_top build/checks/equiv_top_merged.v

.. code-block:: text

   MERGE u_merge_centre.u_east.g_entry[2].u_gate.u_icg_lane_4 ENA comes from net5939, its original's from _13147_, equal by truth table over 3 leaves within 2 levels
   MERGE u_merge_centre.u_east.g_entry[3].u_gate.u_icg_lane_4 ENA comes from net5942, its original's from _13148_, equal by truth table over 3 leaves within 2 levels
   MERGE 70 clock-gate copies merged into 68 gates
   MERGE FAIL: u_merge_centre.u_east.g_entry[2].u_gate.u_icg_lane_4 ENA comes from _22270_, its original's from _13147_, and their cones reach 38 leaves within 5 levels, more than 20, and differ within 4
   MERGE FAIL: u_merge_centre.u_east.g_entry[2].u_gate.u_icg_lane_4 ENA comes from _05982_, its original's from _13147_, and their logic differs where _05982_=1, _09154_=0, _09153_=0, _09969_=0
   MERGE FAIL: u_merge_centre.u_east.g_entry[2].u_gate.u_icg_lane_4 ENA comes from net5939, its original's from _13147_, and their logic differs where _09969_=0, _09154_=0, _09153_=0
   MERGE FAIL: u_merge_centre.u_east.g_entry[2].u_gate.u_icg_lane_4 ENA comes from net5939, its original's from _13147_, and their cones can't be compared, remap13855 is a NOR2x1_ASAP7_75t_Q, which has no cell in $FLOW_HOME/platforms/asap7/lib/NLDM/*_SS_*.lib*

A ring left by the top's ECO
----------------------------

CI failed on the commit that named the closing build ``top_v26b``, at the
top's routed gate. The router's wiring check found one ring on a scan enable
leaf net, in the M2 wires that the ECO's detailed route had laid again:

.. code-block:: text

   Loop scan_enable_leaf_340_out M2 (756.297, 154.485)
   [INFO DRT-9905] check_wiring: 1 faults.
   GATE FAILED trc_top:routing:opens: 1 faults in the router's wiring check

The check found nothing on ``6_route.odb``, so the ring came from the ECO's
route. The sign-off command's routing check had passed the same build. The
ECO now reads the check's list after its last detailed route, takes the wire
off each net that it names and routes those nets once more. On the closing
lane ``lane_v13`` the top was rebuilt from the ECO stage at eight threads as
``top_v30``:

.. code-block:: text

   ECO 1 nets with wiring faults: scan_enable_leaf_340_out
   ECO route markers left: 0
   ECO wiring faults left: 0
   GATE 30 results, 0 findings, 0 listed, 0 failed

Every ``FINAL`` figure of ``top_v30`` equals that of ``top_v26b`` (setup
+9.4 ps and hold +23.1 ps at SS, hold +5.7 ps at FF, lane clock pins 7.0 ps
apart, 3.66% hold buffers). The final DEFs differ only in the wires of 17
of 43,232 nets, the rerouted net and 16 nets near it. The whole of ``.ci/run`` then ran in a
clean clone of ``2a20947`` with an empty home folder and passed in 42
minutes on this machine, both routed gates at 30 results without a finding
and both levels proved equal. The
lane's routed gate had no finding on the same commit.

CI on the closing build of lane_v21 and top_v37
-----------------------------------------------

``.ci/run`` ran in a clean clone of ``5e804e7`` with an empty home folder
and passed in 33 minutes: both routed gates gave 30 results without a
finding, both levels were proved equal, and the early runs, the floorplan
checks and the function runs passed. The top's final DEF there is byte for
byte the closing build's (MD5 ``4168f1b5...``), with the scan enable
repeaters that the ECO now adds.

.. code-block:: text

   GATE 30 results, 0 findings, 0 listed, 0 failed        (trc_lane)
   GATE 30 results, 0 findings, 0 listed, 0 failed        (trc_top)
   EQUIV PASS: trc_lane build/trc_lane/6_final.v
   EQUIV PASS: trc_top build/checks/equiv_top_merged.v
   floorplan and scan targets met

CI on the closing build of lane_v21 and top_v38c
------------------------------------------------

``.ci/run`` ran in a clean clone of ``4ec0a2a`` with an empty home folder
and passed in 33 minutes (1,984 s): both routed gates gave 30 results
without a finding, both levels were proved equal, and the early runs, the
floorplan checks and the function runs passed. The top's final DEF there is
byte for byte the closing build's (MD5 ``45a8e5ec...``). The top's gate
lists the 26 scan output gate inputs, which ``scan_en`` ends in func mode,
as a note.

.. code-block:: text

   GATE 30 results, 0 findings, 0 listed, 0 failed        (trc_lane)
   GATE 30 results, 0 findings, 0 listed, 0 failed        (trc_top)
   EQUIV PASS: trc_lane build/trc_lane/6_final.v
   EQUIV PASS: trc_top build/checks/equiv_top_merged.v
   floorplan and scan targets met

Not checked
-----------

* The gate takes the router's markers from its own report of the last
  detailed route, and does not check the rules afresh.
* Unconstrained inputs without an input delay are not judged by the gate.
  The sign-off command's early checks judge them.
