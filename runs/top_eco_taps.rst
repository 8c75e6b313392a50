Top: tap delays and port budgets on the extracted wires
=======================================================

These runs took the top from the open sign-off of ``top_v16c`` (setup
-8.5 ps on 49 endpoints) to a top that the sign-off command passes on
setup and hold. Each is an ECO on the routed database of ``top_v16c``, on
``lane_v13``, at eight threads. ``lane_v14`` and ``top_v20`` were a rebuild
of both levels that was not kept.

The miss
--------

We read ``top_v16c`` again in a timer session of our own with the sign-off
command's SS parasitics and the committed SDC, which gave the same worst
slack (-8.51 ps) and the same 49 endpoints. One is the table-write pipe of
lane 5, one a spine slice, one ``m_axis_tready`` at -0.2 ps, and the other
46 are stream inputs into lanes 2 to 5, through their port buffers:

.. code-block:: text

   g_hop[5].u_table_write.stage[1]$_DFF_P_/QN -> g_hop[5].u_table_write.stage[2]$_DFF_P_/D   -8.51
   s_axis_tdata[1386] -> g_lane_5.u_lane_5/s_axis_tdata[106]                                  -8.39
   s_axis_tdata[1130] -> u_lane_4/s_axis_tdata[106]                                           -5.32
   g_spine[2].u_slice.stage[0][54]$_DFF_P_/QN -> g_spine[3].u_slice.stage[0][54]$_DFF_P_/D   -1.77

The table-write path is launched from tap 0 at 561.4 ps and captured at
tap 5 at 467.9 ps (derated, late and early). The taps were delayed to the
target on placement estimates, and the routed register trees below them
left their means from 516.7 to 560.3 ps (flow's extraction), against a
target of 528.3 ps. The last hop of the pipe crosses 800 um of strip, and
94 ps of skew against it were more than its buffers could make up.

The stream inputs count from the top's port reference, the register
nearest the mean clock arrival, which the SDC picks when it is read. The ECO
and final stages read the SDC before the SPEF, so the reference was picked
on unextracted wires. On the extracted wires that register stood at
527.4 ps, 13 ps ahead of the mean, and the ECO saw every stream input 13 ps
better than sign-off did. The rest of the gap is the extraction: with the
same reference rule, the top's mean register arrival reads 502.5 ps on the
flow's SPEF and 512.6 ps on sign-off's.

The fix
-------

``flow/top/eco.tcl`` and ``flow/top/final.tcl`` now read the SDC after the
SPEF. After the lane leaves are evened out, the ECO brings each tap back
within 8 ps (half a delay buffer) of the target on the extracted wires: a
late tap loses the last buffers of its delay chain, an early one gains
buffers beside it. The changed taps are placed and routed again with the
repaired cells.

.. code-block:: text

   ECO tap tap_0: 749 registers, 1 delay buffers out, 0 in, mean 547.9 ps to 532.3 ps against 528.3 ps
   ECO tap tap_2: 637 registers, 0 delay buffers out, 1 in, mean 516.7 ps to 532.1 ps against 528.3 ps
   ECO tap tap_4: 583 registers, 2 delay buffers out, 0 in, mean 560.3 ps to 527.3 ps against 528.3 ps
   ECO taps top registers 10001: 490.2 to 553.5 ps, mean 528.5 ps, target 528.3 ps (lane latency 217.0 ps)
   FINAL extracted lane clock pins 310.0 to 312.5 ps, spread 2.5 ps (within 20), latest 312.5 ps (at most 360)

``top_v19`` also gave the stream's port buffers whose paths read under the
repair margin their SLVT twins (19 buffers). Sign-off then passed setup at
+3.5 ps, but the flat run at FF left lanes 3 and 4 only 19.1 and 19.2 ps
above the lane's -15 ps south budget, against the 20 ps that the budgets
keep. The swap was taken out again for ``top_v21``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup / hold (ps)
     - sign-off setup / hold (ps)
     - flat south margin at FF (ps)
   * - ``top_v16c``
     - before
     - +7.9 / +4.2
     - -8.5 / +4.1
     - 
   * - ``top_v19``
     - taps, SDC after SPEF, SLVT stream buffers
     - +9.6 / +6.3
     - +3.5 / +6.1
     - 19.1 (lane 4)
   * - ``top_v21``
     - taps, SDC after SPEF
     - +7.3 / +6.3
     - +0.2 / +6.1
     - 22.1 (lane 4)

``top_v21`` is the closing build. Its worst setup path at SS is the stream
input of lane 4, with 0.2 ps to spare in sign-off's extraction and 7.3 ps in
the flow's.

Rebuild of both levels, not kept
--------------------------------

The lane's global-route, ECO, final and view stages, and the top's
global-route stage, read their SDC before any parasitics too. ``lane_v14``
read it after them everywhere, with the lane's north input budget at 460 ps
(the flat run's 438 ps at lane 4 with 20 ps to spare). The lane's hold
repair then strung fewer buffers into the stream inputs, whose setup arc at
``s_axis_tdata[106]`` fell from 47.6 to -13.6 ps at SS, and the lane ended
at +2.0 ps setup and +2.1 ps hold in the flow. ``top_v20``, rebuilt on those
views, lost its balance:

.. code-block:: text

   ECO extracted lane clock pins 295.4 to 341.3 ps, spread 45.9 ps (within 20), latest 341.3 ps (at most 360)
   ECO padded lane clock pins 311.6 to 337.6 ps, spread 26.0 ps (within 20), latest 337.6 ps (at most 360)
   FINAL extracted slow setup worst slack -25.4 ps
   FINAL extracted fast hold worst slack -5.3 ps

The setup miss is ``m_axis_tready`` into the merge centre, and the hold
repair stopped at its buffer bound. Both levels went back to ``lane_v13``
and the routed top of ``top_v16c``, and the lane's stages and the top's
global-route stage still read the SDC first (a known weakness in the
README).

CI's routed gate
----------------

CI's gate (``flow/gate.tcl``) also read the SDC before the SPEF. On
``top_v21`` it then found hold at -1.4 ps at FF on the stream inputs, where
the final stage reads +6.3 ps, and with the top's slack row gone from the
pending list it failed. It now reads the SPEF first, and both levels pass
their gates (30 results, no finding). CI also runs the layout at eight
threads now, where both levels repeat exactly, so its gate judges the layout
that the sign-off runs judged.
