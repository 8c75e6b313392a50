Mutants and their survivors
===========================

The sign-off command's mutant check was run on both levels with the
testbench's twelve runs (``--only lock,design,bench,mutants``). Each survivor
was applied by hand in a scratch copy of the RTL, and a test was added where
the interface or the specification gives an outcome at the ports that the
mutant changes.

.. list-table::
   :header-rows: 1

   * - draw
     - first run
     - after the new tests
     - bar
   * - lane, all modules
     - 27 of 30
     - 28 of 30, 2 set aside
     - 26 of 30
   * - lane, control logic
     - 18 of 20
     - 20 of 20
     - 14 of 20
   * - top, all modules
     - 27 of 30, then 28 of 30 with the lossless-merge swaths of ``stalls``
     - 29 of 30, 1 proved equivalent
     - 26 of 30
   * - top, control logic
     - 19 of 20
     - 19 of 20
     - 14 of 20

Tests added
-----------

- ``stalls``: the output is held while the outer lanes queue records, then
  released as an inner lane flags 30 beats in a row. Round-robin merging
  loses nothing, and a hop that serves the passing stream first overflows the
  inner lane's queue (top survivor 24).
- ``edge``: a swath whose true dx lies beyond both ends of the range, so the
  shift saturates at -192 and 191.
- ``swaths``: a three-line and a two-line swath, each of which must end with
  its trailer and leave ``STATUS.BUSY`` low (lane survivors 94 and 99).
- ``skip``: the skipped swath starts with no gap after a four-line swath, so
  the skip is decided while that swath's last records are still in the lane
  (lane survivor 4).

Survivors left
--------------

- Lane 23, the east edge mask of pixel 0 of the last word. That pixel is
  masked only at dx of 192 or more, outside the range. ``INIT_SHIFT`` now
  stores a dx beyond the range at the nearer limit and the drift loop
  saturates at 191, so no input reaches it. The lane draw has not been run
  again since that change.
- Lane 25, the line number of the window loaded on every cycle. It is read
  only when word 0 of a line reaches the interpolator, when the value is the
  same either way, except after a short line or a ``tuser[0]`` inside a swath,
  whose output is unspecified.
- Top 106, the divider's sign loaded on every step. The numerator loads once
  a message, and messages stand at least a compared line apart.
- Top 26 (27 in the first draw), the reset of one bit of the status chain,
  is caught since the short-reset tests below were added.

Top draw with the short-reset and counter tests
-----------------------------------------------

After the core reset was made to keep lane events out of ``STATUS`` until it
reaches the lanes, ``INIT_SHIFT`` was made to saturate dx, and the event
registers between the merge and the counters lost their reset, we added three
groups of tests from the interface (*getafe-trc interface*, sections
"Registers" and "Resets"):

- ``edge``: ``INIT_SHIFT_T`` and ``INIT_SHIFT_R`` written with dx from -256
  to 255 read back at the nearer limit, values inside the range unchanged.
  Two swaths with the loop off and dx written as -256 and 255 match the
  model at -192 and 191, where a one-pixel error flags every beat.
- ``reset_start``: core resets of one to three cycles, either while a swath
  streams and its records leave or while two swaths wait for their trailers,
  with the next swath's first beat at each edge 1 to 8 after ``rst_n`` rises.
  Up to edge 6 no lane takes it, ``BUSY`` stays low and no status bit is set.
  From edge 7 every lane takes it. STATUS reads and table writes that start up
  to 2.4 ns after a reset of one to two cycles falls are answered ERROR, or
  OKAY with ``BUSY`` low and no ``TABLE_REFUSED``.
- ``core_reset``: a swath held at the output with a record or its trailer
  waiting, and ``m_axis_tready`` raised from 2 cycles before to 8 cycles after
  ``rst_n`` falls, for resets of one and three cycles. ``DROP_COUNT``,
  ``DEFECT_COUNT`` and ``SWATH_COUNT`` match the transfers counted by the
  bench.

Each group was seen to fail on the RTL without the fix it covers. On the RTL
from before the status and ``INIT_SHIFT`` fix, ``reset_start`` reports
``LINE_ERROR`` and ``SWATH_SKIPPED`` for a one-cycle reset with the first
beat at edges 1 and 3 and ``TABLE_REFUSED`` for two table writes, and
``edge`` reads back dx of -256 and 255 unchanged. With the event registers reset as before,
``core_reset`` loses the transfers of the last two cycles before the reset
reaches the merge, the trailer and its 48 drops included:

.. code-block:: text

   BENCH FAIL: DEFECT_COUNT 0, received 2 (core reset of 1 cycles, record waiting, m_axis_tready at 4) at 14816.900 ns
   BENCH FAIL: DROP_COUNT 0, dropped 48 (core reset of 1 cycles, trailer waiting, m_axis_tready at 4) at 19792.900 ns
   BENCH FAIL: SWATH_COUNT 0, trailers 1 (core reset of 1 cycles, trailer waiting, m_axis_tready at 4) at 19822.900 ns

