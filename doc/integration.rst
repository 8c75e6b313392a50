getafe-trc integration notes
============================

These notes are for the team that places getafe-trc on the image processor
die. The ports and registers are in *getafe-trc interface*, and the plan in
*getafe-trc specification*.

Configuration
-------------

We build the engine with ``NUM_LANES`` = 6, so the swath is 3,072 pixels wide
and the engine compares 24 pixels per channel in every core clock. Six lanes
came nearest the planned 316,000 cells once the first synthesis had counted
the lane and the top (see the run record ``runs/synthesis_lane_count.rst``).
Lane ``i`` takes swath columns ``512*i`` to ``512*i + 511``.

Clocks
------

- ``clk`` enters at the middle of the north edge. The block's own tree
  delivers it to every register and SRAM clock pin.
- Port budgets count from the mean clock arrival at the registers behind the
  ports, as the sign-off command defines them. The sensor interface, die
  buffer and defect reporter must therefore be clocked in step with that
  arrival, not with the ``clk`` pin. The insertion delay that the chip's tree
  must allow for is reported with the flat timing of the routed block.
- ``hclk`` is asynchronous to ``clk``. Every crossing is a two-flop
  synchronizer or data held under a synchronized handshake. ``hclk`` must be
  slower than ``clk``, since a one-cycle ``hresetn`` is stretched through the
  core side by that ratio.

Resets
------

- ``rst_n`` may be asserted and released at any time. The first stream beat
  that the engine takes comes at the seventh ``clk`` edge after ``rst_n``
  rises, in every lane.
- ``hresetn`` must be released synchronously to ``hclk``, as AHB requires.

Stream inputs
-------------

All lanes' streams must carry the same ``tvalid``, ``tlast`` and ``tuser``
pattern in the same cycle. A lane that sees its neighbour's lines out of step
sets ``STATUS.SYNC_ERROR``.

Test
----

Each lane has four scan chains and the top two, one per clock domain. Scan
flops invert (``SDFHx1`` has only QN). Shift runs at 100 MHz with
``scan_en`` and ``test_mode`` high.

Outline and power
-----------------

The engine is 1,000.3 x 170.4 um with six lanes (run record
``runs/top_groute_strip.rst``). Signals use M1 to M7. M8 and M9 carry the
power mesh, fed from a bump array with VDD and VSS bumps each on a 40 um
pitch; the feed points are listed in the top's sign-off configuration.

Clock latency
-------------

On the first routed build the lanes' clock pins are reached 334 to 376 ps
after the die clock pin, and the latest flop or SRAM clock pin 620.9 ps
after it, at SS with the 5% late derate (run record ``runs/own_checks.rst``).
The chip's tree must start the block's clock that much earlier than the
clock of the registers that launch the stream and take the defect records.

Hand-off views
--------------

``make handoff`` builds and gathers them in ``build/handoff/``:

- the lane's GDS, LEF abstract, Liberty at SS, TT and FF (each written in a
  session of its own, without a driving cell), netlist and SPEF;
- the top's GDS with the six lanes inside, its netlist and SPEF;
- the constraints, which are the committed ``constraints/*.sdc``.

The design is not signed off. The open items are in ``signoff/pending``.
