The routed lane
===============

This is the first lane routed to the end, with its GDS and hand-off views.
It comes from the flow as the make targets run it today: the six-lane
outline, a tie per line store, a buffer on every port, the tree with the
macro buffers and the insertion delay, the global route with the row channel
and the halo band, and two repair rounds after detailed routing.

Figures by stage
----------------

Setup is at SS and hold at FF, both with the 5% derates. Up to the global
route the parasitics are estimates, and after routing they are extracted.
Latencies are late arrivals at SS with the derate, from the lane clock pin.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - register latency (ps)
     - macro latency (ps)
     - overflow (edges)
     - router markers
   * - placed
     - -4.1
     - -7.6
     -
     -
     -
     -
     -
   * - clock tree, repaired
     - +0.3
     - 0
     - +10.0
     - 235.2 to 256.3
     - 215.0 to 255.6
     -
     -
   * - global route, repaired
     - +7.4
     - 0
     - +10.0
     - 237.2 to 262.5
     - 216.4 to 261.5
     - 10
     -
   * - routed, extracted
     - +12.0
     - 0
     - +9.3
     - 225.6 to 249.5
     - 204.7 to 246.2
     -
     - 15

The estimates ahead of routing run 10 to 15 ps above the extracted
latencies, so the tree stage's figures over 250 ps came back inside the
budget.

.. list-table::
   :header-rows: 1

   * - routed lane
     - value
   * - core and outline
     - 158.54 x 148.23 um, 160.70 x 150.39 um
   * - cells
     - 9,713.5 um2 (60,346 cells placed, 7.7% SLVT)
   * - utilization (cells, taps and macros over the core)
     - 67.6%
   * - hold buffers
     - 4,027 cells, 327.7 um2, 3.37% of the cell area
   * - register arrivals, spread
     - 23.9 ps
   * - macro pins ahead of the mean register
     - 7.5 ps

Sign-off of timing
------------------

``signoff run signoff/trc_lane.toml --only slack,electrical,clocks`` on this
lane passed all three groups (slack 36 of 36 items, electrical 13 of 13,
clocks 10 of 10):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +15.2 ps
   * - hold slack, func, FF
     - +9.4 ps
   * - clock latency, mean of the registers at SS (midway between early and late)
     - 217.4 ps
   * - clock skew
     - 21.8 ps
   * - port skew
     - 12.6 ps
   * - clock slew at the registers, TT
     - 35.7 ps

The previous lane, without the insertion buffer, passed the same groups with
+17.8 ps of setup, +7.9 ps of hold, 188.8 ps of mean latency and 22.5 ps of
skew. Before the port buffers, an earlier lane failed electrical on 92 ports
that met logic with no buffer between.

Lane budget
-----------

We fix the lane's clock budget from this lane. Every flop and macro clock
pin is reached between 190 and 250 ps from the lane clock pin, late at SS
with the derate. This lane measures 204.7 to 249.5 ps, with the registers at
a mean of 235.4 ps. The top balances its trunk to the lane pins and hangs its
own registers on it, so it counts on that mean.

The margin at the top of the window is small (0.5 ps), because this run's
tree came out 10 ps slower than the previous one from a similar placement.
The insertion buffer was sized on that previous run, which reached its
macros at 172.7 ps and its registers at 192.2 to 218.5 ps.

Net names
---------

The first whole sign-off run stopped in its netlist checks (rtl, structure,
crossings), because each write mask tie and each macro clock buffer had the
same name as its net, which Verilog does not allow (28 names). The scripts
now name these nets apart (``mask_high``, ``macro_clock``), and the lane was
built again from the floorplan. The rebuilt lane gave the same figures at
every stage.

Whole sign-off
--------------

The whole ``signoff run signoff/trc_lane.toml`` on the rebuilt lane ended in
SIGNOFF FAIL, with 24 groups passed (timing, clocks, electrical, equivalence,
RTL checks, LVS, DRC, placement, grid, power, IR drop, bench, gate-level
simulation, coverage and mutants among them) and four failed:

.. list-table::
   :header-rows: 1

   * - group
     - item
     - cause
   * - routing
     - 10 metal spacing and 5 end-of-line markers on M4
     - the router's markers at the plain macros' pin edges
   * - structure
     - unread inputs ``lane_index[2:0]`` and ``test_mode``
     - the lane's RTL reads neither
   * - crossings
     - ``static/lane_index`` matches no crossing
     - follows from the unread ``lane_index``
   * - record
     - no row for ``trc_lane`` in the sign-off record
     - no run with ``--record`` yet

Open
----

* 15 router markers remain on M4, on three signal nets and the supplies, at
  the pin edges of the plain macros ``u_ring.g_store[1]`` and
  ``u_ring.g_store[3]`` (see the run record of the macro pin edges).
* The macros are 7.5 ps ahead of the registers on average, not 25.
* Utilization is 67.6% against the 66% aimed at.
* All figures that rest on the macros' typical-only timing views are
  estimates.
