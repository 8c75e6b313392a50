Lane rebuilt on the widened port budgets
========================================

The closing build before these runs (``lane_v13``, ``top_v30``) left three
flat-run port margins under 20 ps, and ``lane_v18`` with ``top_v31``
(run record of the lane port margins) had shown that the north outputs'
and stream inputs' margins close once the lane's budgets are widened and the
top's ECO holds the lane clock pins together. These runs take that into the
flow and rebuild both levels. Every layout ran at eight threads, except the
trials marked as run beside it at four.

Changes
-------

- Lane budgets (``constraints/trc_lane.sdc``): stream and scan inputs
  -25 ps of hold in place of -15 ps, north outputs -60 ps in place of 0 ps.
  The scan outputs keep -35 ps.
- Top ECO (``flow/top/eco.tcl``): every cell of a lane's leg may take another
  buffer, the legs are trimmed by threshold flavour on the routed wires, and
  registers that a far earlier clock leaves under 10 ps of setup get a delay
  buffer ahead of their clock pin, once before the ECO's routes and once
  (under 5 ps) on them.
- Lane grid, port buffers, tree and ECO, and the top's scan enable spine, as
  found below.

lane_v19: two sign-off failures
-------------------------------

``lane_v19`` is ``lane_v18`` rebuilt from the committed flow with the new
budgets; its final DEF equals ``lane_v18``'s figures (+3.58 ps, +7.78 ps).
``lane_v18`` had never been through the sign-off command, and ``lane_v19``
failed it twice:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: east_in_data[70]
   FAIL  ir           fail drop/VSS: 1.0056 % (at most 1), 7.04 mV at clkbuf_leaf_22_clk (22.14, 113.4)

- The placement's timing repair had rebuilt 33 of the east halo inputs'
  port buffers, although they are kept from repair, and one of them into the
  AO22 behind it. The lane now checks after each repair (placement, tree,
  hold, global routes) that every port but the clock and ``scan_en`` meets
  only buffers or inverters, and gives a port that meets logic a buffer of
  its own again (``flow/lane/port_buffers.tcl``). On ``lane_v20`` and
  ``lane_v21`` it mended ``east_in_data[70]`` after placement and found
  nothing later.
- The VSS map peaked at 7.0 mV on one row left of lookup bank 0, where every
  other part of the lane stayed under 5.4 mV. The M5 mesh's pair at
  22.98 um lies in the bank's halo, so the rails there ended 4.9 um past
  their last via, at 17.58 um, and a BUFx12f clock leaf buffer sat at that
  end. Each macro side without pins now gets a strap pair just outside its
  halo where the mesh leaves more than 3 um; that is the west side of banks
  0 and 2 and the east side of banks 1 and 3. The line stores' free sides
  have the mesh 2.4 um away and get none. ``lane_v20`` passes the IR check.

lane_v20: skew in the flat run
------------------------------

``lane_v20`` passed the sign-off command (+12.4 ps, +7.2 ps), but its ECO
first stopped on a net that the repair had rewired without a new cell
(``net4597``, left without wires), so the ECO now opens the routes before
the repair and routes such nets again. Flat timing on ``top_v34b`` then failed
the skew within every lane:

.. code-block:: text

   FLAT SS skew_u_lane_0: 12348 sinks, 475.6 to 540.6 ps, skew 65.0 ps (at most 60)
   CLOCK macros macro pins 28: 169.9 to 228.5 ps, mean 204.9 ps

The tree step that hangs each macro clock buffer about 25 ps up the tree had
moved one 42 ps ahead of its branch. A buffer that would clock its macro more
than 45 ps before the latest register now goes back to its own branch; two
did on ``lane_v21``, whose macro pins span 190.3 to 224.0 ps and registers
200.1 to 227.6 ps. The flat skew is 37.3 ps at SS.

