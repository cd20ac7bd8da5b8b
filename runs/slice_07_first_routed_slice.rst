First routed slice
==================

This run took the slice (RTL 7840859) from synthesis through detailed route
and the final stage with ``make ci-flow`` followed by ``make slice-final``,
in 12 minutes at four threads. It is the first layout with the macro gaps
of run 06.

The route before it, with the header macros apart but the payload columns
still back to back (0.02 um between them), ended with two M4 spacing
violations along the whole seam (x = 106.684 to 106.704 um, y 0 to 84 and
84.48 to 168.48 um). The macros' M4 obstructions cover the full outline, so
the columns now stand 0.506 um apart, a whole number of sites over the
0.48 um gap. Detailed routing then closed with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
     - Area (um2)
   * - Placement
     - -139.2
     - -68.9
     -
     - 25,612
     - 15,706
   * - Clock tree
     - -181.0
     -
     - +1.2
     - 29,397
     - 16,061
   * - Global route
     - -201.4
     -
     -
     - 31,600
     - 16,234
   * - Final, SS with extracted SPEF
     - -208.8
     - -173.6
     - +7.0
     - 31,600
     - 16,234
   * - Final, FF with the same SPEF
     - -96.2
     - -38.0
     - +4.3
     -
     -

Counts include the nine macros and leave out taps and fill. Global route
left 8,862 gcell edges over the router's reserve by 9,073 tracks and no edge
short of a free track. Detailed routing took 41 s and ended with 0
violations.

The clock tree took 3,503 hold buffers and global route 1,265 more. The
clock-tree repair met hold at a 15 ps margin where it could. Setup misses
are the chain ports after the tree as before: the worst ends are
``er_out`` bits at -226 ps on the extracted route, since the clock latency
now counts at the launch and capture registers of the port budgets.

Not checked: sign-off's own timing, electrical, IR and DRC/LVS runs, and the
hold-buffer share of the cell area. The FF figures reuse the SS extraction.
