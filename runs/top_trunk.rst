Top clock trunk
===============

The trunk is a one-dimensional H-tree over the next power of two of lane
slots. With six lanes there are eight slots and the lanes take slots 1 to 6,
so the root stands at the die's middle (500.148 um, against the clock pin at
500.124 um). Branches at 2p, p and p/2 (p = 166.704 um) reach every lane over
3.5p = 583 um of wire. Legs longer than 170 um get evenly spaced repeaters.
Trunk buffers are LVT ``BUFx12f`` placed by the script in the strip, and the
trunk nets are given M6 and M7 at twice the width and spacing.

The lanes are read through views written from the lane with its own tree
(mean register latency 194.8 ps). These views are provisional, so every
figure here is an estimate at SS with the 5% late derate, on placement
parasitics.

Lane clock pins
---------------

A branch with one lane under it drives less load, so lanes 0 and 5 came
12 ps early at first. The script now pads every early leg by weakening its
leaf buffer, and adds a delay buffer ahead of the lane pin where that is not
enough.

.. list-table::
   :header-rows: 1

   * - lanes
     - die (um)
     - aspect
     - lane clock pins (ps)
     - spread (ps)
   * - 5
     - 833.6 x 166.3
     - 5.01
     - 328.9 to 330.4
     - 1.5
   * - 6
     - 1000.3 x 166.3
     - 6.01
     - 296.2 to 296.9
     - 0.7
   * - 7
     - 1167.0 x 166.3
     - 7.02
     - 328.2 to 329.7
     - 1.5

The targets are 20 ps of spread and 360 ps at the latest. Before the padding,
six lanes spread 12.4 ps and five lanes 21.8 ps. With an odd count the die pin
stands half a pitch from the root, and a buffer under the pin drives that leg,
which costs about 30 ps. The five and seven lane runs used the six-lane outline,
so their aspect is off. With the lane outline derived for the count, the die
comes back near 6 to 1. At seven lanes the table write strobe into the far
lane misses by 120 ps already at placement (``lut_valid`` of
``g_lane_6.u_lane_6``), since the distribution spine keeps three slices over
a longer strip. Those builds were not kept.

Top registers
-------------

Each lane slot also has a tap for the top's plain registers nearest to it and
one for its clock gates, one stage earlier. The tree builder grows a tree
under each tap and each gated net, and the script then adds delay buffers
behind a tap until its registers reach the lanes' mean pin arrival plus the
lane latency (491.4 ps), within 10 ps.

.. list-table::
   :header-rows: 1

   * - tap
     - registers
     - delay buffers
     - mean arrival (ps)
   * - plain, lanes 0 to 5
     - 3,462
     - 3 to 5
     - 482.0 to 500.9
   * - gated, lanes 0, 1, 4 and 5
     - 2,448
     - 1 to 3
     - 482.3 to 498.2
   * - gated, lane 3
     - 3,044
     - 0
     - 494.0
   * - gated, lane 2
     - 972
     - 0
     - 507.2

The gated tap of lane 2 holds part of the drift loop. Its tree behind the
gates is deeper than one stage, so it ends 16 ps late without any delay of
its own. With the earlier lane views (latency 180.0 ps) the gated taps of
lanes 2 and 3 ended 38 to 56 ps late, and hanging the gate taps one stage
earlier took 17 ps off each.

Timing after the trunk
----------------------

With the trunk and the trees built and no repair after them, setup is
-31.6 ps (TNS -348 ps) and hold -67.7 ps. The worst setup ends are a gradient
hop register (``g_hop[3].u_grad_hop.out_data[21]``) and the drift loop's
``raw`` registers. The worst hold ends are a scan input of the merge FIFO and
the loop control pipe ``u_loop_control``.

What was not done
-----------------

* No setup or hold repair after the tree, and no routing of the trunk.
* The gated tap of lane 2 ends 16 ps late, outside the 10 ps window.
* The lane latency comes from the provisional views and will move with the
  routed lane.
