Top: unit anchors and clock-gate taps (not kept)
================================================

Three changes to the top's flow were tried on the current RTL, each against
the committed flow run on the same inputs. The first two ran at seven
threads on the lane with the first south budgets, against ``top_head``.

Unit anchors
------------

The merge, gradient, release, shift and table-write hops of lane ``i`` had
been placed by the placer alone, and hop 0 had ended near x = 660 um, above
lane 3. The anchored placement held the registers of each unit with a home
(the hops over their lane's flag pins within 50 um, the spine slices between
their two lanes within 30 um, the merge centre and drift loop at the middle
within 140 um, the control block at the west end) as fixed cells for the
first global placement, then freed them for the timing-driven one.

.. code-block:: text

   PLACE 9864 registers anchored in 11 windows
   TRUNK 21 clock gate copies
   GRT-0116 Global routing finished with congestion
   M2 33, M4 18, M6 2 gcell edges short; tightest (655.5, 150.5) um at 128%

The hops came near their lanes and the clock-gate copies fell from 75 to
21, but the strip overflowed where the anchored hops of lanes 3 and 4 and
the merge centre meet above the lane edge. Global routing failed, so the
run stopped there. Anchors with smaller windows would pack the strip even
more, so the idea was not taken further.

Gate taps on the legs
---------------------

The trunk hangs the top's clock gates on taps that are delayed to the
lanes' mean register latency. In the committed flow a gate tap hangs on the
net that drives two legs, and the trial hung it on a single leg's net and
gave each gate its own chain of delay buffers to the tap target, in both the
trunk and the global-route stages.

.. list-table::
   :header-rows: 1

   * - figure
     - committed flow (``top_head``)
     - gate taps on the legs (``exp_trunk``)
   * - global route: setup WNS at SS (ps)
     - -59.4
     - -50.0
   * - global route: top registers (ps)
     - 488.5 to 603.3
     - 544.1 to 583.2
   * - final: setup WNS at SS (ps)
     - -78.0
     - -54.3
   * - final: hold WNS at SS / FF (ps)
     - -9.6 / -28.4
     - 7.3 / -22.7
   * - final: hold buffers
     - 6.16%
     - 5.30%
   * - final: lane clock pins (ps)
     - 342.8 to 345.9
     - 344.7 to 375.4
   * - final: top registers (ps)
     - 513.8 to 644.7
     - 557.0 to 623.1
   * - router markers
     - 0
     - 0

The trial narrowed the top's register arrivals and cut hold buffers, but
after detailed routing its legs spread from 317.9 to 323.0 ps to 330.9 to
378.7 ps, and the leaf swaps of the ECO stage could not bring the lane clock
pins within 20 ps of each other or under 360 ps:

.. code-block:: text

   ECO extracted lane clock pins 330.9 to 378.7 ps, spread 47.8 ps (within 20), latest 378.7 ps (at most 360)
   ECO padded lane clock pins 344.9 to 375.4 ps, spread 30.5 ps (within 20), latest 375.4 ps (at most 360)

The committed flow met both lane-pin budgets (spread 3.1 ps, latest
345.9 ps), which the requirements set as limits, so it was kept. The gate
taps load the leg nets with more wire, and the legs of lanes 0 and 3 then
routed about 50 ps slower than their global routes. A trunk that keeps the
leg nets free of taps and still times each gate on its own would keep both
gains. It was not tried.

Delay chains for the gates alone
--------------------------------

A third trial (``exp_gates``, at four threads, on the lane with the revised
south budgets) kept the gate taps where the committed flow hangs them and
added only the delay chains in front of each clock gate. The trunk stage
put 475 delay buffers before 202 gates and brought the gates' register
means to 481.6 to 503.3 ps against a target of 491.2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - committed flow (``top_v4``)
     - gate delay chains (``exp_gates``)
   * - global route: setup WNS at SS (ps)
     - -24.9
     - -49.4
   * - global route: hold buffers
     - 5.30%
     - 7.24%
   * - final: top registers (ps)
     - 505.2 to 615.1
     - 564.2 to 622.8
   * - final: lane clock pins (ps)
     - 335.9 to 355.2
     - 351.4 to 364.9
   * - final: hold buffers
     - 5.30%
     - 8.16%

The top's registers came within 60 ps of each other, but later as a whole,
so the lane pins, which the legs pad to the top's taps, came out later than
360 ps, and hold repair took more buffers than the 7% allowed. It was not
kept.

Not checked
-----------

* Neither trial was taken to sign-off.
* The anchored run was judged at global route only.
