Top global route and strip height
=================================

The first global routes of the top failed on the 12 um strip. Every run here
routes M2 to M7 for signals, with M1 for pin access only, and keeps M8 and M9
for the supply mesh. Over the lanes only M7 is free, so every horizontal wire
of the top runs in the strip, the halo row above the lanes and the north
margin.

Congestion at 12 um
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - gcell edges short
     - overflow (tracks)
   * - 12 um, 25% reserve on every layer
     - first route after the trunk
     - 43,466 at first, router gave up rules on 379 nets
     - 149,863
   * - 12 um, no reserve
     - reserve taken off
     - 13,463
     - 13,940
   * - 12 um, placement only
     - no tree, no repair
     - 1,220
     - 
   * - 12 um, gate copies
     - gated trees kept near one lane
     - 11,931
     - 
   * - 12 um, lane abstract open on M6
     - the lane's own M6 shapes instead of a full block
     - 3,918
     - 3,974
   * - 14 um
     - strip 2 um higher
     - 208
     - 
   * - 16 um
     - strip 4 um higher
     - 0
     - 0

The map put the overflow in the middle third of the strip (x from 400 to
700 um), where the routes of the centre logic converge, and then over the
lanes, where the router parks detours on layers with no tracks. At
placement, 710 signal nets cross the middle of the strip, and the tree added
154 clock nets there before the gate copies. A 12 um strip offers about 710
horizontal tracks at that cut (M2 after its rails, M4 and M6), so the
placed netlist already fills it. The first floorplan's bound of 400 wires at any cut is
not met by the top's RTL, chiefly by the pad registers of the hops
(``g_hop.g_pad``, 114 nets), the merge hops (88) and the logic between them.

An abstract that kept the lane's M6 shapes instead of blocking the whole
layer was tried as well. Its merged shapes still cover 77% of the lane's M6,
so almost no track crosses a lane, and it only halved the shortfall.

Fix
---

The strip was raised to 16 um (die 1000.272 x 170.370 um, 5.87 to 1). The
die grows by 4 um, or 2.4%. The lanes, channels and pins are unchanged.

Global route at 16 um
---------------------

On the routed lane's own views:

.. list-table::
   :header-rows: 1

   * - figure
     - after the trunk (placement wires)
     - global routes
     - after padding, taps and repair
   * - lane clock pins (ps)
     - 259.3 to 260.1
     - 284.7 to 324.4
     - 323.4 to 325.7
   * - top registers (ps)
     - 457.4 to 545.9, mean 495.6
     - 485.7 to 624.7, mean 556.2
     - 511.4 to 624.7, mean 566.5 (target 555.3)
   * - setup WNS, SS (ps)
     - +4.5
     - -162.2 (TNS -11,691)
     - -55.1 (TNS -2,563)
   * - hold WNS, SS / FF (ps)
     - +9.4 / -16.2
     - -44.9 / -50.6
     - -11.4 / -30.7
   * - hold buffers
     - 2,302 (2.42%)
     - 
     - 7,024 (6.34%)
   * - overflow (tracks)
     - 
     - 0
     - 5 after the incremental update

The trunk reads 25 to 65 ps later on the global routes than on placement
wires, and unevenly, because legs that drive two lanes take longer routes
round the crowded middle. The stage therefore pads the early legs and delays
the taps again on the global routes before repair. The latest lane pin stays
under the 360 ps bound there.

Most hold buffers added at this stage go to scan paths between neighbouring
registers of different taps (3,266 scan inputs in one count). Hold misses
left are the lanes' scan outputs and the stream inputs at FF. Those nets run
straight between the south pins and the lanes and are kept free of buffers,
since a buffer could stand only in the strip, 150 um away.

What failed or went unchecked
-----------------------------

* The 16 um strip breaks the first floorplan's 12 um strip and the
  floorplan check's bound of 11.9 to 12.5 um. Either the specification and
  the check follow, or the top's
  RTL must bring the wires along the strip under 400 at any cut.
* A run on views without the lane's wires ended at 7.76% hold buffers and is
  not kept.
