Top clock trunk with repair
===========================

The trunk run now ends with the constraints read again on the built tree and
with repair of setup at SS and of hold at SS and FF. It reads the routed
lane's own views, and aims the top's registers at the lanes' mean pin
arrival plus the mean register latency inside the routed lane (230.7 ps from
the lane's clock pin, measured by the top's view script with the lane's wires
extracted). Every figure is at SS with the 5% late derate, on placement
parasitics, and rests on the typical-only macro views inside the lane, so it
is an estimate. The strip is 16 um high (see the routing record).

Causes and fixes
----------------

* **Trunk estimates after a reload.** A reloaded trunk database timed the
  lane pins 340 to 375 ps where the building session had 296 ps. The rule of
  double width is kept in the database, but wire estimates read the width
  only of a rule made in the session, and the layer range of a net is not
  kept at all. Every later stage now gives the trunk nets a new rule of the
  same widths and their layers again (``trunk_layers.tcl``). The reloaded
  arrivals then equal those of the building session.
* **Late gated tap.** A tap that comes late now moves up the trunk, next to
  the buffer of that stage, and an early tap gets small SLVT delay buffers
  ahead of its input rather than behind its output, where each buffer had to
  drive the whole tree and added 20 to 35 ps.
* **Lanes early at FF.** With RVT delay buffers and mixed trees behind the
  taps, the top's registers stood 38 ps early against the lanes' port
  registers at FF while balanced at SS. The trees below the taps now use the
  lane tree's SLVT buffers, and so do the tap delays.
* **Gated trees along the strip.** Each clock gate drove registers near up
  to six lanes, so 154 clock nets crossed the middle of the strip and the
  top's registers spread over 128 ps. A gate whose registers lie near several
  lanes now gets a copy for each further lane (93 copies), on the same clock,
  enable and test enable. Hold buffers fell from 5,584 to about 2,100.
* **Hold buffer cells.** Hold repair may use the HB cells, which the general
  list of cells keeps out. One of them replaces two small buffers.
* **Trunk buffers.** The trunk uses SLVT ``BUFx16f`` at most 120 um apart. On
  the global routes it reached the lanes 30 to 50 ps sooner than LVT
  ``BUFx12f`` at 170 um.
* **Ports straight into the lanes.** The 1,608 stream and lane scan nets run
  from the south pins straight into the lanes and are kept free of repair
  (see the routing record).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (previous record)
     - built, no repair
     - repaired
   * - lane clock pins (ps)
     - 296.2 to 296.9
     - 259.3 to 260.1
     - 259.3 to 260.1
   * - top registers (ps)
     - 482 to 507 (tap means)
     - 457.5 to 545.9, mean 495.7
     - 457.4 to 545.9, mean 495.6
   * - target for the top registers (ps)
     - 491.4
     - 490.3
     - 490.3
   * - setup WNS, SS (ps)
     - -31.6
     - -151.7
     - +4.5
   * - setup TNS, SS (ps)
     - -348
     - -5,118
     - 0
   * - hold WNS, SS / FF (ps)
     - -67.7
     - -74.8 / -53.8
     - +9.4 / -16.2
   * - hold buffers
     - 
     - 
     - 2,302, 148 um2, 2.42% of cell area

The setup miss before repair comes from the enables of the gate copies, which
run from the original gate's enable logic to the copies near other lanes.
Repair buffers them. The hold miss left at FF is on stream ports, which run
straight into the lanes.

An earlier pass of this run read views that the top's script had written
from a snapshot of the lane, and those carried no lane wires, because the extraction
was made but never handed to the timer. Its lane latency (124.0 ps) was too
short, and its figures are not kept. The script now extracts for timing.

What was not checked
--------------------

* The trunk estimate uses M5 resistance for clock wires. On the global
  routes and after extraction the same trunk reads 60 to 115 ps later (see the
  routing records).