The top's mutant check was then run on the working tree
(``signoff run signoff/trc_top.toml --only lock,design,bench,mutants -j 4``,
22 December 2026), once before and once after the access sweep was added.
Both runs gave the same figures and survivors. The lines below are from the
second:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 568 s
           note: survivor 21 (all): rtl/top/trc_reg_block.sv:94: 'reset_age != '0' stuck at 0, in the logic of u_control.u_reg_block.responder_rst
           note: survivor 106 (control): rtl/top/trc_divider.sv:126: u_drift_loop.g_axis[0].u_divider.start stuck at 1 as the condition of 'if (start) begin', in the logic of u_drift_loop.g_axis[0].u_divider.negative
   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - before these tests
     - this run
     - bar
   * - top, all modules
     - 29 of 30, 1 proved equivalent, survivor 26
     - 29 of 30, 1 proved equivalent, survivor 21
     - 26 of 30
   * - top, control logic
     - 19 of 20, survivor 106
     - 19 of 20, survivor 106
     - 14 of 20

Survivor 26 is caught by ``reset_start``. Applied by hand, it passes the
previous ``reset_start`` and fails the new one at edge 3 of a one-cycle reset.

Survivor 21 is new logic: ``reset_age != 0`` stuck at 0 in the responder's
reset, so that the register block serves accesses three cycles before the
lanes are reset. We applied it by hand in a scratch copy and swept STATUS
reads with a swath in progress and a reset of one to two cycles: 61 reads
starting 0 to 3 ns before the fall of ``rst_n`` in 50 ps steps, and 171
starting from 3 ns after to 14 ns before it in 100 ps steps. Only reads
starting 1.7, 1.85 and 2.3 ns before the fall showed the old swath's
``BUSY`` with OKAY where the RTL answered ERROR. No read starting after the
fall did. Reads starting 5.9 ns or more before the fall mostly answer OKAY
with ``BUSY`` set on the RTL too, since they are served before the reset.
The interface gives no bound on the latency of the crossing, so the bench
cannot tell a read served before the reset from one served too early after
it, and no test was added for this mutant. Survivor 106 is the divider's
sign, as above.

Not run: the lane's mutant check, coverage and the gate-level simulations.

Register slice and reset window (runs ``tb_lane`` and ``tb_top``)
-----------------------------------------------------------------

The RTL now drives ``m_axis`` from a register slice with a skid entry, and
the lane has lost its unread ``lane_index`` and ``test_mode`` ports. The
twelve bench runs passed on that RTL unchanged before any test was added.
Both levels were then run on the working tree with the tests below, one
after the other:

.. code-block:: text

   signoff run signoff/trc_lane.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/tb_lane
   signoff run signoff/trc_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/tb_top

Both ended SIGNOFF PARTIAL with the five checks passed. From the top's run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 83 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 633 s
           note: survivor 106 (control): rtl/top/trc_divider.sv:126: u_drift_loop.g_axis[0].u_divider.start stuck at 1 as the condition of 'if (start) begin', in the logic of u_drift_loop.g_axis[0].u_divider.negative
   21,all,caught,test=core_reset,"rtl/top/trc_reg_block.sv:94: 'reset_age != '0' stuck at 0, in the logic of u_control.u_reg_block.responder_rst"

.. list-table::
   :header-rows: 1

   * - draw
     - previous record
     - ``tb_lane``, ``tb_top``
     - bar
   * - lane, all modules
     - 28 of 30, 2 set aside
     - 28 of 30, 2 set aside (12 and 15), survivors 23 and 25
     - 26 of 30
   * - lane, control logic
     - 20 of 20
     - 20 of 20
     - 14 of 20
   * - top, all modules
     - 29 of 30, 1 proved equivalent, survivor 21
     - 30 of 30, 1 proved equivalent
     - 26 of 30
   * - top, control logic
     - 19 of 20, survivor 106
     - 19 of 20, survivor 106
     - 14 of 20
   * - coverage, lines and branches
     - lane 100% and 100%, top 99.7% and 99.3%
     - lane 100% and 100%, top 99.7% (1,061 of 1,064) and 99.3% (449 of 452)
     - 90%

Neither draw holds a mutant of the register slice, so we applied seven by
hand in a scratch copy. Four were caught by the previous ``stalls``
already: a skid entry that is never filled, a queue popped while the skid
entry is full, an output valid taken from the pop alone and output data
taken from the queue head alone. ``tlast`` loaded on every cycle was caught
by the previous ``core_reset`` only. Two passed all twelve previous runs:
``tlast`` loaded from the queue head and not from the skid entry, and an
output that loads only while ``m_axis_tready`` is high, so that ``tvalid``
waits for ``tready``. All seven fail the new ``stalls``.

