The project's own checks on the first routed build
==================================================

The checks that the sign-off command does not make were run once on the
first routed lane and the first routed top (the build of the run record *Routed top*,
before the test-mode reset bypass was removed from the RTL). Each was also
seen to fail on a bad input, as listed.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - result
     - bad input that failed it
   * - scan shift, lane
     - ``scan-shift-lane``
     - pass: 4 chains of 3,080 flops, 257 bits each, none wrong
     - two scan flops swapped in chain 0: 3,070 flops measured, 134 bits wrong
   * - scan shift, top
     - ``scan-shift-top``
     - pass: the ``clk`` chain (9,926 flops) and the ``hclk`` chain (96), and the 24 lane chains traced from the top's ports to each lane's pins
     - as for the lane
   * - four-state reset
     - ``xcheck``
     - fail, then pass: ``m_axis_tlast`` was unknown for 405 cycles after reset, because it was bit 63 of a data register without a reset; it now has its own register
     - core or AHB reset released at once
   * - equivalence, lane
     - ``equiv-lane``
     - pass, final netlist against the RTL
     - one AND2 changed to OR2 in the netlist
   * - equivalence, top
     - ``equiv-top``
     - placed netlist proved equal; the final netlist gave no answer, and a netlist written after the clock trunk was found not equal at lane 0's ``rst`` input, with the trunk's 94 clock-gate copies named as registers without a partner
     - as for the lane
   * - flat timing
     - ``flat-timing``
     - fail, see below
     - a missing, truncated or wrong SPEF
   * - figures
     - ``figures``
     - hold buffers 3.37% in the lane, 7.76% in the top (fail), 3.84% in all; SLVT 9.2% in the lane, 16.7% in the top
     - the top's DEF missing

Flat timing
-----------

The top's final netlist was read with every lane instance's netlist and SPEF,
at SS and at FF in sessions of their own, with the sign-off SDC.

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
     - limit
   * - setup WNS
     - -1,213.3 ps
     - -1,065.1 ps
     - 0
   * - hold WNS
     - -259.1 ps
     - -222.6 ps
     - 0
   * - insertion delay, die pin to any clock pin
     - 620.9 ps
     - 434.3 ps
     - 650 ps
   * - skew within each lane
     - 44.8 ps
     - 32.5 ps
     - 60 ps
   * - skew between partitions, 3,909 pairs
     - 135.4 ps
     - 87.9 ps
     - 120 ps
   * - lane latency, mean of the registers
     - 233.2 to 234.5 ps
     - not judged
     - 190 to 250 ps

The worst setup and hold paths start at ``hresetn`` and run through the
folded reset bypass, which has since been removed from the RTL. With that arc
cut in a scratch copy, setup was -189.9 ps at SS (lane 1's ``flag_data`` into
the merge hop) and hold -56.8 ps at SS at ``m_axis_tdata``. The skew between
partitions peaks from the table-write stage of hop 5 into lane 5's
``lut_valid`` register. The likely cause is that the top's taps were balanced
to a lane latency of 124.0 ps, taken from views written without the lane's
wires, while the lane's own report and the flat run both give about 234 ps.

What was not run
----------------

The checks have not been run on a top rebuilt from the current RTL. The
shift mode of the flat run is supported by the script but was not run.
