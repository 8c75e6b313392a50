Top: south port budgets, the lane's insertion buffer and the trunk's width
==========================================================================

This series of runs took the top from a setup miss of 78 ps and a hold miss
of 28 ps to a few picoseconds either way, with every lane clock pin within
budget. Every run here used eight threads, except where a row says four, on
the current RTL. The lane was rebuilt for each change of its constraints.

South port budgets
------------------

The stream and scan ports run straight from the die's south edge into the
lanes, with no top register between, and both levels time them from the
mean clock arrival of their own registers. On the committed flow
(``top_head``) the routed top found the lane inputs 50 ps short of setup
(78 ps on the scan inputs, which took 350 ps outside against the stream's
320) and the lanes' scan outputs 28 ps short of hold at FF:

.. code-block:: text

   -78.0     4 u_lane_1/scan_in          (setup, SS)
   -50.1   256 u_lane_1/s_axis_tdata     (setup, SS)
   -28.4    15 scan_out                  (hold, FF)

Inside the lane, the -50 ps minimum input delay that an earlier top had
asked for had strung nine hold buffers onto each stream input (121 ps at
FF, 296 ps at SS), and the input registers sit at the south edge, on late
branches of the lane's tree at FF. The top's mean register arrival at FF
comes about 75 ps after the lane pin plus the lane's own mean, since the
top's taps scale less from SS to FF than the lane's tree. That helps the
stream's hold at the top and takes it from the scan outputs.

The budgets were set from the routed top's own margins, in two rounds:

.. list-table::
   :header-rows: 1

   * - run
     - lane inputs, minimum delay
     - lane scan outputs, minimum delay
     - top setup WNS (ps)
     - top hold WNS at FF (ps)
   * - ``top_head``
     - -50
     - 0
     - -78.0 (scan inputs)
     - -28.4 (scan outputs)
   * - ``top_v3``
     - -25
     - -60
     - -43.4 (scan outputs)
     - -4.9 (stream)
   * - ``top_v4``
     - -32
     - -20
     - -1.2 (drift loop)
     - -3.5 (merge centre)

The top's core scan inputs now take the stream's 320 ps, since they enter at
the same edge and the lane's 350 ps south budget already counts the 30 ps
from the die edge to its pins.

Lane insertion buffer
---------------------

The lane rebuilt for ``top_v4`` put its latest register at 252.1 ps and its
latest macro clock pin at 252.7 ps, over the 250 ps ceiling of the lane
budget. The BUFx2 between the lane's clock port and the tree's root, which
lifts the earliest macros over the 190 ps floor, was replaced by a BUFx4f:
registers 219.7 to 248.5 ps and macros 198.6 to 247.8 ps.

Trunk width
-----------

On that lane the top (``top_v5``) came out of detailed routing with its lane
clock pins 37 to 57 ps later than on the global routes, and the ECO's leaf
swaps could not bring them under 360 ps:

.. code-block:: text

   GROUTE repaired lane clock pins 319.2 to 321.1 ps
   ECO padded lane clock pins 357.8 to 377.2 ps, spread 19.4 ps (within 20), latest 377.2 ps (at most 360)

The routed DEF shows why. The trunk's rule asked for twice the width on M6
and M7, and the estimates used it, but M6 has only the widths 0.032, 0.16,
0.288, 0.416 and 0.544 um, so the router drew the legs at 0.032 um (as taper).
One leg net had 98 M6 pieces and 64 V6 jogs to M7 around the supply via
stacks under every M7 strap. The rule now keeps only the double spacing, so
the estimates use the width that is drawn. A trial with M7 straps at twice
the density for IR drop (``exp_grid``, four threads) made the legs worse
still (343.2 to 395.7 ps extracted) and was not kept.

ECO timing repair
-----------------

The ECO stage now also mends the last misses on the extracted wires, by hold
buffers and setup sizing, and routes the changed nets again. The first
version, with a 2 ps hold margin, strung 1,502 buffers for six endpoints,
because the margin took in the lane stream pins, whose nets are kept from
repair. It now repairs only the endpoints that miss and stops at 0.5% of
cells, going on with what it mended when it reaches that bound.

Global-route hold margin
------------------------

With the narrower trunk rule the top's hold buffers rose to 7.09%. A run
with the global route's hold margin cut from 5 to 2 ps (``exp_margin``, four
threads) took them to 5.65% with the same lane clock pins, so the margin is
now 2 ps, and the ECO stage mends what the routed wires change.

Supply straps
-------------

The top's own IR drop estimate read 2.2% to 2.3% on VDD in the strip, where
the nearest VDD bumps lie 18 um south of the strip and the nearest VSS row
runs through it. M8 and M9 straps went from 1.6 to 2.0 um, the widest that
M8 allows, on the same pitch and feed points. The rebuild from the grid
stage (``top_v9``) read VDD 2.01% and VSS 1.76% against 2.23% and 1.88% on
``top_v8``. Its timing moved by a few picoseconds, since the trunk's
extracted legs couple to M8.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, SS (ps)
     - hold WNS, SS / FF (ps)
     - lane clock pins (ps)
     - top registers (ps)
     - hold buffers
     - IR VDD / VSS
   * - ``top_head``
     - -78.0
     - -9.6 / -28.4
     - 342.8 to 345.9
     - 513.8 to 644.7
     - 6.16%
     - 
   * - ``top_v4``
     - -1.2
     - 20.1 / -3.5
     - 335.9 to 355.2
     - 505.2 to 615.1
     - 5.30%
     - 2.20% / 1.96%
   * - ``top_v5`` (ECO stopped)
     - -52.6 before the ECO
     - 6.8 / -18.2 before the ECO
     - 357.8 to 377.2
     - 526.4 to 655.6
     - 
     - 
   * - ``top_v6``, trunk rule at 1x width
     - -7.3
     - 16.4 / -6.0
     - 311.9 to 315.9
     - 480.9 to 632.4
     - 7.09%
     - 2.26% / 2.00%
   * - ``exp_margin``, four threads
     - -6.5
     - 9.0 / -11.8
     - 313.0 to 315.4
     - 483.1 to 623.6
     - 5.65%
     - 
   * - ``top_v7``, lane inputs at -22 ps
     - 2.6
     - 24.4 / -15.1
     - 315.7 to 332.4
     - 469.5 to 597.2
     - 5.07%
     - 2.28% / 2.21%
   * - ``top_v8``, lane inputs at -40 ps
     - -6.2
     - 21.2 / 3.7
     - 312.4 to 314.1
     - 483.2 to 596.2
     - 4.78%
     - 2.23% / 1.88%
   * - ``top_v9``, 2.0 um M8 and M9 (kept)
     - 1.5
     - 21.2 / 3.7
     - 315.0 to 316.6
     - 484.6 to 597.7
     - 4.78%
     - 2.01% / 1.76%

Setup and hold are the final stage's figures on the extracted wires, with
the lanes read through their timing views. The lane clock pins and top
registers are late arrivals at SS from the die's clock pin.

Not checked
-----------

* The margins at the south ports moved by up to 20 ps between routed tops
  built from the same scripts on lanes a few picoseconds apart, because the
  ECO's leaf swaps set where the lane pins land against the top's
  registers. The lane's budgets cover the runs above, not every rebuild.
* The IR figures here are the project's own estimate at TT with an input
  activity of 0.2. The sign-off command's IR check is run separately.