Tests added
~~~~~~~~~~~

- ``stalls``: ``m_axis_tready`` toggling every cycle over two back-to-back
  swaths of 16 lines (624 records), held low from line 4 of an 8-line
  swath until well after its trailer is queued, and a trailer held at the
  output while the next swath's records queue behind it. The records are
  checked exactly, in order per lane. The bench now also checks that
  ``tlast`` holds while the output is stalled and fails a phase in which the
  output stalls fewer cycles than the case asks for.
- ``core_reset``: a ``QUANT`` write at each ``hclk`` edge from -4 to 1 of a
  four-cycle reset and -4 to -1 of a one-cycle reset, read back after the
  reset, and a table write at the same edges with a swath streaming, after
  which ``STATUS`` is read. ``rst_n`` falls at four fixed placements against
  ``hclk`` and ``clk``, and the expected answers come from the model's rule,
  which is the table of the interface (*getafe-trc interface*, section
  "Resets").

Survivor 21, applied by hand, passes the previous ``core_reset`` and
``reset_start`` and fails the new ``core_reset`` eight times. The responder
is ready again one cycle after a short reset, so a write that the slave ends
with ERROR is still taken before the lanes are reset:

.. code-block:: text

   BENCH FAIL: register 0014 read 00000c0c, expected 00000a0a under mask ffffffff (QUANT write at hclk edge -1, rst_n falling 221 ps after edge 0 and sampled 62 ps later, for 1 cycles) at 49496.900 ns
   BENCH FAIL: register 0024 read 00000001, expected 00000000 under mask 0000011f (table write at hclk edge -1, rst_n falling 221 ps after edge 0 and sampled 62 ps later, for 1 cycles) at 50210.900 ns

Survivors left
~~~~~~~~~~~~~~

- Lane 23 and lane 25, the east edge mask of pixel 0 of the last word and
  the line number loaded on every cycle, for the reasons given above. The
  inputs that reach the first are outside the range, and the second differs
  only after a short line or a ``tuser[0]`` inside a swath.
- Top 106, the divider's sign loaded on every step. The numerator loads once
  a message, and messages stand at least a compared line apart.

Not run: the other checks of both levels and the gate-level simulations.
The table rule for accesses from edge 0 on after a reset of fewer than four
cycles is left open by the interface and has no test.

Loop settings at the swath start and restarts across a core reset (runs ``tb_bench`` and ``tb_mut``)
----------------------------------------------------------------------------------------------------

We added two groups of tests from *getafe-trc interface*, sections "Resets"
and "Stream input", and *getafe-trc specification*, section "Top". Both run
inside existing runs, since the bench already has the twelve runs that the
sign-off command allows.

- ``ahb_reset``: six 16-line swaths whose test lines lie 1.3 pixels in x and
  0.6 in y from the reference. Each starts with LOOP_ENABLE 0, GAIN 0 or
  MIN_ENERGY 0xFFFF_FFFF and non-zero initial shifts. At line 4 or 5,
  ``hresetn`` is held low for one to three ``hclk`` cycles, or the register
  is written with its reset value. TOL_SCALE 7 and table entries of 0xFFFF
  flag nothing, so ``SHIFT_T`` and ``SHIFT_R`` carry the check. They are
  polled once a line and read after the swath, against the model on the
  values taken at the first beat. An 8-line swath then runs on the new
  values.
- ``reset_start``: a swath is abandoned after word 0 of line 2 or line 0,
  and a new swath has its first beat in the next cycle. With ``rst_n``
  falling between the two beats for 10, 25 or 40 cycles, the new swath must
  be ignored, ``STATUS`` must stay clear and the next swath must match the
  model. Without a reset the same restart must set LINE_ERROR. The output
  is then held until a core reset, since what it carries is unspecified.

On the RTL of this tree every phase of the ``ahb_reset`` group fails, with
the hresetn and the write variants alike. With LOOP_ENABLE 0 at the swath
start, the shift moves within the swath after the reset:

.. code-block:: text

   BENCH FAIL: swath 2: SHIFT_T read 007a001c, not a later line's shift (from line 0) (LOOP_ENABLE 0x0 at the swath start, hresetn at line 4 word 40) at 6778.900 ns
   BENCH FAIL: register 0034 read 00180041, expected 000a0030 under mask ffffffff (LOOP_ENABLE 0x0 at the swath start, hresetn at line 4 word 40) at 7504.900 ns
   BENCH FAIL: register 0030 read 00190043, expected 00250052 under mask ffffffff (GAIN 0x0 at the swath start, write at line 4 word 100) at 14856.900 ns

The ``reset_start`` group passes on this tree. With ``trc_test_delay`` as it
stood before reads that meet the pending write were withheld, every lane
stops on the line store's assertion two cycles after the new first beat, in
each of the five phases:

