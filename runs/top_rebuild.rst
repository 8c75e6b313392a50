Top rebuilt on the current RTL
==============================

The top was rebuilt from synthesis to GDS after two RTL changes: the
test-mode reset bypass is gone from the reset controller, so ``hresetn`` no
longer reaches ``clk`` registers, and ``m_axis_tlast`` has a register of its
own. Synthesis gives 23,398 cells and 10,023 registers (23,446 and 10,022
before). The lane's netlist was older than its RTL, so the lane was rebuilt
on the way and its views were written again. It came out with the same
figures as before (hold buffers 3.37%, mean register latency 230.7 ps on its
extracted wires).

What changed in the flow
------------------------

* Lane latency. The trunk reads the lane's mean register latency from the
  file that the lane-latency step measures on the routed, extracted lane
  (230.7 ps). That was already so in the scripts, but the file on disk had
  been measured on another copy of the lane. It is now measured again on the
  project's own lane. The taps that balance the top's registers aim at the
  lanes' mean pin arrival plus this figure.
* Scan enable tree. Placement repair had strung ``scan_en`` along the strip
  through chains of small buffers, and the last stages drove up to 39 ``SE``
  pins each. The trunk stage now takes those buffers out (425 of them) and
  builds a tree by position: leaves of 24 loads within 40 um, branches of 12,
  sections of 12 within 120 um, and a spine of repeaters that runs both ways
  from the port, one beside each section. The tree's nets are kept from
  repair. On placement wires the worst ``SE`` slew at SS is 132 ps, and
  sign-off finds no ``SE`` pin over the limit. The port still drives the
  first spine repeater on each side alone, and one of them sees 322 ps
  against 320 on the extracted wires.
* ECO on the routed database. A new stage (``make eco-top``) extracts the
  routed top, swaps each lane's leaf buffer to the size that lands its clock
  pin nearest a common target on the extracted wires, and routes the touched
  nets again. The target is the latest of the lanes' fastest arrivals. A
  swap keeps the nets and their parasitics, so every choice is timed on
  extracted wires. The final stage now takes the ECO's database.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - routed top on the old RTL
     - rebuilt, before the ECO
     - rebuilt, with the ECO (kept)
   * - setup WNS, SS (ps)
     - -68.8
     - -112.2
     - -103.7
   * - setup TNS, SS (ps)
     - -2,582
     - -13,678
     - -13,317
   * - hold WNS, SS / FF (ps)
     - -32.3 / -42.9
     - -50.2 / -54.6
     - -10.4 / -19.1
   * - lane clock pins (ps)
     - 333.7 to 375.7
     - 354.4 to 386.9
     - 366.9 to 383.2
   * - lane pin spread (ps, at most 20)
     - 41.9
     - 32.5
     - 16.3
   * - top registers (ps)
     - 526.3 to 655.3
     - 529.2 to 685.6
     - 529.2 to 685.6, mean 599.7 (target 605.8)
   * - hold buffers, share of the top's cells
     - 7,024, 6.34%
     - 9,189, 8.15%
     - 9,189, 8.15%
   * - router markers
     - 0
     - 0
     - 0

The ECO swapped five leaves and routed them again in half a minute with no
marker. Its extracted arrivals came within 0.4 ps of the figures that chose
the swaps:

.. code-block:: text

   ECO leg 0: leaf BUFx6f_ASAP7_75t_SL, 383.3 ps against 383.3 ps
   ECO leg 4: leaf BUFx4_ASAP7_75t_R, 366.9 ps against 383.3 ps
   FINAL extracted lane clock pins 366.9 to 383.2 ps, spread 16.3 ps (within 20), latest 383.2 ps (at most 360)

The worst setup ends after the ECO are a lane's scan output at its port, the
drift loop's dividers and the first merge hop:

