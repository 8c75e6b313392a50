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
  masked only at dx of 192 or more, outside the range. An ``INIT_SHIFT``
  write outside the range reaches it, since the register does not clamp and
  the specification does not say what the lane does then. This is an open
  point of the specification.
- Lane 25, the line number of the window loaded on every cycle. It is read
  only when word 0 of a line reaches the interpolator, when the value is the
  same either way, except after a short line or a ``tuser[0]`` inside a swath,
  whose output is unspecified.
- Top 106, the divider's sign loaded on every step. The numerator loads once
  a message, and messages stand at least a compared line apart.
- Top 26 (27 in the first draw), the reset of one bit of the status chain. It
  shows only when a lane event reaches the chain in the one cycle in which
  the distributed core reset is high. A sweep of a one-cycle core reset found
  that the RTL sets ``SWATH_SKIPPED`` for a first beat at edges 1 and 3 after
  ``rst_n`` rises, while the interface says beats before edge 7 are ignored.
  This is an open fault: either the lanes keep their events out while the
  core reset takes effect, or the interface says which beats around a short
  reset may still record events.
