Rebuild for the registers on the fabric clock
=============================================

This rebuild lays out both levels again for four changes: the test delay
withholds a read that meets its pending write, the top holds its registers
on ``hclk`` and takes the drift loop's settings at each swath start, the lane
clock budget is fixed as one value, and the top writes its own abstract and
timing models. Every layout ran at eight threads; the flat runs and the
sign-off trials ran beside them at three or four.

The lane
--------

The lane RTL changed in the test delay alone, and the flow is that of
``lane_v21``. The new tree came out 25 ps slower all the same: the flat run
of ``top_v39`` reads the register mean at 235.7 to 238.0 ps in the six
instances, where ``lane_v21`` read 210.2 to 211.5 ps. The lane budget had
stood at 190 to 250 ps "while open", so both passed it. We fix it at
236 ps within 8 ps, which the lane port margins of 20 ps can carry, and the
trunk now balances the top's taps to that value and no longer to the lane's
own measured latency.

.. code-block:: text

   FLAT SS latency_u_lane_0: clock pin 315.9 ps, latency 204.9 to 247.3 ps, register mean 235.8 ps (budget 203.0 to 219.0 ps)
   FLAT SS setup: WNS -6.73 ps from m_axis_tready to u_merge_centre.m_axis_tdata[12]$_DFFE_PP_/D

With the taps at 211 ps (``top_v39``) the top sat 25 ps ahead of the lanes
and flat SS failed on every lane's latency, on ``m_axis_tready`` and on a
north output margin. From the trunk with the taps at 236 ps (``top_v39b``,
the earlier RTL) flat timing passed at SS and FF with every lane port
margin at 20.7 ps or more.

Sign-off of ``lane_v22`` failed only on slew, in both modes: a repair
inverter on the scan enable drove 13 loads at 0.344 ns against 0.32. The
scan enable is held by case analysis, so the flow's timer carried no slew
on its tree and the ECO's ``repair_design`` passed it over. The ECO now
frees it for that repair (``lane_v22b``): sign-off electrical 13 of 13 and
slack 36 of 36.

The top
-------

The new RTL (25,346 cells against 24,043) moved the drift loop. With the
loop's settings taken at lane 0's first beat, the placer drew the settings
register to the west end and the four dividers with it (x 131 to 337 um,
the middle at 500 um), and the spine slices 2 and 3 ended 500 um apart.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``top_v40``
     - new RTL, lane 0's first beat
     - global route -108.5 ps (spine 2 to 3, dividers), overflow 3293
   * - ``top_v41``
     - the beat of lane ``NUM_LANES/2``
     - global route -93.5 ps, the dividers still west
   * - ``top_v42``
     - drift loop fenced at the middle
     - placement -330 ps, merge centre pushed off its hops
   * - ``top_v43``
     - fence west of the middle, spine regions
     - four regions crash the placer (LPN-0009); with anchors, top registers
       424 to 702 ps, trunk -197 ps
   * - ``top_v44`` to ``top_v47``, ``top_vA``, ``top_vC``
     - spine, settings and event registers held by anchors
     - overflow 7,732 to 9,992, or global routing failed at the lane edge
   * - ``top_v45``
     - anchors as ``top_v44``
     - trunk -21.2 ps at lane 3's ``tuser[0]`` input
   * - ``top_vB``
     - committed anchors, branch buffer for the tapped inputs
     - trunk +2.5 ps, final -0.3 ps and +5.7 ps

The anchors did bring the spine slices and the dividers where we wanted
them, but every set of them crowded the strip's wires to the lane pins, and
global routing either overflowed or failed; the record of the unit anchors
met the same. They are not kept.

The one cause that the placement did not hide was the drift loop's swath
start: the top taps lane 3's ``tvalid`` and ``tuser[0]``, whose port buffer
drives the lane pin on a net that is kept from repair, and the tap dragged
that net into the strip. ``top_v45`` read it as the worst path after the
trunk:

.. code-block:: text

   -21.25 s_axis_tuser[6] -> u_lane_3 (setup, SS)

