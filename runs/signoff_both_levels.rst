Sign-off of both levels and the own measurements
================================================

The lane (``lane_v8``) and the top (``top_v9``, rebuilt as ``top_v10`` with
only the scan-enable nets renamed) were taken through the whole sign-off
command, every check in both modes, and through the project's own checks.
Both levels were built by the committed scripts at eight threads. CI's
rebuild of the same commit from a clean clone, at four threads, ended with
the same final slacks at both levels.

Lane
----

``signoff run signoff/trc_lane.toml -j 4`` passed:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 411 s
   PASS  slack        36 of 36 items passed, 656 s
   PASS  ir           2 of 2 items passed, 1068 s
   PASS  drc          3 of 3 items passed, 1397 s
   PASS  gatesim      24 of 24 items passed, 1477 s
   PASS  mutants      2 of 2 items passed, 1537 s
   SIGNOFF PASS trc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures: setup +4.8 ps at SS, hold +8.6 ps at FF, IR drop 0.81%, lines
and branches 100% covered, 28 of 30 and 20 of 20 mutants caught, 164.9 mW,
utilization 67.3%, no router marker and no DRC violation (22,624 markers in
rules that stock blocks break too, which the command does not judge).

Top
---

In the first whole run of the top, six checks could not run and two failed,
because 477 scan-enable nets were named like the buffers that drive them. The extractor's
node names then became ambiguous (``pin scan_enable_branch_0:110 not
found``), and netlist readers refused the routed netlist. The nets were
renamed in the trunk stage. The second run (``-j 6``) gave:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 24 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": hburst[0], hburst[1], hburst[2], hprot[0], hprot[1] and 3 more
   FAIL  crossings    7 of 9 items passed, 47 s
   FAIL  ir           0 of 2 items passed, 642 s
           fail drop/VDD: 5.9569 % (at most 2), 41.7 mV at u_lane_4 (750.192, 77.037)
           fail drop/VSS: 6.1927 % (at most 2), 43.3 mV at u_lane_0 (83.376, 76.653)
           fail setup/func/SS: -0.003912 ns (at least 0), m_axis_tready to u_merge_centre.u_fifo.count[4]$_DFF_P_/D; 2 of 23919 endpoints miss
           fail slew/func/SS: 1 pins over; worst scan_enable_spine_0/A 0.4358 ns (at most 0.32)
   PASS  gatesim      24 of 24 items passed, 786 s
   PASS  clocks       16 of 16 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1781 s
   PASS  drc          3 of 3 items passed, 2607 s

The configuration then listed ``hburst``, ``hprot`` and ``htrans[0]`` as
unread, which the interface states, and dropped two crossing entries that
matched nothing: a shift-mode ``rst_n`` bypass that the RTL no longer has,
and ``size_word``, which never leaves the ``hclk`` domain. A run of
``--only structure,crossings`` then passed both. The port-skew row of the
pending list was removed, since the clocks check passes. The last whole run,
with ``--record`` (``-j 8``, 43 minutes, DRC 35 of them), wrote the top's
rows of ``runs/signoff.csv`` and left every open item under a pending row:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   OPEN  electrical   6 of 13 items passed, 309 s
   OPEN  slack        35 of 36 items passed, 326 s
   OPEN  ir           0 of 2 items passed, 539 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN trc_top (not signed off): 25 passed; open: ir, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

The IR check feeds the supplies at the 1,200 bump points, as configured, and
loads each lane with its own run's 165 mW. It reads the drop at one node per
lane, at the lane's centre, and the 15 mA segments that lead to it are M8
straps straight above that centre (x = 84.3 to 85.2 um over lane 0, at every
M8 row). The lane, however, draws its current through 28 M6 supply straps
spread over its 160 x 150 um. We take this as a limit of the check and keep
the item open under a ``tool:`` row. The project's own estimate
(``make ir-top``), which feeds each lane over its supply pins at the same
power, reads 2.01% on VDD and 1.76% on VSS, and stands in. It misses the top's
2.0% share by 0.01 point.

Own measurements
----------------

``make flat-timing`` reads the top's netlist and SPEF and each lane
instance's netlist and SPEF, one corner a session:

.. code-block:: text

   FLAT SS setup: WNS -8.75 ps from m_axis_tready to u_merge_centre.u_fifo.count[4]$_DFF_P_/D
   FLAT SS hold: WNS 21.47 ps from hwdata[16] to u_control.u_ahb_slave.request_wdata[16]$_DFFE_PP_/D
   FLAT SS insertion_clk: 84024 sinks, latest 597.7 ps at u_merge_centre.u_east.g_entry[0].value[12]$_DFF_P_/CLK (at most 650)
   FLAT SS skew_u_lane_0: 12348 sinks, 511.6 to 562.6 ps, skew 51.0 ps (at most 60)
   FLAT SS latency_u_lane_0: clock pin 314.8 ps, latency 196.8 to 247.8 ps, register mean 230.7 ps (budget 190.0 to 250.0 ps)
   FLAT SS latency_u_lane_3: clock pin 315.3 ps, latency 195.5 to 246.5 ps, register mean 229.4 ps (budget 190.0 to 250.0 ps)
   FLAT SS partition_skew: 3915 register pairs, worst -32.3 ps (at most 120)
   FLAT FF hold: WNS 3.98 ps from hwdata[16] to u_control.u_ahb_slave.request_wdata[16]$_DFFE_PP_/D
   FLAT FF partition_skew: 3915 register pairs, worst -21.4 ps (at most 120)
   FLAT TIMING FAIL SS: setup
   FLAT TIMING PASS FF

Every lane instance meets the skew and the lane budget. The flat run lists
700 drivers without parasitics. All are outputs of full and half adders in
the lanes and the top (``CON``, ``SN``) that drive nothing. The one setup
miss runs from the ``m_axis_tready`` port, which takes 285 ps outside, into
the merge centre's FIFO count, 4 to 9 ps short depending on whether the lanes
are read as timing views or flat.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, lane (4 chains, 12,320 flops)
     - pass
   * - scan shift, top (2 own chains of 9,936 and 96 flops; 24 lane chains
       wired through)
     - pass
   * - four-state reset run (405 ``clk`` and 143 ``hclk`` cycles)
     - pass, no unknown control output
   * - equivalence, lane and top (70 clock-gate copies merged into 68 gates)
     - pass
   * - hold buffers, lane / top / all
     - 3.91% / 4.78% / 4.00%
   * - SLVT, lane / top / all
     - 9.0% / 20.3% / 10.1%
   * - lane utilization
     - 67.3%
   * - CI's routed gate, both levels and modes
     - 30 results each, no finding

Not checked
-----------

* The top's gate-level runs take the lanes as RTL, since the top's netlist
  holds them as black boxes. The lanes' own gate-level runs cover their
  netlist.
* The top's IR figure under a distributed load of the lanes comes from the
  project's estimate alone, at TT with an input activity of 0.2.
