Lane floorplan for six lanes
============================

With ``NUM_LANES`` at 6 the lane had to become wider and shorter, so that the
die keeps its aspect of about 6:1. The floorplan script now derives the
outline from the synthesized area and from ``NUM_LANES``, and prints the
derivation.

Outline
-------

The core holds the synthesized cells, each flop counted at the size of its
scan twin, with 10% added for the clock tree, repair and hold buffers, plus
the macros, all at 66% utilization. The die is ``NUM_LANES`` lanes in a row
with 6 um channels, a 12 um north strip and a 2 um margin. With ``w`` the
core width, ``A`` the core area, ``m`` the 1.08 um lane margin, ``c`` the
channel, ``s`` the strip and ``d`` the die margin, the die is 6:1 when

``N (w + 2m) + (N - 1) c + 2d = 6 (A / w + 2m + s + 2d)``

which is a quadratic in ``w``. From the log of the floorplan::

   OUTLINE cells 8479.5 um2 x 1.1 + macros 6179.7 um2 at 66%: core 23496 um2
   OUTLINE 6 lanes: core 158.54 x 148.23 um, lane 160.70 x 150.39 um, die 998.2 x 166.4 um (6.00:1)

.. list-table::
   :header-rows: 1

   * - item
     - eight lanes, as planned
     - six lanes
   * - lane core (um)
     - 137.81 x 170.10
     - 158.54 x 148.23
   * - lane outline (um)
     - 139.97 x 172.26
     - 160.70 x 150.39
   * - die (um)
     - about 1,045 x 170
     - 998.2 x 166.4

The macros keep the arrangement of the first floorplan. The twelve line stores stand in the
south half in two rows of six, T above the stream band and R above T, as
facing pairs with a 4 um pin channel. The four lookup banks stand in the
north half as two facing pairs under the band of north port registers.

Write mask ties
---------------

Synthesis tied all 768 write mask pins of the line stores to one tie cell,
and placement repair then added 788 buffers behind it to spread the load
over the lane.

The floorplan now gives each line store a tie cell of its own, fixed in the
pin channel beside the store's mask pins, and keeps the tie and its net out
of repair. The Liberty of the tie cell sets no load limit, so 64 pins on a
short net break no rule.

.. list-table::
   :header-rows: 1

   * - placed lane
     - eight-lane outline, one tie
     - six-lane outline, a tie per store
   * - cells behind the mask ties
     - 788 buffers
     - none (12 ties)
   * - cells
     - 60,237
     - 59,433
   * - setup WNS at SS
     - +12.1 ps
     - +17.2 ps

The remaining 21 tie copies that repair still makes serve constant register
inputs in the difference stage, one per pin.

Interpolator fractions
----------------------

The same run took the interpolator with a copy of the fraction registers for
each pixel (12,320 registers, 72 more). Before, one fraction bit fed the
multipliers of all four pixels, and the interpolator was the worst path ahead
of placement repair: -54.4 ps at
``u_front.u_interp.g_channel[0].g_pixel[2].u_top.difference[15]``, with 69
failing endpoints and -939 ps in all.

After the change the worst path ahead of repair is a halo port register
(-16.5 ps, 22 endpoints), and the interpolator's outputs close at +23.7 ps
after repair.

The floorplan check (``make check-floorplan``) passed on the placed lane:
64.2% utilization, the macro rows and pairs, pin sides, the clock pin at the
middle of the north edge, and four chains of 3,080 flops.
