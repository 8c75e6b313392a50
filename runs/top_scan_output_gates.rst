Scan output gates at the top
============================

The closing build ``lane_v21`` with ``top_v37`` left one lane port margin
under the 20 ps that the budgets aim for: the scan outputs' hold in lanes 0
to 2, 6.2 to 8.8 ps at FF in the flat run. These runs close it at the top,
on the same lane. Every layout ran at eight threads; the flat runs and the
timer sessions of our own ran beside them at three or four.

Where the margin goes
---------------------

We read the 24 lane scan output paths of ``top_v37`` at FF in shift mode and
at SS in func mode, in a flat timer session with the flow's SPEFs. Every
lane drives its scan outputs the same way, through two hold buffers and its
output buffer, and the top adds only its port buffer. What differs by lane
is the outside clock. ``at_mean_arrival`` picked a register in lane 4 as the
reference of every top port at FF, so a lane 4 path gets 32.9 ps of clock
reconvergence pessimism back and a lane 0 path only 2.5 ps:

.. code-block:: text

   u_lane_0 ... input_data[68]/CLK 319.6 -> u_lane_0 output4395/Y 393.1 -> output1744/Y 410.2 -> scan_out[0] 410.6
   required 366.5 + 8.0 - 2.5 = 372.0 (reference u_lane_4/u_diff.product_top[6][6]/CLK): slack 38.6 ps
   u_lane_4 ... input_data[32]/CLK 317.5 -> ... -> scan_out[19] 411.5
   required 366.5 + 8.0 - 32.9 = 341.6: slack 69.9 ps

Counted back to each lane's own reference register, the top asked lanes 0
to 2 to hold their scan outputs 26 to 29 ps past it, where the lane budget
holds them 35 ps. The earlier attempts (run records of the lane port
margins and of the lane rebuilt on the widened budgets) each bought that
margin with delay that the top's 350 ps func-mode ``scan_out`` budget at SS
could not pay for: a -55 ps lane budget (-60.9 ps at SS), a func-mode false
path that unsettled the top's placement, and delay cells on the top's side
(2.0 ps short once routed). At SS in func mode those paths kept 34 to 55 ps
in the flow's own sessions.

The change
----------

In func mode the scan outputs follow the chains' last flops, which in the
lanes are stream input registers, so the pins toggle with the pixel data to
no purpose. Every ``scan_out`` bit now passes an ``AND2x2`` with ``scan_en``
ahead of its port buffer (``flow/top/scan_gates.tcl``). The pins stay at 0
in func mode, the func-mode output budget stays in the constraints, and the
paths behind it are ended by the case analysis on ``scan_en``. In shift mode
the 10 ns period leaves any delay at SS free, so each lane chain's gate is
followed by an ``HB1xp67``. The lane is unchanged.

- Floorplan: the gates and hold buffers of the lane chains stand beside
  their port buffers in the rows under the lanes, fixed and kept from
  repair; one ``BUFx4f`` per lane in the strip above them takes ``scan_en``
  down to its four gates. The scan stitch gates the top's two chains.
- Trunk stage: the scan enable tree takes the new repeaters and the top
  chains' gates as loads. Its first run stopped with ``ODB-0370`` on moving a
  load of a cell kept from repair; the tree now clears the flag for the move
  and sets it again.
- ``scripts/check_floorplan.py`` passes a chain through a gate whose B pin is
  on ``scan_en``, and allows only buffers and such gates between a south port
  and its lane pin in the rows under the lanes. It was seen to fail on two
  altered copies of ``top_v38``'s placed DEF: with the gate's B pin cut
  (``chain_links``: chain 24 does not end on ``scan_out[24]``) and with a
  gate made an ``OR2x2`` (``cells_in_strip`` and ``pin_sides``).
- ``scripts/flat_timing.tcl`` judges the scan outputs in shift mode only.

top_v38 and top_v38b
--------------------

``top_v38`` was placed afresh on ``lane_v21``. The ECO held the lane clock
pins within 1.7 ps. The flat run passed at FF in both modes and at SS in
shift mode, with the scan outputs 32.9 to 61.9 ps inside their budget, but
failed at SS in func mode on one other margin:

.. code-block:: text

   FLAT SS port_margin u_lane_4 north_inputs: setup, 158 inputs, worst 400.3 ps at u_lane_4/lut_data[52] against -max 420 ps, margin 19.7 ps (at least 20)

The path runs from the table broadcast slice ``g_spine[3]`` through an
``INVx1`` and four ``BUFx2`` along the strip to lane 4. The flow's final
stage had flagged it (12.5 ps short of its own 25 ps margin), because the
ECO's routes came after its budget repair. The routed gate of CI also
failed ``top_v38`` twice: 26 gate inputs counted as unconstrained in func
mode, and hold -0.3 ps at FF on ``scan_in[24]`` into
``u_merge_centre.m_axis_tdata[20]``, a register whose clock the skew step
had delayed, counted from the reference register that the final stage
picks on the routed wires.