The floorplan now gives such a load a buffer of its own beside the port
buffer, whose net is left to repair. With it and the committed anchors,
``top_vB`` closed the trunk at +2.5 ps, global routing at -88.3 ps after
repair, and the final stage at -0.3 ps setup and +5.7 ps hold.

.. code-block:: text

   fail setup/func/SS: -0.003874 ns (at least 0), g_spine[2].u_slice.stage[0][10]$_DFF_P_/QN to g_spine[3].u_slice.stage[0][10]$_DFF_P_/D; 2 of 25382 endpoints miss
   FLAT SS setup: WNS -3.34 ps from m_axis_tready to u_merge_centre.m_axis_tdata[18]$_DFFE_PP_/D
   FLAT SS insertion_clk: 84533 sinks, latest 650.4 ps at u_loop_settings.data_out[1]$_DFF_P_/CLK (at most 650)

Sign-off of ``top_vB`` (slack and electrical only) missed setup by 3.9 ps on
two spine endpoints; the flat run missed setup by 3.3 ps on
``m_axis_tready`` and insertion by 0.4 ps at the loop settings register,
whose clock gate stands far from the registers it clocks. FF passed. The
ECO then took a last setup round on the extracted wires (below).

Last ECO rounds
---------------

The ECO's own repair had left ``top_vB`` at +14.9 ps before its routes and
+6.3 ps after them, and the final stage read -0.3 ps. Two rounds now end
the ECO, on wires extracted once more, and both only swap threshold
flavours, which keeps every footprint and route:

- every path under 10 ps of setup at SS takes faster flavours from its
  launch on, as the lane inputs short of their budget already did;
- a clock gate whose latest register arrives after 640 ps at SS takes the
  fastest flavour, with the buffers under it.

.. code-block:: text

   LAST setup u_merge_centre.m_axis_tdata[18]$_DFFE_PP_/D: -0.3 ps before, 22.6 ps after
   LAST setup: 39 endpoints under 10 ps, 8 cells took a faster flavour
   LAST insertion u_loop_settings.u_gate.u_icg: 34 registers, latest 650.4 ps before, 632.2 ps after

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_vB``
     - with the last rounds (``top_vB3``)
   * - final stage, setup / hold (ps)
     - -0.3 / +5.7
     - +6.3 / +5.7
   * - flat SS setup WNS (ps)
     - -3.34 (``m_axis_tready``)
     - +1.96 (inside a lane)
   * - flat insertion, latest sink (ps)
     - 650.4
     - 632.2
   * - flat hold WNS at FF (ps)
     - 5.70
     - 5.70
   * - lane register mean, six instances (ps)
     - 235.6 to 237.7
     - 235.6 to 237.7
   * - worst lane port margin (ps)
     - 27.4
     - 27.4

The flat run of ``top_vB3`` passes at SS and FF. Its sign-off slack check
still read the spine 4.0 ps short on one endpoint, where the flow's
extraction leaves it over 6 ps:

.. code-block:: text

   fail setup/func/SS: -0.004024 ns (at least 0), g_spine[2].u_slice.stage[0][10]$_DFF_P_/QN to g_spine[3].u_slice.stage[0][10]$_DFF_P_/D; 1 of 25382 endpoints miss

The spine's cells were already of the fastest flavour, so the last round of
useful skew now takes every register under 15 ps instead of 5 ps
(``top_vB4``). It put 20 delay buffers on register clocks, slice 3's among
them, each kept where its launched paths hold 10 ps of setup and its own
inputs 15 ps of hold at FF:

.. code-block:: text

   LAST skew g_spine[3].u_slice.stage[0][10]$_DFF_P_: 1 delay buffers on its clock, setup 26.7 ps, hold 18.4 ps
   LAST skew: 20 delay buffers ahead of register clock pins
   FINAL extracted slow setup worst slack 7.0 ps
   FINAL extracted fast hold worst slack 5.7 ps

The flat run of ``top_vB4`` passes at SS and FF with the same figures as
``top_vB3`` above. ``top_vB4`` is the closing top, and ``make`` on a clean
checkout rebuilt both levels to the same DEFs (run record of the closing
build's sign-off).

Not run on the trial tops: the sign-off command beyond its slack and
electrical checks, and the scan shift, equivalence and area checks, which
the closing build ran.
