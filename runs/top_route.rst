Routed top
==========

The top was routed on the 16 um strip from the global routes of
``top_groute_strip``, filled, extracted and streamed with the routed lane's
GDS in every lane instance. The lanes are read through the routed lane's own
views (``build/trc_lane/views``), and the top's registers aim at its mean
register latency of 230.7 ps. All figures rest on the typical-only macro
views inside the lane, so they are estimates.

Detailed route
--------------

The first detailed route stalled at 314 markers after ten iterations, 288 of
them shorts on M7. Hold repair had put buffers on seven stream and lane scan
nets, which run straight from the south pins into the lanes. The buffers
could stand only in the strip, so each net climbed 150 um over its lane on
M7 and came back down beside its own other half. The trunk script now keeps
every net that runs straight from a port into a lane free of repair (1,608
nets), and the route closed in under 7 minutes on 6 threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The technology LEF has no antenna rules, so antenna repair has nothing to do.

Extracted timing
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - global routes, repaired
     - routed and extracted
   * - setup WNS, SS (ps)
     - -55.1
     - -68.8
   * - setup TNS, SS (ps)
     - -2,563
     - -2,582
   * - hold WNS, SS / FF (ps)
     - -11.4 / -30.7
     - -32.3 / -42.9
   * - lane clock pins (ps)
     - 323.4 to 325.7
     - 333.7 to 375.7
   * - top registers (ps)
     - 511.4 to 624.7, mean 566.5
     - 526.3 to 655.3, mean 593.2 (target 586.5)
   * - hold buffers
     - 7,024, 6.34%
     - 7,024, 430 um2 of 6,786 um2, 6.34%
   * - router markers
     - 
     - 0

The worst setup ends are the dividers of the drift loop:

.. code-block:: text

   u_drift_loop.g_axis[1].u_divider.remainder[32]$_DFF_P_/D  -68.83 (VIOLATED)
   u_drift_loop.g_axis[2].u_divider.remainder[25]$_DFF_P_/D  -63.97 (VIOLATED)
   u_drift_loop.u_centre.out_data[46]$_DFF_P_/D             -43.83 (VIOLATED)

Every hold miss in the report is a lane's scan output at its port
(``u_lane_1`` to ``scan_out[7]``, -42.9 ps at FF). Those nets run straight
from the lane to the south edge and are kept free of buffers, so the hold
belongs to the lane's own output register.

The legs were padded on the global routes, where the trunk read 40 ps of
spread. On the extracted wires that padding overshoots. The spread is
41.9 ps against 20, and the latest pin (lane 4) is 15.7 ps over the 360 ps
bound. The top's registers reach 655.3 ps, 5.3 ps over the 650 ps bound of
flat insertion, while the lanes' registers end near 625 ps (pin plus 226 to
250 ps). Lane and top registers lie at most about 100 ps apart, within the
120 ps limit between partitions. The timer's own skew report pairs top
registers with lane clock pins (327 ps for setup), which leaves out the
lanes' latency and does not measure that limit.

Runs not kept
-------------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS, FF (ps)
     - lane pins (ps)
     - hold buffers
     - why not kept
   * - views without the lane's wires
     - -103.6
     - -29.3
     - 344.0 to 379.6
     - 7.76%
     - lane latency 124.0 ps instead of 230.7 ps
   * - no padding on the global routes, repair on extracted wires
     - -141.8
     - -52.8
     - 
     - 8.84% at the global routes
     - every round of routed repair was taken back, since the changed cells
       could not be routed again in the crowded strip, so it was stopped

GDS
---

``6_final.gds`` (193 MB) was streamed from ``6_final.def`` with the cells'
GDS and the lane's own ``6_final.gds``. It holds six ``trc_lane`` instances
with their full contents, so the top's GDS holds the whole engine.

Static IR drop
--------------

The grid was analysed at TT, 0.70 V, with the 600 VDD and 600 VSS feed points
on the M9 straps under the bumps, and with M8 and M9 given the extraction
rules' resistance. Each lane counts as one load of 185 mW: 159 mW of cells at
an input activity of 0.2 on the routed, extracted lane, and 26 mW for its
twelve 128x64 and four 256x64 macros at 1.5 and 2.0 mW. The top's cells take
the same activity.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - share of 0.70 V
     - place
     - median
   * - VDD
     - 14.9 mV
     - 2.13%
     - clock leaf buffer behind the gated tap of lane 1, (230.4, 165.0) um
     - 6.7 mV
   * - VSS
     - 13.6 mV
     - 1.94%
     - ``u_lane_0``'s supply pins, (83.4, 76.7) um
     - 2.7 mV

VDD is over the top's 2.0% share by 0.13 point. The worst places are the
strip's clock buffers, whose rails reach the M7 straps only every 10.8 um.
The same run at an activity of 0.1 moved the figures by less than 0.1 point.

What failed or went unchecked
-----------------------------

* Setup at SS (-68.8 ps), hold at FF on the lanes' scan outputs (-42.9 ps),
  the lane pin spread (41.9 ps), the latest lane pin (375.7 ps) and flat
  insertion to the top's latest register (655.3 ps) miss.
* VDD drop is 2.13%, over the top's 2.0%.
* The cell activity behind the IR figure is assumed, not taken from the
  workload.
* The lane pins were padded on global-route estimates. Padding on the
  extracted wires, by an ECO on the routed database, was not tried.
