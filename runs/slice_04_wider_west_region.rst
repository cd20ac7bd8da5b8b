Slice floorplan: a wider west logic region
==========================================

The placement of run 03 packed the cells into the logic region between the
header store and the payload stripe, which was 44 um wide, and left the
34 um region at the east edge nearly empty. Both logic regions feed the
macros' pins, but the header store, the west payload column, the ring and
the cluster port all open into the west region. We moved the payload stripe
and the ring 12.4 um east (``SLICE_PAYLOAD_WEST`` from 77.598 to 89.964 um),
so the west region is 56.7 um wide and the east one 21.7 um, still over the
14 um that a macro's pin edge needs.

.. list-table::
   :header-rows: 1

   * - West region
     - Placed WNS (ps)
     - Placed TNS (ns)
     - WNS after the tree (ps)
     - Hold after the tree (ps)
     - Global route WNS (ps)
     - Edges over the adjusted capacity
     - Edges short of free tracks
     - M6 use
   * - 44 um
     - -117.7
     - -61.6
     - -153.7
     - +1.5
     - -145.8
     - 11,266 (15,689 tracks)
     - 0
     - 73.5%
   * - 56.7 um
     - -114.7
     - -65.3
     - -153.2
     - +1.3
     - -116.6
     - 8,490 (8,683 tracks)
     - 0
     - 72.1%

The wider region halved the tracks over the router's reserve and gained
29 ps at global route, where the layers are known. The flow keeps it.
Placed timing hardly moved, because its misses are the chain feed-throughs
of run 03, which cross the whole slice wherever the logic sits.
