Lane global route: crossing the macro columns
=============================================

The first global route of the six-lane floorplan overflowed on M6, in thin
columns at the pin edges of the line stores. The first routes were 13,231
tracks over on 7,629 gcell edges, and 131 edges were still one track over the
reserved capacity at the end, 123 of them on M6 (41% of its tracks in use).

The congestion report named write data and read data of the reference ring
(``wdata_in`` of ``u_ring.g_store[*].u_store_r`` and their drivers) at
x = 29 um and 77 um, the edges of ``g_store[1]`` and ``g_store[2]``.

Cause
-----

Each ring word is written into all four stores of its channel, and these
stand in two facing pairs. A pair's pins face its own 4 um channel, so every
write data bit runs from one channel to the other across two macros. The two
rows of stores abutted, and the macros block M1 to M4, so those wires had M6
alone for the crossing. The halo ports were spread over the whole height of
the west and east edges, and the halo wires of the south half crossed the
store columns in the same way.

Fix
---

* A 4 um channel between the T and R rows of stores. Its M2 and M4 tracks
  cross the whole lane at the height of the R row's pins.
* The halo pins keep to the band between the store rows and the lookup banks,
  where no macro stands in the way.
* M6 keeps a reserve of 15% instead of 25%, since its supply straps already
  take 7% of its tracks.

.. list-table::
   :header-rows: 1

   * - global route
     - first routes
     - final
     - after repair
     - WNS at SS
   * - rows abutted, halo pins on the whole edge
     - 13,231 tracks on 7,629 edges
     - 131 edges
     - 13 edges
     - +3.1 ps
   * - M6 reserve 15% alone
     - 10,624 tracks on 6,773 edges
     - 40 edges
     - 31 edges
     - +2.6 ps
   * - row channel, halo band, M6 reserve 15%
     - 7,762 tracks on 5,131 edges
     - 10 edges
     - 6 edges
     - -3.2 ps

Each edge left over exceeds the reserve by a single track and has free
tracks below the layer's full capacity, so we went on to detailed routing.
The WNS of the third run came from the macro clock buffers of that tree (see
the run record of the lane clock tree), not from the routes.
