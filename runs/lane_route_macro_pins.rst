Lane detailed route: the macro pin edges
========================================

Every violation that detailed routing left in the lane sat on a pin edge of a
line store.

Straps over a pin edge
----------------------

The first route ended with 727 violations: 348 metal spacing and 156 shorts
on M4, 146 end-of-line keep-outs on M4 to M6, and a few cut spacings on V4
and V5.

Of these, 711 lay at x = 135.2 um to 135.3 um, the pin edges of the test delay
pair, where an M5 strap pair of the grid stood over the M4 pins of
``u_test.g_store[1]`` and left them no way up. The new outline had moved the
macros against the 5.4 um strap pitch. The floorplan now centres every pin
channel between two strap pairs.

Pins in line with the supply bars
---------------------------------

The next routes ended with 6 to 45 violations, all at the pin edges of the
plain (R0) macros of each pair, at x = 27.9, 81.9 and 135.9 um. From the
router's report (layer M4)::

   Short                  net:VSS net:net857   27.9120 17.7600
   Lef58SpacingEndOfLine  net:net857 inst:u_front.u_ring.g_store\[1\].u_store_t.u_macro   27.9480 17.7200

The pins of both macros are 24 nm squares at the edge, and every fifth pin
lies in line with an M4 supply bar of the macro, which starts 48 nm inside
the edge. On the plain macros the router reaches some of these pins with a
wire that runs 84 nm into the macro and meets the bar. The mirrored macros,
with the same pins in mirror image, route clean. Two placements did not
change this:

* both pin edges of a pair at the same phase to the M5 tracks (kept, since
  it costs nothing);
* the plain macro one M4 track (48 nm) higher, so that facing pins use
  different tracks (taken out again, because the markers stayed and the
  macro rows no longer lined up).

What helps is to route the named nets again from scratch. The route stage
now takes out the wires of every net that the router's report names and
routes them again, twice at most.

.. list-table::
   :header-rows: 1

   * - detailed route
     - violations
     - where
   * - macros on the site grid, straps over a pin edge
     - 727
     - 711 at the test delay pair
   * - pin channels centred between strap pairs
     - 6, 33
     - pin edges of the plain macros
   * - pin edges of a pair on one M5 track phase
     - 45
     - pin edges of the plain macros
   * - plain macros one M4 track higher, then two repair rounds
     - 57, then 15
     - 4 nets at pin edges of the plain macros

The markers left stay open (see the run record of the routed lane).
