Lane: port budgets from the flat run, and the rebuilt lane
==========================================================

The lane's south budgets had covered the tops built so far, but moved by up
to 20 ps between top rebuilds. The flat run (``make flat-timing``) now
states, at every pin of all six lane instances, what the top and the
neighbouring lane take outside the pin, in the terms of the lane's own
budgets: the arrival at an input or the required time at an output, against
the clock at the lane's reference register (the register that
``at_mean_arrival`` picks). Setup is judged at SS and hold at FF, and each
group must keep 20 ps between that figure and its budget. The scan ports
carry data in shift mode only, so their setup is left to the 10 ns period
and their hold is judged in both modes.

Budgets
-------

The budgets were set from the flat run of ``top_v12`` on ``lane_v10``, the
worst pin of all six instances, with 20 ps added where the lane can carry
it (``constraints/trc_lane.sdc``):

.. list-table::
   :header-rows: 1

   * - group
     - flat, setup (ps)
     - flat, hold (ps)
     - old budget
     - new budget
   * - south inputs
     - 364.3
     - 6.6
     - 350 / -40
     - 390 / -15
   * - scan outputs
     - 471.8
     - -34.4
     - 350 / -35
     - 350 / -35
   * - halo outputs
     - 360.0
     - -15.2
     - 362 / 0
     - 385 / -40
   * - halo inputs
     - 244.8
     - 37.3
     - 362 / 0
     - 362 / 0
   * - north inputs
     - 445.7
     - 31.1
     - 372 / 0
     - 420 / 0
   * - north outputs
     - 543.5
     - -24.5
     - 372 / 0
     - 372 / 0

The south hold budget went from -40 to -15 ps: the flat run found the
stream 6.6 ps after the reference at the earliest, and each picosecond of
hold margin that the lane keeps there costs about 2.5 ps of setup through
its hold buffers.

Two groups could not take their flat figures:

- Scan outputs. ``lane_v11`` took -55 ps, and its hold buffers (20 ps more
  at FF) added 90 ps at SS, so the top's ``scan_out`` ports missed their
  350 ps by 68 ps in func mode (``top_v13``). The lane went back to -35 ps.
- North outputs. The top's gradient hops add the lane's sums in the cycle
  that they arrive, 500 ps of the 694 after the lane's reference at SS, and
  need the sums held 25 ps past it at FF. The lane's output registers would
  have 170 ps for clock to output and hold buffers together, which the
  hold buffers alone exceed, so the budget stays at 372 and 0 ps.

Rebuilt lane
------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ps)
     - utilization
     - hold buffers
   * - ``lane_v10``
     - ``lane_index`` and ``test_mode`` gone, east halo pins facing
     - +5.20 / 9.50
     - 67.4%
     - 3.67%
   * - ``lane_v11``
     - flat budgets, scan outputs at -55 ps
     - +2.89 / 9.45
     - 67.5%
     - 4.04%
   * - ``lane_v12``
     - scan outputs back at -35 ps
     - +5.19 / 9.53
     - 67.7%
     - 4.01%
   * - ``lane_v13``
     - port buffers kept from repair, slew repair in the ECO
     - +3.50 / 8.18
     - 67.4%
     - 4.13%

``lane_v11`` ended 1.6 ps short in the interpolator, which the ECO stage now
mends on the extracted wires, and may swap a scan flop's threshold to do so.
The sign-off run of ``lane_v12`` passed but for two electrical items:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst rebuffer56/A 0.345 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: east_in_data[70]

Timing repair at placement had taken the buffer of ``east_in_data[70]`` out,
and an ``INVx1`` left by repair drove six inverters 20 um away. The port
buffers are now kept from repair, and the ECO stage runs slew repair on the
extracted wires before its setup repair; ``lane_v13`` passed both checks.

Halo pins
---------

Each east halo pin now stands at the height of the west pin that it meets in
the next lane (``flow/lane/facing_pins.tcl``), so every halo wire crosses its
channel straight. The floorplan check reads the largest jog from the lane
abstract and the top's nets:

.. code-block:: text

   PINS 226 east halo pins facing their west pins in 277 moves, largest offset 0.000 um
   PASS halo_jogs: 1130 halo nets between facing lanes, largest jog 0.000 um (at most 0.01 um)
