First synthesis and the lane count
==================================

The first synthesis of the lane and the top, at full size, gave far more
cells than the first estimate of 36,000 cells a lane and 28,000 in the top.
The lane count was then chosen so that the whole engine comes nearest the
316,000 cells that the die was sized for.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
   * - ``trc_lane``
     - 36,000
     - 50,300
   * - ``trc_top``
     - 28,000
     - 27,600

Registers dominate the lane (12,248 of its 50,282 cells in that run), and
every one of them becomes a scan flop after the floorplan.

Lane count
----------

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - cells, lanes and top
     - from 316,000
   * - 5
     - 279,100
     - -36,900
   * - 6
     - 329,400
     - +13,400
   * - 7
     - 379,700
     - +63,700
   * - 8
     - 430,000
     - +114,000

We set ``NUM_LANES`` to 6, which lies inside the accepted range of 5 to 8.
With fewer lanes the lane is made wider and shorter so that the die stays
near 6:1. The floorplan script derives the outline from ``NUM_LANES`` and
the synthesized area (see the run record of the six-lane floorplan).

The swath becomes narrower in proportion (six bands of 512 pixels), and the
throughput falls to 24 pixels per clock. The top's cell count is expected to
shrink somewhat with two fewer hops, and is taken again from its own
synthesis.
