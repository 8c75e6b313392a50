Lane clock tree and the macro clock pins
========================================

The lane's tree runs from ``clk`` at the middle of the north edge to 12,320
scan flops, 42 clock gates and the clock pins of 16 macros (28 pins: ``wclk``
and ``rclk`` of each line store, ``clk`` of each lookup bank). The budget is
190 to 250 ps from the lane pin to every flop and macro clock pin, late at SS
with the 5% derate, with the macro pins about 25 ps ahead of the registers.

Tree latency
------------

A first tree with LVT buffers reached 260 to 282 ps in the builder's own
count and 296 ps derated. The gated branches set the latency, because each clock gate
(``ICGx1_ASAP7_75t_R``, 37 ps at 2.4 fF) sat about 150 ps down the tree, with
two levels of its own behind it, and the free branches were padded to match::

   154.16 ^ clkbuf_leaf_18_clk/Y (BUFx12f_ASAP7_75t_SL)
   191.39 ^ u_compare.u_stage6_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   246.20 ^ clkbuf_leaf_3__013378_/Y (BUFx12f_ASAP7_75t_SL)

We build the tree of SLVT buffers with a ``BUFx24`` root, size every clock
gate up to ``ICGx4_ASAP7_75t_SL`` (42 cells, 0.07% of the cells), and let the
leaf clusters span 50 um.

.. list-table::
   :header-rows: 1

   * - tree
     - builder's latency
     - derated at SS, latest flop
   * - LVT buffers, x1 RVT gates
     - 259.7 to 281.5 ps
     - 295.6 ps
   * - SLVT buffers
     - 225.6 to 243.0 ps
     - 255.1 ps
   * - SLVT buffers, x4 SLVT gates, 50 um clusters
     - 205.9 to 223.6 ps
     - 234.7 ps

Macro clock pins
----------------

The macro pins are taken off the clock before the tree is built, so that the
builder does not give them a tree of their own. The first attempt hung each
macro's pins straight on a nearby tree net. Each pin loads 25 fF, as much as
40 flop clock pins, and the branches that took them slowed down::

   CLOCK macros registers 12320: 218.4 to 314.8 ps, mean 231.8 ps
   CLOCK macros macro pins 28: 197.5 to 312.6 ps, mean 265.2 ps, -33.3 ps ahead of the registers

Every macro now gets a ``BUFx12f`` of its own beside its clock pins. A second
attempt hung these buffers on strong trunk nets whose arrival fitted. That
reached 9 to 11 ps ahead, but one weak trunk buffer took three macro buffers
and a clock gate, and its branch became the latest of the lane (261 ps at
global route).

The script now builds the tree with the macro buffers already in place, so
the builder balances the macro pins against the registers. Each buffer that
drives macro pins (the builder splits some macros' pins over a copy of the
buffer) then moves up the tree to the ancestor net that switches closest to
25 ps earlier, on x8 drivers and larger only. Without a bound on distance,
one buffer climbed to a driver far away and its macro became the latest pin
of the lane (258 ps at global route), so the ancestor must now lie within
25 um.

.. list-table::
   :header-rows: 1

   * - macro clocks, placement estimate
     - registers (ps)
     - macro pins (ps)
     - ahead
     - hold buffers at the tree
   * - on tree nets
     - 218.4 to 314.8
     - 197.5 to 312.6
     - -33.3 ps
     - 2,246
   * - own buffer on a trunk net
     - 216.2 to 242.5
     - 200.1 to 224.5
     - 10.1 ps
     - 2,226
   * - own buffer, balanced, then moved up
     - 217.2 to 242.0
     - 185.9 to 226.9
     - 14.1 ps
     - 2,515
   * - as above, ancestors within 25 um (the routed lane)
     - 207.7 to 233.1
     - 184.1 to 231.9
     - 3.4 ps
     - 2,239

The macros come out well short of the 25 ps aimed at. Within 25 um few
buffers find a strong ancestor at the right arrival, and most stay where the
builder put them. Hold at the macro inputs is repaired with buffers for the
rest, and all hold buffers together stay near 3% of the cell area. A buffer
of its own for each macro, driven from a dedicated branch of the upper tree,
would reach the aim, and is left open.

Insertion delay
---------------

Extracted, the routed lane's tree reached its registers at 192 to 219 ps and
its macros at 173 to 218 ps, so the earliest macro stood under the 190 ps
floor of the budget. A ``BUFx2`` between the clock port and the root now
lifts every sink by about 20 ps (21 ps in the estimate of the tree stage).

Trunk rule
----------

Nets above the leaves get a rule of double spacing. The kit's width tables
allow only 1x and 5x wires on M4 to M6 (0.024 and 0.120 um on M4 and M5), so a
rule of double width cannot be drawn. With one, the router kept the minimum
width on 7,340 um of trunk wire and dropped the rule's spacing as well.

The estimate takes M5's resistance for clock wires (19 ohm/um) in place of
the platform's 51 ohm/um.