The top on the new lanes
------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``top_v32`` (on ``lane_v19``, beside the flow at four threads)
     - ECO: delay cells between each short scan output and its port buffer,
       chosen to leave the port 8 ps of func-mode setup
     - 12 cells; after the ECO's routes the core ``scan_out`` ports missed
       their 350 ps func-mode budget by up to 2.0 ps, and the drift loop
       centre's sum register missed by 6.9 ps. Not kept.
   * - ``top_v33`` (on ``lane_v19``, beside the flow)
     - ECO: useful skew, first form
     - the step looked only at the 50 worst paths, all of them tightened lane
       inputs, and added nothing: -4.6 ps, as ``top_v31``
   * - ``top_v34`` (on ``lane_v20``)
     - useful skew over every path under 10 ps (74 buffers)
     - setup -3.9 ps in a divider, whose capture clock came 36 ps early
       after the ECO's routes; hold +1.9 ps on the scan input of a hop
       register that the step had delayed, since it checked only the D pin
   * - ``top_v34b``
     - the step checks every data input's hold, and runs once more on the
       extracted ECO routes
     - +0.2 ps and +4.9 ps in the flow, sign-off slack +4.9 ps and +4.2 ps;
       flat skew 65 ps in every lane (above)
   * - ``top_v35`` (on ``lane_v21``)
     - none
     - +10.9 ps and +3.5 ps in the flow, lane pins 3.2 ps apart; flat SS
       passes; sign-off slack +6.5 ps and +4.1 ps, but the electrical check
       failed the scan enable spine
   * - ``top_v36``
     - spine repeaters at most 80 um apart in the trunk stage
     - the trunk stage placed everything after it anew, the lane clock pins
       came out 24.0 ps apart and hold at FF missed by 3.0 ps. Not kept.
   * - ``top_v37``
     - ``top_v35``'s trunk, and a repeater midway on each spine net whose
       repeaters stand over 80 um apart, added in the ECO (six of them)
     - +11.8 ps and +3.5 ps in the flow, lane pins 3.8 ps apart; sign-off
       slack, electrical and clocks pass. The closing top.

The scan enable spine failure on ``top_v35``:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 1 pins over; worst scan_enable_spine_5/A 0.3519 ns (at most 0.32)

The spine had one repeater beside each section buffer, and sections are
grouped over up to 120 um, so repeaters stood 82 to 152 um apart. Adding
repeaters in the trunk stage (``top_v36``) upset the lane legs' balance, as
any new placement of the top has done (see the known weaknesses in the
README), so the ECO now puts a repeater midway on each spine net whose
repeaters stand over 80 um apart, and routes only those nets again.

The scan outputs' margin
------------------------

``top_v32`` was the third kind of attempt on this row, after a wider lane
budget (``lane_v17``, ``top_v28``) and a func-mode false path to the
``scan_out`` ports (``top_v29``). In its ECO session the delay cells took
the margin from about 10 ps to 17 to 22 ps, but each bought about 10 ps at
FF for 25 to 30 ps at SS, and the ports' func-mode setup of 34 to 55 ps was
gone once the cells were routed. The row stays open, with 6.2 ps at lanes 0
to 2 on the closing build (``top_v31``: 1.8 ps). Lanes 3 to 5 keep 23.9 to
43.2 ps, since the flat session's port reference shares more of their clock
path.

Flat port margins
-----------------

Worst lane, 20 ps asked, from ``make flat-timing``:

.. list-table::
   :header-rows: 1

   * - group
     - ``lane_v13`` / ``top_v30``
     - ``lane_v21`` / ``top_v37``
   * - north outputs, hold at FF
     - -26.0 ps
     - 36.8 ps
   * - stream inputs, hold at FF
     - 19.1 ps
     - 32.7 ps
   * - scan outputs, hold at FF
     - 3.3 ps
     - 6.2 ps
   * - halo outputs, hold at FF
     - over 20 ps
     - 38.6 ps

Not run: the whole sign-off of ``top_v32`` to ``top_v36``; on ``top_v34b``,
``top_v35`` and ``top_v37`` only its slack and electrical checks (and
clocks on ``top_v37``) before the closing build's own runs.
