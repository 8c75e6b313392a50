Lane ECO for the line-store pin markers
=======================================

Every routed lane so far ended with 15 to 26 router markers on M4, all at
write-data and read-data pins of the unmirrored line stores
(``u_ring.g_store[1]`` and ``g_store[3]``). Three macro placements had
moved them but not removed them (see the run records of the macro pin
edges and of the routed lane). The lane now has an ECO stage,
``flow/lane/eco.tcl``, that runs on the routed database before the final
stage.

Cause
-----

The pins lie 24 nm beside a 96 nm supply bar inside the macro, which wants
72 nm to other metal. No M5 track crosses the pins of the unmirrored
macros, and where a supply strap takes the M6 track over a pin, the router
drops into the pin from the inner side. That via and its patch for minimum
area reach 84 nm into the macro, next to the bar.

Fix
---

The stage reads the markers of the last detailed route, finds the signal
nets whose wires touch them, puts a short M4 obstruction from 40 nm behind
each of their macro pins up to the macro edge, and routes those nets again.
The obstructions are removed before the database is written. The stage
fails if a marker or an unrouted net is left, or if any worst slack at SS
or FF falls by more than 3 ps.

Run of this build (``make views-lane`` on a clean build folder, eight
threads):

.. code-block:: text

   ECO markers 26 -> 0
   ECO slow setup worst slack 3.56 -> 3.56 ps
   ECO slow hold worst slack 25.77 -> 25.77 ps
   ECO fast setup worst slack 158.48 -> 158.47 ps
   ECO fast hold worst slack 9.38 -> 9.38 ps
   ECO run time 17 s

The 26 markers (11 metal spacing, 8 end of line, 5 shorts, 2 end-of-line
keep-out) took eight obstructions and nine nets in one round. In all, 73
nets have changed wires, the rest being neighbours that the router moved.

South input hold
----------------

The same build takes the lane's south inputs (stream and scan) with a
minimum input delay of -50 ps in place of 0. The top's routed runs found
hold short by up to 33 ps on the stream between its ports and the lane's
input registers, because the top times them from its own registers' mean
arrival. The lane now keeps that margin itself.

.. list-table::
   :header-rows: 1

   * - figure
     - before (routed lane record)
     - this build
   * - hold buffers, share of cell area
     - 3.37%
     - 4.02%
   * - worst hold at FF
     - 9.3 ps
     - 9.4 ps
   * - worst setup at SS
     - 12.0 ps
     - 3.6 ps
   * - utilization
     - 67.6%
     - 67.4%
   * - register latency
     - 225.6 to 249.5 ps
     - 223.8 to 251.7 ps

Not checked
-----------

* The markers are the router's own. The sign-off DRC of this lane has not
  yet been run on this build.
* The latest register at 251.7 ps is the final stage's own clock report;
  the lane budget is judged by the flat run.