.. code-block:: text

   scan_out[24] (output)                 884.51  988.18 -103.67 (VIOLATED)
   u_drift_loop.g_axis[1].u_divider.remainder[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1210.79 1303.59  -92.79 (VIOLATED)
   g_hop[0].u_merge_hop.down_data[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1199.09 1282.49  -83.40 (VIOLATED)

Lane 0 is the latest lane, because the global-route stage put three delay
buffers ahead of its pin. Its fastest leaf still lands at 383.3 ps, which set
the ECO's target and keeps every lane over the 360 ps bound.

Runs not kept
-------------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, SS (ps)
     - hold WNS, SS / FF (ps)
     - lane pins (ps)
     - why not kept
   * - ECO with a ``BUFx16f`` at the ``scan_en`` port for the two spine heads
     - -92.8
     - -7.2 / -30.3
     - 372.4 to 396.7
     - the router took other paths for two lane legs, 18 ps later than chosen
   * - ECO that also takes out the delay buffers ahead of lanes 0, 1, 2 and 5
     - -112.2
     - -46.1 / -54.6
     - 325.2 to 351.8
     - lanes 0 and 5 cannot be slowed to the others by a leaf swap, and the
       top's registers then sit 27 ps late against the lanes

The second of these shows that the legs can reach the lanes by 352 ps once
the delay buffers from the global-route stage are gone. Meeting the 360 ps
bound with a spread under 20 ps therefore needs those buffers out and the
taps delayed less, in the same step.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - item
     - before, SS
     - after, SS
     - after, FF
     - limit
   * - setup WNS (ps)
     - -1,213.3
     - -110.4
     - +141.8
     - 0
   * - hold WNS (ps)
     - -259.1
     - -17.1
     - -27.4
     - 0
   * - insertion delay, die pin to any clock pin (ps)
     - 620.9
     - 685.6
     - 488.9
     - 650
   * - skew within each lane (ps)
     - 44.8
     - 44.8
     - 32.5
     - 60
   * - skew between partitions (ps)
     - 135.4
     - 35.1
     - 32.9
     - 120
   * - lane latency, register mean (ps)
     - 233.2 to 234.5
     - 233.9 to 234.3
     - not judged
     - 190 to 250

The skew between partitions now passes by a wide margin, since the taps aim
at the latency measured with the lane's wires. The ``hresetn`` paths are gone.
Setup at SS ends at ``scan_out[24]``, and hold at both corners at stream
inputs into the lanes' input registers (``s_axis_tdata[156]`` into lane 0 at
SS, ``s_axis_tdata[924]`` into lane 3 at FF). The run reports 1,357 drivers
without parasitics.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - figures
     - fail, top hold buffers 8.15% against 7% (lane 3.37%, all 3.88%), SLVT
       20.8% in the top and 10.5% in all
   * - equivalence, top
     - no answer (exit 2) on the final netlist after 11 minutes. The trunk's
       111 clock-gate copies have no partner in the RTL, 720 registers of the
       RTL stayed unknown, and the check asks for the reset to be named.
   * - sign-off, routing
     - pass, 6 of 6
   * - sign-off, slack
     - fail, 28 of 36, with setup -85.1 ps at SS (``g_hop[0].u_merge_hop``,
       363 endpoints), output setup -39.3 ps at ``scan_out[24]``, hold
       -32.8 ps at SS (``s_axis_tdata[156]`` into lane 0) and -37.6 ps at FF
       (``m_axis_tready``). No path from ``hresetn`` is left.
   * - sign-off, electrical
     - fail, 10 of 13, with one pin over the slew limit at SS (the spine
       head above, 322 ps against 320) where there were 100, and 1,663 ports
       without a buffer
   * - sign-off, clocks
     - fail, 13 of 16, on port skew alone, 60.6 ps at SS against 35.7 ps. One
       of 114 port registers is over (56 of 338 before), the
       ``g_hop[0].u_merge_hop.u_own.g_entry[2].value[30]`` register that
       launches ``scan_out[24]``, at 507.6 ps against a mean of 568.3 ps.

What failed or went unchecked
-----------------------------

* Setup at SS (-103.7 ps, TNS -13.3 ns) and hold at FF (-19.1 ps) miss. The
  rebuilt top is worse on setup than the old one, with more clock-gate copies
  (111 against 93) and 2,165 more hold buffers after global routing.
* The latest lane pin (383.2 ps) and flat insertion to the top's latest
  register (685.6 ps) miss their bounds of 360 and 650 ps. Taking out the
  global-route stage's delay buffers alone brought the pins under 360 ps but
  broke the spread and hold (see the runs not kept).
* The top's hold buffers are 8.15% of its cells, over 7%.
* The equivalence of the final netlist with the RTL is still unproven.
* Sign-off on slack, electrical and clocks is open (29 minutes on four
  jobs, the clocks check most of it). The other sign-off checks were not run.
* One ``scan_en`` spine head is 2 ps over the slew limit at SS. A root
  buffer at the port cures it only if the lane legs are kept off its
  reroute, which was not tried.
* The shift mode of the flat run was not run, and the IR drop was not
  measured again on the rebuilt top.
