Top sign-off: slack, electrical, clocks and routing
===================================================

The sign-off command was run on the kept routed top (``top_route``) with
``--only slack,electrical,clocks,routing``. It extracts the layout afresh and
times the top flat with each lane as its Liberty view, so paths inside the
lanes are left out. The lane's levels check was not part of this run.

Items
-----

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - routing
     - pass, 6 of 6
     - no router marker, open, short or wire outside the die
   * - slack
     - fail, 27 of 36
     - setup -1,135 ps and hold -361 ps, both from ``hresetn``
   * - electrical
     - fail, 10 of 13
     - slew on 100 ``SE`` pins (353 ps against 320), 1,665 ports without a buffer
   * - clocks
     - fail, 13 of 16
     - port skew 61.3 ps at SS against 35.7 ps, 56 of 338 port registers over

Slack by source, functional mode, with the ``hresetn`` paths apart:

.. list-table::
   :header-rows: 1

   * - corner and check
     - from
     - endpoints
     - worst (ps)
   * - SS setup
     - ``hresetn``
     - 235
     - -1,135
   * - SS setup
     - drift loop (dividers)
     - 34
     - -54.9
   * - SS setup
     - hops along the strip
     - 34
     - -40.6
   * - SS setup
     - loop control
     - 13
     - -30.8
   * - SS setup
     - defect merge centre
     - 30
     - -20.4
   * - FF hold
     - ``hresetn``
     - 235
     - -282
   * - FF hold
     - stream and lane scan inputs into the lanes
     - 1,464
     - -43.0
   * - FF hold
     - ``m_axis_tready``
     - 9
     - -16.4

Diagnosis
---------

* ``hresetn`` reaches the core shadow registers and clock gate enables
  through the shift-mode reset bypass, which synthesis folds into the reset
  gates. The layout scripts cut that arc, sign-off times it. This stays until
  the bypass becomes a kept cell in the RTL.
* The setup misses are the same register-to-register paths as in the flow's
  own extracted report (-68.8 ps there, -54.9 ps here).
* The stream and lane scan inputs run straight into the lanes, so their hold
  is the lane's input register against the top's mean register arrival. At
  FF the top's tree runs relatively faster than the lane's, so these miss by
  up to 43 ps. A hold margin on the lane's south inputs, or a top tree that
  keeps its ratio to the lane's across corners, would close them.
* The scan enable tree is too weak after the clock gate copies, and 100 ``SE``
  pins see 353 ps of slew. ``scan_en`` needs a buffer tree of its own.
* Ports without a buffer are the 1,608 stream and lane scan ports, which have
  no rows near the south edge, and the AHB and defect ports.
* Port skew: the top's registers on port paths must lie within 5% of the
  period of the mean register arrival. The worst is
  ``u_control.u_reg_block.u_shift_latest.data_out[15]`` at 505 ps against a
  mean of 566 ps. The taps balance the top's registers by their mean, not
  register by register, and the trees behind them spread over about 130 ps.

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1973 s
           fail port_skew/func/SS/clk: 0.061284 ns (at most 0.0357), ...; 56 of 338 port registers over
   PASS  routing      6 of 6 items passed, 428 s
   SIGNOFF FAIL trc_top (not signed off): 1 passed; failed: slack, clocks, electrical

The whole run took 33 minutes on 6 jobs, most of it in the clocks check.

What was not run
----------------

The other checks (design, bench, equivalence, placement, grid, ir, drc, lvs,
levels and the rest) were left out of this run.