.. code-block:: text

   [69680000] %Error: trc_line_store.sv:25: Assertion failed in trc_tb.dut.u_lane_0.u_front.u_test.g_store[0].u_store_t.same_address_read_write: 'assert' failed.

.. list-table::
   :header-rows: 1

   * - check
     - RTL
     - result
   * - bench, top and lane
     - this tree
     - 11 of 12 runs pass, ``ahb_reset`` fails
   * - bench, top
     - previous ``trc_test_delay``
     - 10 of 12 runs pass, ``ahb_reset`` and ``reset_start`` fail
   * - mutants and coverage, top
     - this tree
     - not judged, since ``ahb_reset`` fails with no mutant on

The mutant and coverage check ended as follows:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 102 s
   ERROR mutants      0 of 1 items passed, 184 s
           error run: with no mutant on, run test=ahb_reset of trc_tb does not pass on the RTL as Yosys reads it

We also ran a copy of the tree, outside it, in which the drift loop holds
its three settings from the rising edge of lane 0's ``stat_busy``. That is a
trial and not the mend. On it all twelve runs pass, the top's mutants read
30 of 30 (1 proved equivalent) and 19 of 20 in control logic (survivor 106),
and coverage reads 99.7% of lines and 99.3% of branches. Its runs took 54 s
in all on a loaded machine, where ``ahb_reset`` took 4.8 s against 0.5 s
before. The sign-off command notes any total over 40 s. Not run: the lane's mutant and coverage
check, the gate-level simulations, and either group at eight lanes, since
the bench and the case generator are built for six.

Registers on the fabric clock (runs ``bench``, ``mut_top`` and ``mut_lane``)
----------------------------------------------------------------------------

With the registers held on ``hclk``, six of the twelve runs failed on
expectations of the register block in the core domain. Four read
``SHIFT_T``, ``SHIFT_R`` or ``SWATH_COUNT`` one ``hclk`` cycle after the
trailer, ahead of the snapshot handshake. ``core_reset`` expected ERROR for
register reads during a core reset, and ``reset_start`` expected ``BUSY``
low 2.4 ns after ``rst_n`` falls:

.. code-block:: text

   fail run/test=workload: BENCH FAIL: register 0030 read 007d0004, expected 007d0006 under mask ffffffff at 5322.900 ns
   fail run/test=core_reset: BENCH FAIL: read of 0024 answered OKAY, expected ERROR at 5240.900 ns
   fail run/test=reset_start: BENCH FAIL: register 0024 read 00000100 under a core reset at -2400 ps, expected 00000000 under mask 00000100
   fail run/test=ahb_reset: BENCH FAIL: register 0038 read 00000000, expected 00000001 under mask ffffffff at 3910.900 ns

We changed the bench and the case generator to the rules of *getafe-trc
interface*, sections "Registers", "Tolerance table" and "Resets". No run was
added.

- Every run: after a drain and before the counters are read, the bench waits
  17 ns after the last ``m_axis`` transfer. Every register access is held to
  its wait states (1, or 3 for a control write, and 1 before an ERROR), and
  a table write to 5 or 6, or to 1 while the hclk side sees the core in
  reset.
- ``core_reset``: ID, CTRL and STATUS are read and written while ``rst_n``
  is low, with ``irq`` following CTRL and a cleared ``TABLE_REFUSED``. A table
  pair written then is answered ERROR and leaves the table and the staged
  word alone, and a QUANT write made then is used by the next swath. Control
  writes cut by a core reset are answered OKAY and read back, and the swath
  after each runs on the new value. The swath after the INIT_SHIFT_T write of
  0x000A01EC flags more beats than the output takes and drops records, so it
  is checked against its trailer's counts. QUANT writes near the fall of
  ``rst_n`` are answered OKAY and read back at every edge. A table write in
  a swath at those edges is answered ERROR and sets ``TABLE_REFUSED`` from
  edge -3 back and not from edge -1 on.
- ``reset_start``: STATUS reads 0 to 2.4 ns after a short core reset answer
  OKAY with no sticky bit, and reads 12 to 16 ns after it also show ``BUSY``
  low.
- ``ahb_reset``: a read in the first ``hclk`` cycle after ``hresetn`` rises,
  with a swath and STATUS reads running, and with the engine idle a read of
  a register written before the reset and a table write, whose pair the
  next swath uses.
- ``table``: an even table word written during a swath is not staged.

