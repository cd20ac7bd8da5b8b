Top supply grid: M8 and M9 at 6.25 um
======================================

The release layout of 4ced365 (runs/top_06) missed both IR limits of the
top. Sign-off read a VDD drop of 2.159% against the top's 2% share (15.1 mV
at ``input2275``, a port buffer 1.4 um from the die's west edge), and the
project's check at 1.25 times peak read 3.86% (VDD) and 3.61% (VSS) under
the workload and 3.23% on VSS under MBIST, against 3%.

Cause
-----

The worst nodes lay in the west column, beside the splitter, whose cells
draw far more current per area than the slices, and at the die's west edge:
the first bump column is 41 um in from the edge, so ``input2275`` was 57 um
from the nearest VDD bump. Between the bumps the current spreads in M8 and
M9, which had one 2 um VDD and VSS pair every 12.5 um. Neither layer carries
signals at the top (it routes to M7).

Change (512ffa5)
----------------

``flow/pbuf/pdn.tcl`` puts a 2 um VDD strap and a 2 um VSS strap every
6.25 um on M8 and on M9, with a gap of 1.125 um, which clears the kit's 1 um
spacing for long wide wires on these layers. The pitch divides the 50 um
bump pitch, so every 16 um bump pad covers two straps of its own net, and
``signoff/pbuf.toml`` feeds each bump at three points on each of those two
straps (six points a bump, 336 in all). The bumps stay where they were; M1
to M7, their vias and the slice connections are unchanged.

Results on the layout of c8a7b48 (run h of runs/top_07)
-------------------------------------------------------

Sign-off, ``signoff run -j 2 signoff/pbuf.toml --only ...,power,ir,...``::

   drop/VDD  1.5764 % (at most 2), 11 mV at u_slice7 (658.436, 119.251)
   drop/VSS  1.907 % (at most 2), 13.3 mV at u_slice7 (658.21, 120.266)

Both pass (2.159% on VDD at 4ced365). The worst nodes are now inside the
east slice copy ``u_slice7``, not at the west edge.

The project's check at 1.25 times peak (``make ir-drop-peak``):

::

   PASS ir_drop_peak_1p25 workload VDD: top 10.70 mV + slice 3.50 mV = 14.20 mV, 2.03% against 3%
   PASS ir_drop_peak_1p25 workload VSS: top 11.60 mV + slice 4.33 mV = 15.93 mV, 2.28% against 3%
   PASS ir_drop_peak_1p25 mbist VDD: top 10.10 mV + slice 4.95 mV = 15.05 mV, 2.15% against 3%
   PASS ir_drop_peak_1p25 mbist VSS: top 11.50 mV + slice 5.43 mV = 16.93 mV, 2.42% against 3%

against 3.86%, 3.61%, 2.79% and 3.23% on 4ced365. The top's own share fell
from 23.0 mV to 10.7 mV on VDD under the workload.

The router's check found no violation on the grid (``make route-checks``:
the only violations are the 8 at the slices' cluster pins, runs/top_07).
