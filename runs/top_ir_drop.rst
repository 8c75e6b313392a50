Top: static IR drop of the strip
================================

The project's own estimate (``make ir-top``, ``flow/top/ir_drop.tcl``) feeds
the grid at the bump feed points on M9, loads every top cell from its power
at TT with an input activity of 0.2, and loads each lane with its measured
power over its own supply pins. It must meet the top's 2.0% share of the
3% per rail. All runs below are at eight threads; the lane drew 187 to
188 mW in each.

Where the drop was
------------------

On ``top_v12`` the worst nodes were strip cells, 2.12% on VDD and 2.01% on
VSS, while the lanes' own supply pins dropped at most 1.2%. Halving the
resistance of one layer at a time, on the same database, showed no single
layer at fault:

.. list-table::
   :header-rows: 1

   * - layer at half resistance
     - VDD (mV)
     - VSS (mV)
   * - none
     - 14.87
     - 14.05
   * - M7
     - 14.26
     - 14.04
   * - M8
     - 14.26
     - 13.39
   * - M9
     - 13.78
     - 13.95

The voltage map of ``top_v14`` shows why. The VSS drop sits on one rail,
the one between the strip's two lowest rows, which hold the buffers that
drive the lanes' north pins, and it peaks midway between the M7 VSS straps,
which stand 10.8 um apart:

.. code-block:: text

   x (um)  780.7  786.1  791.5  796.9  802.3  807.3  813.2
   mV        4.6   10.9    5.2   14.0    6.1   13.8    5.5   (rail at y = 153.36 um)
   y (um)  153.36  153.90  154.44  156.60  159.84
   mV        14.0     6.4     6.5     4.0     1.6         (x = 794 to 800 um)

The strip's VDD drop behaves the same way on its highest rows, where the
nearest VDD bump row lay 18 um south of the strip.

Changes
-------

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD
     - VSS
     - lane clock pins (ps)
     - kept
   * - ``top_v12``
     - M7 10.8 um, M8 and M9 2.0 um on 8 um, bumps centred
     - 2.12%
     - 2.01%
     - 
     - 
   * - ``top_v14``
     - M8 2.0 um on 6 um, M9 3.0 um on 8 um
     - 2.03%
     - 2.01%
     - 309.9 to 311.0
     - yes
   * - ``top_v15``
     - bump array 4 um north, M8 offset with VSS over the lowest rows
     - 1.85%
     - 2.004%
     - 
     - yes
   * - ``exp_m7`` (four threads)
     - M7 7.2 um
     - 1.25%
     - 1.27%
     - 333.3 to 357.8, spread 24.4
     - no
   * - ``top_v16``
     - M7 9.6 um
     - 1.68%
     - 1.57%
     - 309.8 to 312.2
     - yes

The rail drop grows with the square of the M7 pitch, and the two points at
10.8 and 7.2 um fit 4.7 mV plus 0.080 mV per um squared. Every M7 strap also
puts a column of via landings across the strip's M6 tracks, and at 7.2 um
the clock trunk's legs jogged round them until the lane clock pins spread
24 ps against 20. At 9.6 um the spread stayed at 2.4 ps.
