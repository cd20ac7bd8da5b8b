Slice pins and the first global route
=====================================

The first global route of the slice (RTL 0bf9a60) overflowed on M6. Only M5
and M6 pass over the macros, and M6 is the only horizontal layer there, so
every route between the two logic regions, and every chain from the west
edge, crosses a macro column on M6. Two spots were worse than the rest. The
cluster port's 518 pins were spread along the whole north edge, and the nets
of those east of x = 78 um ran west above the ring macro to the cluster
logic. The controls beside the clock pin reached east of x = 78 um, where
the payload column stands on the south edge.

We moved the cluster port to the north edge of the logic region between the
header store and the payload stripe, on M3 and M5, and kept the south pins in
that region, west of the clock. Placement was otherwise unchanged.

.. list-table::
   :header-rows: 1

   * - Pins
     - Placed WNS (ps)
     - Placed TNS (ns)
     - M6 use at global route
     - Gcell edges over the adjusted capacity
     - Edges short of free tracks
   * - spread north, south pins over the payload
     - -132.7
     - -59.7
     - 75%
     - 22,294 (M6), first pass
     - 163, first pass
   * - over the west logic region
     - -117.7
     - -61.6
     - 73.5%
     - 11,266 (15,689 tracks), after repair
     - 0

The router's adjustment holds back a quarter of every layer for detailed
routing. Over that reserve the route still overflows on M6, but no gcell edge
lacks a free track, so the route is legal. The tightest spots are now the
foot of the payload stripe (x 77.5 um and 108.3 um, y 5 um), where the cells
of both logic regions meet under the stripe's lowest rows.

After the clock tree the worst setup slack was -153.7 ps and hold +1.5 ps.
After global routing and repair, timed on the routed layers, the clock would
need 979.1 ps (-145.8 ps of slack), and the worst ends are the ``rt_out``
bits. Repair added 1,118 hold buffers and 382 setup buffers at global route.

What the placement shows
------------------------

The placed cells crowd the logic region between the header store and the
payload stripe, and the region at the east edge stays nearly empty (see
``doc/images/pbuf_slice_place.png``). The failing paths at placement are:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ps)
     - Cause
   * - ``rt_in[63]`` to ``rt_out[63]``
     - -117.7
     - 145 um in 114 ps, one OR gate
   * - ``er_in[225]`` to ``er_out[225]``
     - -82.4
     - 145 um in 114 ps, one multiplexer
   * - ``fs_in[213]`` to ``fs_out[213]``
     - -79.6
     - 145 um in 114 ps, one multiplexer
   * - ``rd_in[15]`` to ``rx_ready_q``
     - -73.2
     - RTL depth, see below
   * - ``rd_in[26]`` to ``rd_out[26]``
     - -51.9
     - 145 um in 114 ps, buffers only
   * - ``ig_word_q[85]`` to ``ig_out[85]``
     - -48.3
     - register in the west region, 70 um from the east pin

``rd_in[15]`` is ``rd_slice[0]`` of the read command. It is compared with
``slice_id`` and decoded into ``rx_ready_next``: XOR2, AND4, AO32, AO332,
NOR2 and AND4, six levels after the input buffer, plus four repeaters, in the
333 ps that the 500 ps input budget leaves. This decode has to move behind a
register in the RTL, since the chain input arrives late by design.

Not checked: detailed routing, and timing with extracted parasitics.