Without that last test, top survivor 30 (``!swath_busy`` stuck at 1 in the
table writer's staging) passed every run. Applied by hand, it fails the new
``table``:

.. code-block:: text

   BENCH FAIL: write 5ca6efce to 0814 answered OKAY, expected ERROR at 19126.900 ns

The commands, on the working tree:

.. code-block:: text

   signoff run signoff/trc_top.toml --only design,bench -j 4 --out build/signoff/bench
   signoff run signoff/trc_top.toml --only mutants,coverage -j 4 --out build/signoff/mut_top
   signoff run signoff/trc_lane.toml --only mutants,coverage -j 4 --out build/signoff/mut_lane

.. code-block:: text

   PASS  bench        16 of 16 items passed, 63 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
   mutants all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - check
     - before these changes
     - ``bench``, ``mut_top``, ``mut_lane``
     - bar
   * - bench, top
     - 10 of 16 items, six runs fail
     - 16 of 16 items
     - all
   * - lane, all modules
     - 28 of 30, 2 set aside
     - 28 of 30, 2 set aside (12 and 15), survivors 23 and 25
     - 26 of 30
   * - lane, control logic
     - 20 of 20
     - 20 of 20
     - 14 of 20
   * - top, all modules
     - not judged, since runs fail with no mutant on
     - 27 of 30, 1 proved equivalent, survivors 17, 29 and 30
     - 26 of 30
   * - top, control logic
     - not judged
     - 18 of 20, survivors 95 and 109
     - 14 of 20
   * - coverage, lines and branches
     - not judged
     - lane 100% (697 of 697) and 100% (252 of 252), top 99.4% (1,121 of 1,128) and 97.9% (476 of 486)
     - 90%

The top draw ran before the ``table`` test was added and has not been run
again, so survivor 30 is counted there.

Survivors left
~~~~~~~~~~~~~~

- Top 17, the slave's ``answered`` inverted in the logic of ``hrdata``. It
  clears ``hrdata`` on the first wait state of a table write instead of at
  its answer. The interface gives no value of ``hrdata`` during a write, so
  no check can see it.
- Top 29, bit 7 of the record count of one snapshot stuck at 0. At a 2.0 ns
  ``hclk`` a snapshot round trip takes at most 12 ``clk`` cycles, so the
  count never passes 12.
- Top 95, the shadows' toggle inverted in their load. The shadows then load
  on every cycle but one and take a control write earlier, still within its
  wait states, where the interface leaves the outcome of a swath start free.
- Top 109 (106 in earlier draws), the divider's sign loaded on every step.
- Lane 23 and lane 25, for the reasons given above.

Not run: the gate-level simulations and the other sign-off checks. All
twelve runs also pass in the four-state simulator.

Figures the interface leaves open:

- The time from the last line of a swath to ``SHIFT_T`` and ``SHIFT_R``. The
  bench uses the 17 ns of a snapshot from the swath's trailer. In
  ``workload``, ``bubbles`` and ``edge`` the last line's shift shows within
  12 ns of the trailer.
- The lag of ``STATUS.BUSY`` outside a core reset. Reads that expect it set
  come at least 135 ns after the swath's first beat, and reads that expect
  it clear at least 17 ns after the trailer.
- How long after ``rst_n`` rises a table write is served in full. The bench
  holds table writes to 5 or 6 wait states only from 20 ns after the rise.
- The outcome of a refused table write at edge -2 before a core reset, and
  the wait states of a table write that either reset meets. Neither is
  checked.

The sign-off runs of the closing build drew the mutants again on the final
RTL, the ``table`` test included: the lane caught 28 of 30 (20 of 20 in
control) and the top 28 of 30 (18 of 20 in control, one more proved
equivalent), with coverage of 100% and 100% in the lane and 99.4% and 97.9%
in the top. The top's survivors there are 17, 29, 95 and 109 as above (run
record of the closing build's sign-off). *getafe-trc interface* gives bounds
for the first three open figures above (run record of the interface
figures); the bench's waits were set before those bounds and were not
checked against them.

Restart against a reference-ring read and table writes across a core reset (runs ``tb_bench_top``, ``tb_bench_lane``, ``tb_mut_top`` and ``tb_mut_lane``)
---------------------------------------------------------------------------------------------------------------------------------------------------------

We added two groups of tests from *getafe-trc interface*, sections "Stream
input", "Tolerance table" and "Resets", inside existing runs, and held the
bench to that interface's outcome table for a table write against a fall of
``rst_n`` and to its 6 wait states for a table write (section "Registers").

- ``reset_start``: a 12-line swath is abandoned after word 5 of line 3, 6
  or 9, and a new swath has its first beat in the next cycle. ``rst_n``
  falls between the beats of words 4 and 5 for 10, 25 or 40 cycles, so the
  lanes still see word 5 and the new first beat. No assertion may fire,
  ``STATUS`` must stay clear and the next swath must match the model.
  Without a reset the same restart after line 3 or 9 must set LINE_ERROR,
  and a clean swath after a core reset must match the model.
- ``table``: with ``LANE_MASK`` selecting every lane, the even word of macro
  word 50 is written outside any swath, and the odd word has its address
  phase at ``hclk`` edge -2 of the fall of ``rst_n``. The fall sweeps 63 to
  1,968 ps after edge 0 in steps of 127 ps, and the first ``clk`` edge after
  it 20 to 698 ps later in steps of 97 ps, for resets of one and four
  cycles. Two placements each at edges -4, -3 and -1 follow. The pair raises
  the tolerances of its four cells from 16 to 96, and a four-line swath
  carries defects of 50 at those cells on one beat per lane, pixel and
  channel, and at cells of macro words 49 and 51. The answer and the swath's
  records are checked as in the table below.
- ``core_reset``: a table write refused during a swath is answered ERROR at
  every edge from -4 to 1. It must set ``TABLE_REFUSED`` at edge -4 and must
  not from edge -1 on. At edges -3 and -2 the bit is not checked, since the
  reset may cut the refusal off.
- Every run: a table write served in full must take 6 wait states, where the
  bench accepted 5 or 6 before.

.. list-table::
   :header-rows: 1

   * - odd word at ``hclk`` edge
     - answer
     - swath records
   * - -4
     - OKAY
     - with the pair
   * - -3
     - OKAY or ERROR
     - with the pair
   * - -2
     - ERROR
     - with or without the pair
   * - -1
     - ERROR
     - without the pair

The bench can run at another ``hclk`` period (``+hclk_ns=1.43``). The
AHB master then samples 0.1 ns before the rising edge, the fall of
``rst_n`` keeps its phase to ``hclk``, and table writes are not held to
their wait states.

Both groups were first seen to fail in the simulator on scratch copies of
the RTL without the ring's and the table writer's mends. Without the ring's
mend every new restart of ``reset_start`` fails four ``clk`` edges after
the beat of word 4, in both stores 0 of every lane. Without the writer's
mend 9 of the 16 writes at edge -2 were answered OKAY, and in 4 of them
(falls of 444, 571, 698 and 1,079 ps) every lane still held the old entries:

.. code-block:: text

   ERROR: trc_line_store.sv:25: [ProcAssertFail] concurrent assertion failed
          Time: 77209461  Scope: trc_tb.dut.u_lane_0.u_front.u_ring.g_store[0].u_store_t.same_address_read_write
   BENCH FAIL: swath 7 trailer 8000003c00000000, expected 8000000c00000000 (table pair with its odd word at hclk edge -2, rst_n falling 444 ps after edge 0 and sampled 311 ps later, for 4 cycles) at 24417.015 ns

On this tree, with the bench held to the outcome table from before the
writer's one-cycle acknowledge, ``table`` and ``core_reset`` failed at edge
-3, where the table allows ERROR with the write made and a refusal cut off:

.. code-block:: text

   fail run/test=table: BENCH FAIL: write 60606060 to 0994 at hclk edge -3 of a core reset answered ERROR, expected OKAY (table pair with its odd word at hclk edge -3, rst_n falling 221 ps after edge 0 and sampled 62 ps later, for 1 cycles) at 37322.900 ns
   fail run/test=core_reset: BENCH FAIL: register 0024 read 00000000, expected 00000001 under mask 0000011f (table write at hclk edge -3, rst_n falling 221 ps after edge 0 and sampled 62 ps later, for 4 cycles) at 38066.900 ns

With the checks above all twelve runs pass at both levels. In ``table``
every write at edge -2 was answered ERROR and 7 of the 16 were written
(falls of 952 ps and from 1,333 ps on). Both writes at edge -4 were
answered OKAY and both at edge -1 ERROR. At edge -3 the fall at 221 ps
(first ``clk`` edge 62 ps later, one cycle) was answered ERROR and the one
at 1,361 ps OKAY, and both were written.

The commands, on the working tree, with the two levels' mutant and coverage
runs one after the other:

.. code-block:: text

   signoff run signoff/trc_top.toml --only design,bench -j 4 --out build/signoff/tb_bench_top
   signoff run signoff/trc_lane.toml --only design,bench -j 4 --out build/signoff/tb_bench_lane
   signoff run signoff/trc_top.toml --only mutants,coverage -j 4 --out build/signoff/tb_mut_top
   signoff run signoff/trc_lane.toml --only mutants,coverage -j 4 --out build/signoff/tb_mut_lane

.. code-block:: text

   PASS  bench        16 of 16 items passed, 68 s
           note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 771 s
           note: survivor 103 (control): rtl/lane/trc_ref_ring.sv:34: 'write_addr == read_addr' stuck at 0, in the logic of u_lane_2.u_front.u_ring.read_meets_write
   PASS  mutants      2 of 2 items passed, 406 s
           note: survivor 9 (all): rtl/lane/trc_ref_ring.sv:62: u_front.u_ring.read_meets_write[0] stuck at 0 in '~read_meets_write[store]', in the logic of u_front.u_ring.g_store[0].u_store_r.read_enable

.. list-table::
   :header-rows: 1

   * - check
     - previous record
     - ``tb_bench_top``, ``tb_bench_lane``, ``tb_mut_top``, ``tb_mut_lane``
     - bar
   * - bench, top and lane
     - 13 of 16 and 12 of 15 items, ``table``, ``core_reset`` and ``reset_start`` fail
     - 16 of 16 and 15 of 15 items
     - all
   * - lane, all modules
     - 28 of 30, survivors 23 and 25
     - 27 of 30, 2 set aside (13 and 15), survivors 9, 23 and 25
     - 26 of 30
   * - lane, control logic
     - 20 of 20
     - 20 of 20
     - 14 of 20
   * - top, all modules
     - 28 of 30, survivors 17 and 29
     - 28 of 30, 1 proved equivalent, survivors 17 and 29
     - 26 of 30
   * - top, control logic
     - 18 of 20, survivors 95 and 109
     - 18 of 20, survivors 95 and 103
     - 14 of 20
   * - coverage, lines and branches
     - lane 100% and 100%, top 99.4% and 97.9%
     - lane 100% (699 of 699) and 100% (252 of 252), top 99.4% (1,128 of 1,135) and 98.0% (478 of 488)
     - 90%

The previous record's mutant and coverage figures are those of the closing
build's sign-off. The mutant check of the earlier bench on this tree did not
run, since ``table`` failed with no mutant on.

Survivors left
~~~~~~~~~~~~~~

- Lane 9 and top 103, the ring's guard against a read that meets a write of
  the same address, which ``reset_start`` reaches. The withheld read belongs
  to the abandoned swath, whose words the core reset discards, so no port
  shows the mutant. The bench sees it only through the line store's
  assertion and the macro model's unknown read data, and the mutant check
  runs the RTL without assertions, in two states. We applied lane 9 by hand
  in a scratch copy. In the simulator ``reset_start`` then ends with BENCH
  PASS, but ``same_address_read_write`` fires 30 times, in store 0 of every
  lane, and the run exits 1. Top 103 was not applied by hand. No test was
  added.
- Top 17, 29 and 95, and lane 23 and 25, for the reasons given above. Top
  109 is not in this draw.

``table``, ``reset_start`` and ``core_reset`` also pass in the four-state
simulator, with the same answers and the same swath outcomes that Verilator
printed.

At ``hclk`` 1.43 ns ``table`` fails in the simulator. Five writes at edge -2
(falls of 1,460 ps and later) were answered OKAY and written, and the bench
expects ERROR there. *getafe-trc interface* gives the outcome table at the
nominal ``hclk`` alone, so the bench's checks at another period go beyond
it.

Not run: the gate-level simulations, the other sign-off checks, the runs at
``hclk`` 1.43 ns in Verilator, and top 103 by hand.

Back-to-back table writes (runs ``tb_bench_top``, ``tb_bench_lane``, ``tb_mut_top`` and ``tb_mut_lane``)
---------------------------------------------------------------------------------------------------------

*getafe-trc interface*, section "Registers", gives a table write 6 wait
states after an idle cycle and 6 or 7 when it is issued back to back, with
its address phase in the last data cycle of the write before it. Every
transfer of the bench had an idle cycle before it, so only the first figure
was checked. We added a pipelined master to the bench and two groups to
``table``, after the pairs written in the gap:

- A case step, ``back_to_back``, queues a table write, and consecutive steps
  are sent as one sequence. Each address phase is driven through the data
  phase of the write before it, ERROR responses included, so the slave takes
  it at the edge that ends that write.
- The whole table (``other``, 512 words in ascending order) is loaded back
  to back, and a 15-line probe swath on it must match the model.
- At macro words 21, 138 and 205 the even word, the odd word and the odd
  word again are written in one sequence of nine. The repeated word carries
  the entries of the first table. The model answers it ERROR, as section
  "Tolerance table" gives, so it must take 6 or 7 wait states before the two
  ERROR cycles, set ``TABLE_REFUSED`` and write nothing.
- Every run: a back-to-back table write must take 6 or 7 wait states, and
  one after an idle cycle exactly 6 as before. The bench prints how many took
  6 and how many 7, and at the nominal clocks it fails a run in which
  back-to-back writes were issued and none took 7. At a ``clk`` period other
  than 714 ps back-to-back writes are held to no bound.

The case generator checks that the probe swath's records differ on the table
before the load and with any one of the refused words written, so a lost or
stray write shows in the records. Of the case files only ``table`` changed.

From the ``table`` run, the same at both levels:

.. code-block:: text

   back-to-back table writes: 519, 296 with 6 wait states, 223 with 7 and 0 with other counts
   BENCH PASS

The new checks were seen to fail on scratch copies outside the tree. With the
bound for back-to-back writes set to exactly 6, the run stops at the sixth
write of the load. With the case line of the second refusal set to expect
OKAY, it stops at that write:

.. code-block:: text

   BENCH FAIL: write 6 of 512 back to back, to 0814, took 7 wait states, expected 6 to 6 (back-to-back table load) at 21698.900 ns
   BENCH FAIL: write 6 of 9 back to back, 195645bd to 0c54 answered ERROR, expected OKAY (odd table words repeated back to back after their pairs) at 29322.900 ns

We also applied one change by hand to a scratch copy of the RTL, in which
the slave raises a new request without waiting for the last acknowledge to
fall (``table_request <= state == WAIT``). The previous ``table`` passes on
it. The new one fails on the count alone, because every back-to-back write
took 6 wait states and the swath still matched the model:

.. code-block:: text

   back-to-back table writes: 519, 519 with 6 wait states, 0 with 7 and 0 with other counts
   BENCH FAIL: no back-to-back table write took 7 wait states at 49956.438 ns

The commands, on the working tree, with the two levels' mutant and coverage
runs side by side:

.. code-block:: text

   signoff run signoff/trc_top.toml --only design,bench -j 4 --out build/signoff/tb_bench_top
   signoff run signoff/trc_lane.toml --only design,bench -j 4 --out build/signoff/tb_bench_lane
   signoff run signoff/trc_top.toml --only mutants,coverage -j 4 --out build/signoff/tb_mut_top
   signoff run signoff/trc_lane.toml --only mutants,coverage -j 4 --out build/signoff/tb_mut_lane

All four ended SIGNOFF PARTIAL with their checks passed. The top's lines
come first:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 62 s
           note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
   PASS  bench        15 of 15 items passed, 54 s
   mutants all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   mutants all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
   mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - check
     - previous record
     - ``tb_bench_top``, ``tb_bench_lane``, ``tb_mut_top``, ``tb_mut_lane``
     - bar
   * - bench, top and lane
     - 16 of 16 and 15 of 15 items
     - 16 of 16 and 15 of 15 items
     - all
   * - lane, all modules
     - 27 of 30, 2 set aside (13 and 15), survivors 9, 23 and 25
     - 27 of 30, 2 set aside (13 and 15), survivors 9, 23 and 25
     - 26 of 30
   * - lane, control logic
     - 20 of 20
     - 20 of 20
     - 14 of 20
   * - top, all modules
     - 28 of 30, 1 proved equivalent, survivors 17 and 29
     - 28 of 30, 1 proved equivalent, survivors 17 and 29
     - 26 of 30
   * - top, control logic
     - 18 of 20, survivors 95 and 103
     - 18 of 20, survivors 95 and 103
     - 14 of 20
   * - coverage, lines and branches
     - lane 100% and 100%, top 99.4% and 98.0%
     - lane 100% (699 of 699) and 100% (252 of 252), top 99.4% (1,128 of 1,135) and 98.0% (478 of 488)
     - 90%

The draws, their survivors and the coverage are those of the previous
record, so the new writes catch no further mutant. In the top's draw
``table`` is the run that catches mutants 5, 10, 25 and 30. None of the
survivors lies in the table writer's handshake, and the reasons given above
stand. Top 17 changes ``hrdata`` only during a table write, where the
interface gives no value. Lane 9 and top 103 show only through the line
store's assertion. Top 29 and 95 and lane 23 and 25 are as in the earlier
draws. No test was added for them.

``table`` also passes in the four-state simulator, and its 40 printed lines
(the answers at the reset sweep, the swath outcomes and the counts above)
match those of Verilator.

The gate-level runs of the sign-off command were then run with this bench
on the closing build's netlists (``lane_v23`` and ``top_vD``, a clone of
the tree with the build folder of the rebuild for the restart and
table-write repairs), each level at four threads:

