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
of the closing build's sign-off. Not run: a lane rebuilt to the widened
budgets under a top whose trunk legs are routed ahead of the strip, which
is what the north outputs' row waits for.
