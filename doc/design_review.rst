getafe-trc design review
========================

The design was read against the requirements twice, independently of the work
that derived it. Every finding below was worked through on the design, which
was changed where the case held. Each row names the test or run that covers
it. Test names are the testbench's runs (``+test=NAME``) unless a run record
is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
   * - R1
     - high
     - The lookup macro has no write mask, so AHB word 1 overwrites the entries that word 0 wrote into the same macro word.
     - The table writer stages the even word and writes 64 bits on the odd word that follows it. Other orders and sizes return ERROR.
     - ``table``: 1,024 distinct entries loaded in ascending order and every cell looked up, a descending load refused word by word, a halfword write refused.
   * - R2
     - high
     - With four halo lines, the window reads line n-3's east columns while the neighbour's line n+1 lands in that slot.
     - Five-line halo stores that hold their line number, and a read of a slot with another line raises SYNC_ERROR.
     - ``halo``: dx = +2.5, dy = -0.5 with a line-coded reference, pixels 509 to 511 and 0 to 2 of every lane, and an RTL assertion on the slot's line.
   * - R3
     - high
     - Nothing marks the end of a swath, so a clean swath has no ``tlast`` and the last words wait for beats that never come.
     - ``tuser[1]`` ends a swath, the window drains on its own, each lane queues a marker and the top sends one trailer with ``tlast``.
     - ``swaths``: three swaths, one clean, idle gaps and ``m_axis_tready`` low over the last line, and a table write accepted in a gap.
   * - R4
     - high
     - Core-side copies of the control registers reset with the core and then differ from the values that read back.
     - The registers are held once, in the core domain, and only the AHB reset clears them. Each lane takes them at its swath start.
     - ``core_reset``: rst_n alone mid-swath, then a swath with no AHB writes, compared with the model at the read-back values.
   * - R5
     - medium
     - Unequal reset depth releases inner lanes before outer ones.
     - Three distribution registers to every lane. The interface states that the first beat is taken at edge 7.
     - ``reset_start``: first ``tuser[0]`` at cycles 0 to 8 after ``rst_n`` rises.
   * - R6
     - medium
     - With ``hresetn`` synchronized inside, a write in the first ``hclk`` cycle after it rises is lost.
     - ``hresetn`` is used directly on ``hclk``. An access that finds the core side still in its AHB reset waits.
     - ``ahb_reset``: write then read in the first ``hclk`` cycle after ``hresetn`` rises, alone and in mid-traffic.
   * - R7
     - medium
     - An update added to the current shift rings at gain 1 and diverges at gain 2.
     - The update is added to the shift with which its line was measured, and the gain is at most 1/2 (see S6).
     - ``drift``: a 0.5 px step at each gain. The first goal of "under 1/64 px within ten lines" holds at gain 1/2 only, since the residual falls by ``1 - gain`` every two lines. At 1/4 and 1/8 the test checks that decay and the settling bound.
   * - R8
     - medium
     - Lane 0's tied halo enters the gradient sums and pulls dx toward zero.
     - The edge mask also gates gradient samples.
     - ``edge``: uniform background with one vertical edge and a true dx of -0.5.
   * - R9
     - medium
     - The first lane outline leaves too little room for 10,000 scan flops at 66%.
     - The outline is derived from the synthesized area.
     - First synthesis (50,300 cells, 12,248 flops a lane), outline derived for six lanes, routed lane at 67.6% (run records *First synthesis and the lane count*, *Lane floorplan for six lanes* and *The routed lane*).
   * - R10
     - medium
     - The H-tree's branches exist only for eight lanes.
     - The trunk script is generated from ``NUM_LANES`` and pads shorter legs.
     - Trunk at ``NUM_LANES`` 5, 6 and 7: lane clock pins within 1.5 ps (*Top clock trunk*). Those trials kept the six-lane outline, so the die aspect at 5 and 7 lanes was not yet shown.
   * - R11
     - medium
     - The latency budget left no room for the 5% late derate.
     - Every latency budget is a derated SS arrival.
     - Flat timing at SS and FF with every lane's parasitics (``scripts/flat_timing.tcl``), not yet run on the routed top.
   * - R12
     - medium
     - Hold into 1,256 macro inputs per lane nears the 7% hold-buffer cap.
     - SRAM clock pins hang on the register tree about 25 ps early.
     - Routed lane: hold buffers 3.37% of cell area with hold met at FF (*The routed lane*). The macro clock pins came 7.5 ps ahead of the flops, not 25.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
   * - S1
     - medium
     - One noisy sample on a blank line gives a tiny but non-zero denominator and moves the shift by pixels.
     - An axis is updated only when its sum of squared gradients exceeds ``MIN_ENERGY``.
     - ``edge``: noisy blank lines hold the shift.
   * - S2
     - medium
     - Top registers delayed to the lane latency miss the 285 ps output budget, and stream inputs need about 600 ps of hold delay.
     - None in the block. Port budgets count from the mean clock arrival at the port registers, so the insertion delay enters neither path. The chip must deliver the sensor and reporter clocks in step with that arrival, as the integration notes state.
     - Sign-off timing of the top with its port budgets (not run yet).
   * - S3
     - medium
     - A core reset during a control write leaves the shadow on the old value while the register reads the new one.
     - No second copy exists. The register is the core-side value, so the engine always runs on what reads back. An interrupted access returns ERROR.
     - ``core_reset``: rst_n at several points of a write's handshake, then reads compared with the records.
   * - S4
     - medium
     - Records of swath B leave before swath A's trailer when the output resumes.
     - After its marker a lane sends nothing until ``flag_release``, which the centre sends once the trailer is queued.
     - ``swaths`` (output held from one swath into the next) and ``stalls``.
   * - S5
     - medium
     - A second marker has no slot when the output stalls across two swaths.
     - Markers wait in their own queue of two. A swath that starts while two wait is skipped by every lane, with ``SWATH_SKIPPED``.
     - ``skip``.
   * - S6
     - medium
     - On 45-degree edges each axis sees twice its error, so the loop rings at gain 1.
     - The gain is 1/2 at most.
     - ``drift``: diagonal pattern at gain 1/2.

Changes after the reviews
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
   * - C1
     - high
     - The first synthesis gave 50,300 cells a lane and 27,600 in the top, so eight lanes would have been 430,000 cells against the estimated 316,000.
     - Six lanes, the count in the accepted range that comes nearest the estimate. The swath is 3,072 pixels and the throughput 24 pixels per clock. The lane is wider and shorter.
     - *First synthesis and the lane count*, and testbench ``workload`` measures 24.
   * - C2
     - high
     - The 12 um strip overflowed global routing by about 13,900 tracks, because about 710 signal and 154 clock nets cross its middle.
     - A 16 um strip, die 5.87:1. Placing each hop over its own lane, which would bring the crossing count back toward the RTL's 375, is not done yet.
     - *Top global route and strip height*.
   * - C3
     - high
     - Synthesis folded the test-mode reset bypass into the reset gates, so ``hresetn`` was timed into ``clk`` registers at -1,135 ps and no case analysis could cut it.
     - The bypass is removed. The synchronous resets stay controllable through the scan chains.
     - Top sign-off timing of the rebuilt top (*Top rebuilt on the current RTL*) shows no path from ``hresetn`` missing.
