Top: port buffers, lane port registers and the halo nets
=========================================================

These runs took the top from the open sign-off of ``top_v10`` (setup -3.9 ps
from ``m_axis_tready``, 1,659 ports without a buffer, a 436 ps slew on the
scan-enable spine) to a routed top that meets setup and hold on the flow's
own extraction. Every run used eight threads. ``top_v11`` to ``top_v14`` ran
on the lanes ``lane_v10`` to ``lane_v12``, ``top_v15`` and ``top_v16`` on
``lane_v13``.

Port buffers
------------

Every top port that switches now has a buffer of its own, placed by
``flow/top/port_buffers.tcl`` at the free site nearest its pin, fixed and
kept from repair. The core reaches down to 0.54 um, so four rows run under
the lanes in the 2.16 um south margin, with taps, and the blockage over the
margin is cut to the free spans between the fixed buffers, since the
placement check refuses a blockage over a fixed cell. ``scan_en`` enters at
the root of its spine, 48 um west of the die's middle, through its own
``BUFx12f``, and the spine is built from that buffer's output.

.. code-block:: text

   PORTS 1770 buffers beside their pins: 1608 south, 71 north, 91 west, farthest 2.45 um from its pin
   PORTS 651 free spans blocked in 4 rows under the lanes
   PORTS 4 buffers beside their pins: 0 south, 4 north, 0 west, farthest 1.44 um from its pin

The second line of buffers is the top's own scan ports, placed once the
chains are stitched. On ``top_v11`` the stream inputs then missed setup by
51 ps: the ``BUFx2`` takes 31 ps at SS, all of the 30 ps that the lane's
south budget left for the way from the die edge, and the lane's -40 ps
minimum input delay had strung hold buffers into every stream input. The
lane's south budgets were then set from the flat run (run record of the
lane port budgets).

Lane port registers
-------------------

On ``top_v11`` the placer had left the hop and broadcast registers of far
lanes beside the control block and the merge centre:

.. code-block:: text

   flag_data  288 dx 86.5 to 613.4 um   u_lane_0 to g_hop[0].u_merge_hop.record_data[14]
   lut_valid   12 dx -588.9 to 66.0 um  g_lane_5 from g_hop[5].u_table_write.stage[2]

A chain of registers costs the same wire wherever its middle stages sit.
``flow/top/anchors.tcl`` now holds every register whose data pin meets a
lane's north pin, straight or through the inverter behind a scan flop's QN,
over the mean x of its lane pins in the strip's lowest twelve rows, for both
global placements, and frees them before repair (2,160 cells). The worst
north output arrival at the lane pins fell from 568 ps to 504 ps and the
north inputs from 468 ps to 439 ps.

Halo nets
---------

On ``top_v13`` the flat run found the halo paths 100 ps longer than a 6 um
channel allows: repair had put buffers on the halo nets, and the only rows
for them are in the strip, up to 150 um above the pins. The halo nets are
now kept from repair and cross each channel straight.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cause of the worst path
   * - ``top_v11``
     - port buffers, south rows
     - -51.4
     - 8.2
     - stream inputs through the port buffer
   * - ``top_v12``
     - lane port registers held (1,331 registers)
     - -38.8
     - 
     - stream inputs, merge hop count
   * - ``top_v13``
     - with the inverters behind QN (2,160 cells); lane scan outputs at -55 ps
     - -68.0
     - -0.6
     - lane scan outputs into the top's ``scan_out`` ports
   * - ``top_v14``
     - halo nets kept; lane scan outputs back at -35 ps
     - 2.8
     - 5.2
     - drift-loop divider
   * - ``top_v16c``
     - ECO setup margin of 15 ps, flops free to change threshold
     - 7.9
     - 4.2
     - drift-loop divider

``top_v15`` and ``top_v16`` changed the supply grid (run record of the top's
IR drop). On ``top_v16`` the ECO stage had ended at +1.0 ps, and sign-off's
own extraction read the same top 9.1 ps short. The ECO stage now mends setup
to a margin of 15 ps, and may swap a scan flop's threshold, as the lane's
does.

Table-write pipe of lane 5
--------------------------

The last miss is a pipe of three one-bit registers that carries table
writes from the control block at the west end to lane 5 at the east end.
Its last stage is held at the lane, and the placer leaves the middle stage
beside the first, so the last hop crosses about 800 um of strip through 14
``BUFx12f``:

.. code-block:: text

   fail setup/func/SS: -0.008511 ns (at least 0), g_hop[5].u_table_write.stage[1]$_DFF_P_/QN
        to g_hop[5].u_table_write.stage[2]$_DFF_P_/D; 49 of 24032 endpoints miss, by 0.1632 ns in all

The flow's extraction reads that path with slack to spare, so the ECO stage
does not see it. Three attempts did not close it:

.. list-table::
   :header-rows: 1

   * - run
     - attempt
     - result
   * - ``top_v16c``
     - ECO setup margin raised from 2 to 15 ps
     - flow +7.9 ps; sign-off -8.5 ps on the same path
   * - ``top_v17``
     - the middle stages of the 12 pipes that end at a held register, held at
       even steps between head and lane for both global placements
     - the strip's placement changed, the trunk's legs jogged, and the lane
       clock pins came 313.7 to 339.5 ps apart, against 20 ps
   * - ``top_v18``
     - the same stages moved there after the timing-driven placement, with
       their inverters, and the old buffers taken out
     - lane clock pins 24.5 ps apart, hold -0.6 ps at FF

Each change to the strip's placement moves the routes of the trunk's legs,
which come down through the strip's lowest rows to the lane clock pins, by
tens of picoseconds. ``top_v16c`` is the closing build, with the miss listed
in ``signoff/pending``.
