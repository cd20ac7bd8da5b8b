Slice detailed route: pin access beside the straps
==================================================

The first detailed route of the slice (RTL 7840859) stopped before routing:
seven west pins had no access point.

::

    [WARNING DRT-0074] No access point for PIN/ig_in[11].
    [WARNING DRT-0074] No access point for PIN/rt_in[234].
    [ERROR DRT-0073] No access point for PIN/er_in[75]. 7 pins have none.

All seven were M6 pins at x = 0 whose centres lay 0.15 to 0.18 um below the
next VDD strap (``ig_in[11]`` at y = 124.048 um, ``er_in[75]`` at 26.832 um).
The pin script kept pins 0.15 um clear of the straps, which holds the
spacing rule but leaves the router no room to enter such a pin. We widened
the clearance to 0.3 um on both sides of each strap pair. The west edge
still has enough free tracks for the 1,619 chain pins, and their east
partners move with them.

.. list-table::
   :header-rows: 1

   * - Strap clearance
     - Pins without access
     - Detailed route
   * - 0.15 um
     - 7
     - stopped (DRT-0073)
   * - 0.3 um
     - 0
     - ran

The same run gave these figures up to global route, with the clearance
changed and nothing else:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Global route
   * - Placement
     - -112.1
     -
     -
   * - Clock tree
     - -156.3
     - +0.9
     -
   * - Global route
     - -245.0 (the clock would need 1,078.3 ps)
     -
     - 6,571 edges over the reserve by 6,684 tracks, none short of a track

At global route the worst paths after repair are still the ``rt_out`` and
``er_out`` bits.

With the wider clearance, detailed routing ran in 75 s and ended with 20
violations after 12 rounds, all M4 spacing at the seams of stacked macros:
y = 64.8, 111.6 and 158.4 um at the header store's pin edge (x = 33.2 um)
and y = 84 and 168 um in the payload stripe. Abutted, the top pin of one
macro and the bottom pin of the next stand too close. The macros of a column
now stand 0.48 um apart (``SLICE_MACRO_GAP``, ten M4 tracks), which lowers
the header column's foot from 18.0 to 16.56 um.