``top_v38b`` is ``top_v38``'s routed database with two more ECO rounds on
wires extracted once more and the constraints read after them:

- four lane 4 inputs short of the flow's margin take a faster threshold
  flavour on the cells of their worst path, one cell at a time, which keeps
  footprint and wires (``LAST budget u_lane_4/lut_data[52]: 12.5 ps short
  before, 0.0 ps after``);
- the hold repair runs once more and places and routes its 100 buffers.

The gate now counts a cell input whose cell drives only constants in the
mode as ended by case analysis, and lists it as a note.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_v37``
     - ``top_v38``
     - ``top_v38b``
   * - flow, setup SS / hold FF
     - +11.8 / +3.5 ps
     - +3.8 / -0.3 ps
     - +3.8 / +6.0 ps
   * - lane clock pins after the ECO
     - 3.8 ps apart
     - 1.7 ps apart
     - 1.7 ps apart
   * - hold buffers, top
     - 3.55%
     - 4.91%
     - 5.00%
   * - flat, setup SS / hold FF
     - +4.00 / +3.49 ps
     - +3.83 / +4.61 ps
     - +3.83 / +5.77 ps
   * - scan outputs, worst margin
     - 6.2 ps (lane 0)
     - 32.9 ps (lane 5)
     - 31.7 ps (lane 1)
   * - every other lane port, worst margin
     - 32.7 ps (lane 4 stream inputs)
     - 19.7 ps (lane 4 north inputs)
     - 31.8 ps (lane 3 stream inputs)
   * - routed gate
     - 0 findings
     - 3 findings
     - 0 findings

The flat scan output margins of ``top_v37`` were read in func mode and those
of ``top_v38`` and ``top_v38b`` in shift mode; the closing flat record of
``top_v37`` found the same three rows open in shift mode. On ``top_v38b``
the gate and the hold buffer add 23.7 ps at FF between ``u_lane_0/scan_out``
and its port (12.0 ps and 11.7 ps), and the reference register at FF sits in
lane 3:

.. code-block:: text

   u_lane_0/output4398/Y 384.5 -> scan_out_gate_3/Y 396.6 -> scan_out_delay_3/Y 408.3 -> output1761/Y 426.3 -> scan_out[3] 426.7
   required 367.6 (reference u_lane_3/u_compactor.g_entry[13].entry[31]/CLK): slack 59.1 ps
   FLAT FF port_margin u_lane_1 scan_out*: hold, 4 outputs, worst -3.3 ps at u_lane_1/scan_out[0] against -min -35 ps, margin 31.7 ps (at least 20)

``top_v38`` passed the sign-off command's slack and electrical checks
(36 and 13 items); its clocks check was stopped when ``top_v38b`` replaced
it.

top_v38c: port skew
-------------------

A whole sign-off run of ``top_v38b`` in the working tree passed every check
that could judge it, DRC included, but one:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.042577 ns (at most 0.0357), u_merge_centre.ev_trailer_drops[29]$_DFFE_PP_/CLK at 0.5389, mean 0.4963; 9 of 101 port registers over

The ECO's useful skew step had given 71 merge centre registers one or two
delay buffers ahead of their clocks, among them output registers of
``m_axis_tdata`` and the trailer counters behind ``m_axis_tready``. On
``top_v37`` it had given them none. Sign-off holds registers on port paths
within 5% of the period of their mean, so the step now leaves every register
on a port path as it is (108 on this top). ``top_v38c`` is the same routed
top with that ECO. Without the skew the flow's setup comes out at +3.7 ps
(on a divider's remainder, not at a port) and the FF hold at +8.6 ps, and
the sign-off command's slack, clocks and electrical checks pass (36, 16 and
13 items). The flat runs pass at SS and FF in both modes with every lane
port margin 31.9 ps or more, and the routed gate has no finding.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_v38b``
     - ``top_v38c``
   * - flow, setup SS / hold FF
     - +3.8 / +6.0 ps
     - +3.7 / +8.6 ps
   * - delay buffers ahead of register clocks
     - 183 and 9
     - 103 and 5
   * - hold buffers, top (flow)
     - 5.00%
     - 4.99%
   * - sign-off clocks
     - port skew 42.6 ps of 35.7
     - pass
   * - flat, worst lane port margin
     - 31.7 ps
     - 31.9 ps

The in-tree run of ``top_v38b`` also failed its levels and record checks and
passed IR, which say nothing about the design: the lane's outputs had been
touched in the working tree, so no run of the lane's own matched its GDS,
and the top's power left the lanes out (13.6 mW in place of about 1 W). The
sign-off figures of the closing build are those of the run record of its
sign-off, from a clean checkout.
