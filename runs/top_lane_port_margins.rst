Top: lane port margins
======================

The closing build before these runs (``lane_v13``, ``top_v21``) left three
flat-run port margins under 20 ps: the north outputs, the scan outputs'
hold and lane 4's north inputs. These runs went after each at its cause.
Every layout ran at eight threads, and every top below is built on
``lane_v13`` unless it says otherwise.

The causes
----------

We read the worst path of each group in a flat timer session of our own
(``top_v21``, SS and FF, the flow's SPEFs):

.. code-block:: text

   SS  u_lane_0/u_diff.grad_valid -> g_hop[0].u_grad_hop.out_data[2]      figure 506.2 ps, budget 372 ps
       lane port to AND3x2 (105 ps slew), four repair buffers, AND2x2, D: 410 ps on the top's side
   SS  g_spine[3].u_slice.stage[0][97] -> u_lane_4/cfg_init_shift[11]     figure 404.5 ps, budget 420 ps
       QN 101 ps, INVx2, rebuffer BUFx2 (110 ps slew), two load_slew buffers: 87.8 ps of slack on the lane's view
   FF  u_lane_2/u_diff.message[0][47] -> g_hop[2].u_grad_hop.g_delay.delay_data[0][47]
       capture clock 366.0 ps late, lane reference 319.2 ps early, CRPR 25.2 ps, hold 7.5 ps: figure -28.8 ps

- The outer hops (lanes 0 and 5) fed the lane's gradient port straight
  into the word counter and the adder's operand select. No lane budget can
  cover 410 ps on the top's side.
- The top's repair times every lane pin through the lane's timing model,
  whose real delays leave slack where the budget leaves none. The cfg path
  had 87.8 ps of slack on the model and was left slow.
- The hop registers that capture the lane outputs hang on the top's taps,
  about 190 ps of clock that the lane does not share, so OCV alone asks
  some 17 ps of hold. With the 8 ps uncertainty and the register's hold
  time, the top needs the lane's outputs held 20 to 29 ps past its
  reference, where the north budget promises 0 ps.

Changes kept
------------

- RTL: every hop registers its own lane's gradient words before the adder,
  so a lane port reaches only a flop (``trc_top``, one more cycle of
  reduction, 51 of the 64 cycles that the shift may take). The testbench
  passed all 16 items on the new RTL.
- Top ECO (``flow/top/port_budgets.tcl``): every lane pin is judged in the
  ECO session against the lane budgets as the flat run judges it, from the
  lane clock pin's arrival plus the lane's reference latency, which the
  lane-latency stage now writes at SS and FF, with 25 ps in place of 20 for
  the session's own estimate. A setup shortfall is handed to the repair as
  a max delay on the paths through that pin. The final stage reports the
  shortfalls that are left.
- Top ECO: the leaf of each lane is chosen, among those within -3 to +6 ps
  of the SS target, for the arrival at FF nearest the lanes' median, and
  the router is called again while markers are left.

Attempts on the north outputs' hold
-----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``top_v22``
     - the ECO also pads hold into the hop registers (delay cells of every
       size, bound 5% of cells)
     - 2,019 hold buffers, bound reached. North outputs hold met from lane
       1 to 5, but lane 0's grad setup fell to 13.9 ps of margin: two
       HB4xp67 and an HB2xp67 gave 100 ps at FF, where 58 ps were asked,
       and 297 ps at SS. Scan outputs not reached (7.4 ps).
   * - ``lane_v15`` and ``top_v23``
     - lane budgets widened where the lane has room (north outputs 420 /
       -50 ps, south inputs -25 ps) and the lane's stages read their
       constraints after the parasitics
     - lane +2.66 / +2.47 ps, hold buffers 5.12%. The top, on the new views,
       lost its clock balance: lane clock pins 290.6 to 356.4 ps after
       routing, 35.0 ps apart after the ECO, setup -28.4 ps, hold -5.7 ps.
       Not kept.
   * - ``top_v24``
     - hold padding with the setup budget as a max delay on the same paths,
       bound 6%
     - 2,208 hold buffers, hold still 14.1 ps short on the tightened
       checks, and the router left 59 markers, so the final stage could
       not extract.
   * - ``top_v24`` with HB1xp67 and HB2xp67 alone, four router calls
     - with and without the setup window
     - 2,422 buffers, bound reached, 46 and 42 markers left.

The north outputs' hold stays open. The lane meets its 0 ps with some
60 ps to spare on its own delays, and widening its budget is the fix, but a
rebuilt lane moves the top's trunk legs by more than the ECO can take back.

Scan outputs and south inputs
-----------------------------

The scan outputs and the stream inputs reach their port buffers in the rows
under the lanes, whose nets are kept from repair and whose rows hold no
other cells. ``top_v26`` tightened the scan_out ports' hold for the repair,
which then strung 201 buffers elsewhere without moving them, so the ECO no
longer tightens hold anywhere. Both margins follow the lanes' clock pins at
FF: lanes 3 and 4, whose legs are padded with wire, arrive 8 to 15 ps after
the others at FF while all six lie within 7 ps at SS.

Results
-------

``top_v26b`` is ``top_v22``'s routed database with the kept ECO, and the
closing build. ``top_v26c`` let the leaf land up to 6 ps after the SS
target: no leaf of lanes 3 and 4 came earlier at FF, lane 0 moved 5 ps
later and the flow's setup fell from 9.4 to 5.8 ps, so it was not kept.
Flat margins at the worst lane (20 ps asked), from ``make flat-timing``:

.. list-table::
   :header-rows: 1

   * - group
     - ``top_v21``
     - ``top_v22``
     - ``top_v26b``
   * - north outputs, setup at SS
     - -134.2 ps (lane 0)
     - 13.9 ps (lane 0)
     - 32.7 ps (lane 2)
   * - north outputs, hold at FF
     - -28.8 ps (lane 2)
     - 19.6 ps (lane 4)
     - -26.0 ps (lane 4)
   * - north inputs, setup at SS
     - 15.5 ps (lane 4)
     - over 29 ps
     - 34.7 ps (lane 4)
   * - scan outputs, hold at FF
     - 6.5 ps (lane 2)
     - 7.4 ps (lane 5)
     - 3.3 ps (lane 0)
   * - south inputs, hold at FF
     - 22.1 ps (lane 4)
     - 18.7 ps (lane 4)
     - 19.1 ps (lane 3)

On ``top_v26b`` the flow's final stage reads +9.4 ps setup and +5.7 ps hold
with 3.66% hold buffers (``top_v21``: +7.3 ps, +6.3 ps, 4.84%), and the
flat run +3.50 ps and +5.70 ps. The sign-off figures are in the run record
of the closing build's sign-off.

A rebuilt lane under a rebalanced trunk
---------------------------------------

These runs were made in a separate checkout beside the closing build, with
the changes given at the end, at eight threads, and flat-timed by
``make flat-timing-ss flat-timing-ff`` there. None is in the committed flow,
since the closing build's record and clean-checkout runs were already under
way on it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - lane clock pins, final
     - flat, worst lane (20 ps asked)
   * - ``lane_v16``, ``top_v27``
     - lane budgets: north outputs -50 ps hold, south inputs -25 ps; the
       committed top flow
     - 316.8 to 345.2 ps (28.4 ps apart)
     - SS setup -9.13 ps; north outputs 13.7 ps, scan outputs -5.8 ps,
       south inputs 30.1 ps
   * - ``top_v27b``
     - ECO: every cell of a lane's leg may take another buffer
     - 316.8 to 332.3 ps (15.5 ps)
     - SS setup +3.38 ps, FF hold +8.29 ps; north outputs 18.6 ps, scan
       outputs 8.6 ps, south inputs 27.6 ps
   * - ``top_v27c``
     - ECO: then a trim by threshold flavour on the routed wires
     - 316.8 to 326.3 ps (9.4 ps)
     - SS setup +3.35 ps, FF hold +8.29 ps; north outputs 15.6 ps, scan
       outputs 9.4 ps, south inputs 29.9 ps
   * - ``lane_v17``, ``top_v28``
     - lane budgets: north outputs -60 ps, scan outputs -55 ps, south
       inputs -25 ps; ECO of ``top_v27c``
     - 317.4 to 333.1 ps (15.7 ps)
     - FF: north outputs 33.1 ps, south inputs 25.0 ps, scan outputs
       17.8 ps; SS setup -60.89 ps at the top's scan_out ports, north
       inputs 14.4 ps
   * - ``top_v29``
     - as ``top_v28``, and the top's core ``scan_out`` ports without a
       setup check in func mode
     - 328.6 to 345.4 ps (16.8 ps)
     - SS setup -11.92 ps in the merge centre; FF: north outputs 26.3 ps,
       south inputs 24.6 ps, scan outputs 16.2 ps, halo outputs 14.4 ps

``lane_v16`` meets its widened budgets (+6.36 ps setup, +7.04 ps hold,
4.31% hold buffers), but its cells grew to 9,924.7 um2 (67.4% to 68.5%
utilization) and its registers' mean latency from 217.0 to 230.2 ps on its
views. ``lane_v17`` came out at 9,660.1 um2 (67.4%), +2.05 ps and +8.72 ps,
with 4.44% hold buffers.

We traced each lane's clock path through the trunk on the final databases
of ``top_v26b`` and ``top_v27`` (a timer session of our own at SS). The
trunk's wires differ by at most 10 um between the two tops. What differs
is the padding of the global-route stage: on ``top_v27`` the east branch
(``clock_trunk_2_slot_4``, 210 um with 36 to 38 ps of slew) came out late on
the global routes, the lane pins lay 47.1 ps apart there, and the stage put
two BUFx2 delay buffers into the legs of lanes 0 and 5 and one into lane
2's. After detailed routing the east branch was no longer late, and those
three lanes arrived 27 to 33 ps after the others:

.. code-block:: text

   output arrivals at SS, ps
   top_v27   clock_trunk_3_slot_1 265.3, clock_leaf_0 (BUFx4 L) 290.9, clock_pad_09781 316.7, clock_pad_09782 344.9
   top_v27   clock_trunk_3_slot_2 281.9, clock_leaf_1 (BUFx4 R) 316.6
   top_v26b  clock_trunk_3_slot_1 258.3, clock_leaf_0 (BUFx8 R) 288.5, clock_pad_09717 317.3

The committed ECO may only swap each lane's leaf, and its target is the
latest of the lanes' fastest leaves, so a lane behind two delay buffers
sets the target for all. ``top_v27b`` lets the ECO swap every cell of a
leg, the delay buffers too, which brought the lanes within 5.6 ps in the
ECO's session. The cells that moved were then routed again, which moved
their lanes by up to 13 ps. ``top_v27c`` adds a last step on the routed
and extracted wires in which each leg cell may only change its threshold
flavour, whose footprint and pins are the same in the kit's LEF, so no wire
changes. That held the lanes within 9.4 ps.

With the legs balanced, the north outputs' and stream inputs' rows close
once the lane's budgets are widened (``top_v28``: 33.1 and 25.0 ps). The
scan outputs' row does not: ``lane_v17`` holds its scan outputs 55 ps past
its reference at FF, which takes its clock-to-output at SS to 526.6 ps,
and the top's func-mode output budget of 350 ps on the core ``scan_out``
ports then fails by up to 60.9 ps:

.. code-block:: text

   u_lane_2/clk 326.11 -> u_lane_2/scan_out[1] 852.71 -> output1767/Y 893.94 -> scan_out[9] 894.38
   required 829.32 (output external delay 350.00): slack -65.06 (flow's extraction)

Our plan times the scan ports in shift mode only, where the period is
10 ns, while ``constraints/trc_top.sdc`` also gives the core ``scan_out``
ports 350 ps in func mode. ``top_v29`` dropped that func-mode setup check
(a false path to those ports in func mode, with its reason in the SDC).
With the new constraints the top was placed afresh: its hold buffers rose
from 3.36% to 5.09%, the lane pins came 16.8 ps apart after the ECO, the
merge centre's FIFO read missed setup by 11.9 ps, and the scan outputs'
margin reached only 16.2 ps at lane 1, whose clock pin came 17 ps ahead of
the latest. The north outputs' and stream inputs' rows stayed closed.

So the scan outputs' row waits on two things: the func-mode budget of the
core scan outputs settled in the constraints, and a top that holds its lane
clock pins within a few ps after the ECO's routes, which the flavour trim
did on ``top_v27c`` (9.4 ps) but not on ``top_v28`` and ``top_v29``,
where a lane with one cell in its leg had no flavour left to move.

The scan outputs' budget kept, and where their margin comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_v18`` takes the budgets of ``lane_v17`` but keeps the scan outputs
at -35 ps, so its clock-to-output stays inside the top's func-mode budget.
It was built with the ECO of ``top_v27c`` and its wiring repair as
``top_v31``, in the separate checkout at eight threads, and flat-timed at
SS and FF there. The lane met its budgets (+3.58 ps setup, +7.78 ps hold,
4.52% hold buffers, 67.5% utilization, register mean latency 230.8 ps on
its views). The top's ECO held the lane clock pins within 6.7 ps.

.. list-table::
   :header-rows: 1

   * - flat, worst lane (20 ps asked)
     - ``top_v26b`` (closing)
     - ``top_v31``
   * - SS setup
     - +3.50 ps
     - -4.56 ps (``g_hop[3]`` sum hop to the drift loop's centre)
   * - FF hold
     - +5.70 ps
     - +4.13 ps
   * - north outputs, hold
     - -26.0 ps
     - 32.0 ps
   * - stream inputs, hold
     - 19.1 ps
     - 30.7 ps
   * - scan outputs, hold
     - 3.3 ps
     - 1.8 ps (lanes 0 to 2; lanes 3, 4 and 5: 24.6, 26.3 and 43.3 ps)

The north outputs' and stream inputs' rows close again, but the flow's
setup at SS misses by 4.6 ps on a strip path that the repair left at
-6.7 ps, so ``top_v31`` was not kept either.

The scan outputs' margin differs by 41 ps between lanes whose clock pins
lie within 6.7 ps. We read the hold paths to four core ``scan_out`` ports
in a flat timer session of our own at FF (``report_checks -path_delay min
-through`` the lane pin). The top's constraint counts each port's outside
clock from ``at_mean_arrival clk``, which in the flat session picks a
register of lane 5 (``g_lane_5.u_lane_5/u_front.last_beat_line[10]``),
since the lanes' registers are visible there. The reconvergence pessimism
that the timer gives back then depends on how far the launching lane's
clock path runs with that register's:

.. code-block:: text

   port           launching lane   clock reconvergence pessimism   required   slack
   scan_out[1]    lane 0           -2.5 ps                         394.6 ps   34.9 ps
   scan_out[8]    lane 2           -2.5 ps                         394.6 ps   42.1 ps
   scan_out[17]   lane 4           -16.7 ps                        380.4 ps   59.3 ps
   scan_out[23]   lane 5           -36.3 ps                        360.7 ps   82.4 ps

Lanes 0 to 2 share only the trunk's root with the reference, so their
margins carry the full early and late derate of both trunk branches, about
34 ps more than lane 5. Their figure is the one that an outside clock,
which shares no branch with any lane, would give. Closing the row
therefore needs about 18 ps more delay on the top's side of lanes 0 to 2's
scan outputs at FF, or a lane hold budget for them that stays within the
top's func-mode output budget at SS. Neither was tried. The same flat
session at SS gives those ports 65.0 ps (lane 0) and 80.3 ps (lane 2) of
setup slack in func mode against the 350 ps budget, and the delay cells
take about 2.7 times their FF delay at SS, so 18 ps at FF would cost about
49 ps of that slack.

The changes, as run
~~~~~~~~~~~~~~~~~~~

Lane budgets of ``lane_v17`` (``constraints/trc_lane.sdc``; ``lane_v16``
had -50 ps on the north outputs and kept -35 ps on the scan outputs):

.. code-block:: tcl

   set_input_delay {*}$outside -min -25 $south_inputs
   set_output_delay {*}$outside -min -55 [get_ports scan_out*]
   set_output_delay {*}$outside -min -60 $north_outputs

The func-mode exception of ``top_v29`` (``constraints/trc_top.sdc``, after
the scan ports' delays):

.. code-block:: tcl

   # The tester reads the core scan outputs in shift mode only. In func mode
   # they carry each chain's last flop, which nothing outside reads, so their
   # setup is not timed there.
   if {$mode eq "func"} { set_false_path -setup -to $core_scan_out }

ECO of ``top_v27c`` to ``top_v29`` (``flow/top/eco.tcl``): the section
LEAF CHOICE was replaced by the lines below, and the section LEG TRIM was
added after the last router call.

.. code-block:: tcl

   # Each cell of a lane's own leg, its leaf and the delay buffers under it, may
   # take another buffer, so that a leg padded on the global routes can also
   # come back earlier. The common target is the latest of the lanes' fastest
   # arrivals at SS. Each lane is brought to it cell by cell, and of the leaves
   # that land within 3 ps of it, each lane takes the one nearest the lanes'
   # median arrival at FF, since legs padded by wire reach their lanes later at
   # FF than legs of cells do.
   proc leg_cells {lane} {
     set cells {}
     set iterm [[dict get $::lanes $lane] findITerm clk]
     while {1} {
       set driver [net_driver [$iterm getNet]]
       if {$driver eq ""} break
       set cells [linsert $cells 0 $driver]
       if {[$driver getName] eq "clock_leaf_$lane"} break
       set iterm [$driver findITerm A]
     return $cells
   proc settle_leg {lane goal} {
     foreach round {1 2} {
       foreach cell [leg_cells $lane] {
         set best [$cell getMaster]
         set best_gap inf
         foreach master $::leaf_masters {
           $cell swapMaster $master
           set gap [expr {abs([lane_arrival $lane] - $goal)}]
           if {$gap < $best_gap} { set best $master; set best_gap $gap }
         }
         $cell swapMaster $best
       }
     }
   }
   set original {}
   set fastest {}
     foreach cell [leg_cells $lane] {
       $cell setDoNotTouch 0
       dict set original $cell [$cell getMaster]
     settle_leg $lane 0.0
     dict set fastest $lane [lane_arrival $lane]
   set target [tcl::mathfunc::max {*}[dict values $fastest]]
   foreach lane [lsort -integer [dict keys $lanes]] { settle_leg $lane $target }
   set fast_arrivals [lsort -real [lmap lane [dict keys $lanes] { lane_arrival_fast $lane }]]
     set best [$leaf getMaster]
     foreach master $leaf_masters {
       $leaf swapMaster $master
       if {abs([lane_arrival $lane] - $target) > 3.0} continue
       set gap [expr {abs([lane_arrival_fast $lane] - $fast_target)}]
     foreach cell [leg_cells $lane] {
       $cell setDoNotTouch 1
       if {[$cell getMaster] ne [dict get $original $cell]} { lappend swapped $cell }
     }
     puts [format "ECO leg %d: %s, %.1f ps against %.1f ps at SS, %.1f ps against %.1f ps at FF" \
       $lane [join [lmap cell [leg_cells $lane] { [$cell getMaster] getName }] " > "] \
       [lane_arrival $lane] $target [lane_arrival_fast $lane] $fast_target]

   # LEG TRIM
   # The leg cells that moved above were routed again, which moved their lanes by
   # up to 13 ps. On the extracted wires each leg cell may now take another
   # threshold flavour of its own size, whose footprint and pins are the same, so
   # no wire changes. The target is the arrival that every lane can reach, or the
   # middle of the gap where none is.
   extract_parasitics -ext_model_file $platform/rcx_patterns.rules
   write_spef $top_dir/6_eco_trim.spef
   read_spef -corner slow $top_dir/6_eco_trim.spef
   read_spef -corner fast $top_dir/6_eco_trim.spef
   proc flavours {master} {
     set name [$master getName]
     set found {}
     foreach flavour {R L SL} {
       set other [[ord::get_db] findMaster [regsub {_(R|L|SL)$} $name _$flavour]]
       if {$other ne "NULL"} { lappend found $other }
     }
     return $found
   }
   proc trim_leg {lane goal} {
     foreach round {1 2} {
       foreach cell [leg_cells $lane] {
         set best [$cell getMaster]
         set best_gap inf
         foreach master [flavours $best] {
           $cell swapMaster $master
           set gap [expr {abs([lane_arrival $lane] - $goal)}]
           if {$gap < $best_gap} { set best $master; set best_gap $gap }
         }
         $cell swapMaster $best
       }
     }
   }
   report_top_clock ECO routed
   set earliest {}
   set latest {}
   foreach lane [lsort -integer [dict keys $lanes]] {
     foreach cell [leg_cells $lane] { $cell setDoNotTouch 0 }
     trim_leg $lane 0.0
     lappend earliest [lane_arrival $lane]
     trim_leg $lane 1000.0
     lappend latest [lane_arrival $lane]
   }
   set low [tcl::mathfunc::max {*}$earliest]
   set high [tcl::mathfunc::min {*}$latest]
   set goal [expr {($low + $high) / 2.0}]
   foreach lane [lsort -integer [dict keys $lanes]] {
     trim_leg $lane $goal
     foreach cell [leg_cells $lane] { $cell setDoNotTouch 1 }
     puts [format "ECO trim leg %d: %s, %.1f ps against %.1f ps" $lane \
       [join [lmap cell [leg_cells $lane] { [$cell getMaster] getName }] " > "] [lane_arrival $lane] $goal]
   }
   report_top_clock ECO trimmed