.. code-block:: text

   signoff run signoff/trc_top.toml --only gatesim -j 4 --out ...
   PASS  gatesim      24 of 24 items passed, 738 s
   signoff run signoff/trc_lane.toml --only gatesim -j 4 --out ...
   PASS  gatesim      24 of 24 items passed, 1736 s

Not run: the other sign-off checks, and the runs at ``hclk`` 1.43 ns. At
``clk`` 1.0 ns, ``table`` passes the
back-to-back groups in Verilator and then fails at a pair written at
``hclk`` edge -2 of a core reset, answered OKAY where the bench expects
ERROR:

.. code-block:: text

   BENCH FAIL: write 60606060 to 0994 at hclk edge -2 of a core reset answered OKAY, expected ERROR (table pair with its odd word at hclk edge -2, rst_n falling 1587 ps after edge 0 and sampled 504 ps later, for 1 cycles)

The bench from before these tests fails there the same way. The outcome
table of *getafe-trc interface*, section "Resets", rests on runs at 714 ps
alone (run record of the interface figures) and names no ``clk`` period, so
the pair sweep at 1.0 ns holds the design to more than the interface gives,
as at ``hclk`` 1.43 ns above. The interface gives the table for the
nominal clocks, with the edge -2 outcome seen at 1.0 ns and 1.43 ns.
