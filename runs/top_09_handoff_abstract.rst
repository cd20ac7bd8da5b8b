Top routed against the slice's hand-off abstract
================================================

On the layout of c8a7b48 (run h of runs/top_07) sign-off's routing check
read 5,717 markers between top wires and the slice, and the router's own
check 8 (one M5 spacing fault at ``cl_tx_data[156]`` of each copy). The top's
router and sign-off read two different abstracts of the slice, so neither
check could settle the other.

Diagnosis
---------

The markers, sorted by the nearest slice edge and by whether the marker lies
inside the slice outline or outside it (a script over
``routing/violations.txt`` of that run, with the slice origins of the top
DEF):

.. list-table::
   :header-rows: 1

   * - Markers
     - Where
     - Cause
   * - 2,728 shorts on M3
     - outside the north edge of each copy (south edge of the mirrored row),
       within 17 nm of it: one for each of the 341 M3 pins a copy
     - Sign-off's abstract (``write_abstract_lef -bloat_occupied_layers``)
       blocks each occupied layer with one rectangle, the bounding box of
       all its shapes, which stands 17 nm past the north and south edges on
       M3 (12 nm on M4 and M5, 9 nm on M1 and M2). Every top wire that meets
       an edge pin crosses that strip.
   * - 1,563 shorts on M5 at the same edges; most of the 113 end-of-line
       markers
     - same strip, at the 177 north and 18 south M5 pins
     - same
   * - 899 spacing markers on M3 to M6, and 119 shorts on M5 and M6
     - outside the east and west edges, 24 nm from them (for example
       x = 672.216 um against the east edge of ``u_slice3`` at 672.192 um)
     - The router's abstract, grown from the routed slice with its edge
       strips opened, let top wires run next to the edge where the slice
       has no metal; sign-off's abstract blocks the whole layer up to it.
   * - 295 shorts inside the outline, all but 41 within 1 um of an edge
     - top wires on M2 to M6 in the opened edge strips and in free space
       just inside the slice
     - same

The slice's real shapes past its outline were read from a second abstract
with no growth (``write_abstract_lef -bloat_factor 0`` on the routed
slice): 141 rectangles on M1 to M5, all of them parts of VSS via stacks on
the outer rails (every 3.6 um along the south edge and from x = 88 um along
the north edge), listed by net from the slice database. No signal shape of
the slice passes its outline.

Change (5a1584c, 2613e3c, 4d27b05)
----------------------------------

One abstract, read by the top's router and by sign-off alike
(``flow/pbuf_slice/abstract_lef.py``, called by ``make slice-abstract``):

* each occupied layer blocked by one rectangle clipped to the outline, so
  that a top wire may reach the edge but not enter the slice;
* the parts of the slice's real shapes past the outline added back: a part
  that touches a signal pin joins that pin; a part inside a supply shape
  that crosses the outline joins that supply's pin (all 141 joined VSS);
  any other part would stay an obstruction (none).

The opened abstract (``slice_lef.py``, ``top_slice_abstract.tcl``) is gone.

First try, with the via stacks kept as obstructions: the router's pin
access stopped global routing with DRT-0073 on three M3 pins of every copy
(``cl_rx_data[153]``, ``cl_tx_data[239]``, ``cl_tx_data[63]``: 24 pins).
Pin access alone on the clock-tree database (a few seconds a try) showed
the cause: with the outside parts on M1 and M2 removed it still failed on
all 24, with those on M3 to M5 removed it found every pin, and with them
as shapes of the VSS pin it also found every pin. Removing top cells next
to the pins cut the count to 11 only; the top's supply straps made no
difference.

Results on the layout of 4d27b05
--------------------------------

``make top-place top-cts top-route top-final TOP_THREADS=8`` with the new
abstract; synthesis that of 0bead4e (``build/pbuf/synth.v`` unchanged since),
about 20 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - c8a7b48 (run h)
     - 4d27b05
   * - Router's violations at the end of detailed routing
     - 0 in its run, 8 in ``make route-checks``
     - 0, and 0 in ``make route-checks`` (0 wiring faults at both levels)
   * - Flow setup and hold after the routed repair
     - +11.5 ps, +11.0 ps
     - +5.7 ps, +8.0 ps
   * - Flat timing, func at SS: setup, hold; at FF: hold
     - +5.21, +19.02, +10.12 ps
     - +0.27, +9.84, +10.12 ps
   * - Flat skew at SS and FF
     - 89.9, 52.1 ps
     - 76.9, 39.0 ps
   * - Chains
     - 1,741 to 1,769 flops, 0.85% over the mean
     - 1,741 to 1,768, 0.80%
   * - Hold buffers (top)
     - 6,251, 3.1% of 13,855 um2
     - 4,894, 2.4% of 14,101.6 um2
   * - Utilization, west and east columns
     - 29.2%, 25.7%
     - 29.4%, 25.7%

The worst flat setup path at SS is now the cluster input ``cl4_rx_data[39]``
into ``u_slice4/u_cluster_rx.write_data_q[39]``, +0.27 ps. The netlist
simulations pass on the new netlists: scan shift through all 32 chains, the
four-state reset check (43 outputs known) and the MBIST run (BENCH PASS).

Sign-off's groups on the layout of 4d27b05 (``signoff run signoff/pbuf.toml
--only routing,slack,electrical,corners,parasitics -j 4``, 59 minutes)::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   FAIL  slack        93 of 96 items passed
         fail setup/func/SS: -0.002541 ns (at least 0), cl5_rx_data[30] to
              u_slice5/cl_rx_data[30]; 7 of 49640 endpoints miss, by 0.008493 ns in all
         (the same in capture and mbist at SS)
   PASS  corners      17 of 17 items passed
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row pbuf:routing: remove the row

So the routing check's markers went from 5,717 to none. A second group (lock,
design, size, equiv, ... ) and the clock group were stopped by a memory guard
when four groups and the flat timing ran at once; before that lock, design,
structure, placement, equiv (6 of 6) and crossings (16 of 16) had passed and
size stood open as before.

The 7 setup misses at SS are cluster inputs and ready inputs into the slices
(``cl5_rx_data[30]``, ``cl1_rx_data[30]``, ``cl0_rx_data[47]``,
``cl4_rx_data[39]``, ``cl5_tx_ready``, ``cl1_tx_ready``, ``cl4_rx_data[30]``,
-2.5 to -0.2 ps), each through a hold buffer and a port buffer; sign-off read
hold at FF on the same endpoints at +18 to +27 ps. The worst path::

   cl5_rx_data[30] (in)           input external delay   1.2401
   hold53082/Y (BUFx2_ASAP7_75t_R)            0.0304     1.2721
   input1526/Y (BUFx2_ASAP7_75t_L)            0.0303     1.3024
   u_slice5/cl_rx_data[30] (pbuf_slice)                  1.3035
   data required (slice view setup 0.0693)               1.3009   slack -0.0025

The flow's extraction read +5.6 ps for the worst setup path of the design,
so its repair (margin 5 ps) had nothing left to do.

Threshold-voltage ECO (a28365b)
-------------------------------

``flow/pbuf/eco_vt.tcl``, sourced before the final report, moves each cell on
a data path under 14 ps (flow extraction) one threshold voltage faster, in
two passes, and stops the flow if any other change happened (cell, place,
orientation, master other than its flavor), if setup got worse or if hold
fell under 8 ps. Two earlier tries used ``repair_timing -setup -sequence
vt_swap``: with the extracted parasitics loaded the repair took its own moves
back (0 cells); before that, in a try that had not loaded them into the
timer, it also changed cell sizes (``NAND2xp67`` to ``NAND2x1``, same width),
whose pins the wires then missed, and the final extraction stopped on three
open nets (RCX-0577). The check on masters was added after that try. The stage as
committed made 27 swaps in its first pass and 3 in its second, 27 cells in all (153 and
104 cells on paths under the margin), among them ``input1526`` (L to SL) and
``hold53082`` (R to L) of the worst path. Flow setup +5.58 to +5.75 ps, hold
+8.16 ps before and after. No wire changed, so the route and the router's
checks stand as above.

Rebuild in a clean build folder (690277e)
-----------------------------------------

The machine of the runs above was replaced before their sign-off reports
could be kept, so both levels were built again from the committed files at
690277e, whose flow, RTL and constraint files are those of a28365b:
``make slice-final slice-views-routed NUM_CORES=8`` (6.5 minutes), then
``make top-synth top-place top-cts top-route top-final TOP_THREADS=8``,
``top-views`` and ``top-scan-order`` (20 minutes). The rebuild repeats the
layout: the ECO stage printed the same counts (``pass 1, 153 cells on paths
under 14 ps, 27 swapped``; ``pass 2, 104 cells ..., 3 swapped``; setup 5.58
to 5.75 ps, hold 8.16 ps), ``scan/pbuf_chains.txt`` came out unchanged, and
the project's checks read the same figures as on the first build:

* flat timing, 8 runs: func setup +0.32 ps at SS (``cl0_rx_data[239]`` into
  ``u_slice0/u_cluster_rx.write_data_q[239]``), hold +9.84 ps at SS and
  +10.12 ps at FF; shift setup +4,035 ps at SS;
* skew 76.9 ps at SS and 39.0 ps at FF over 56,128 clock pins;
* chains 1,741 to 1,768 flops, 0.80% over the mean;
* utilization: slice 56.9% (fails its 54%), west column 29.4%, east 25.7%;
* hold buffers 4,894, 342.4 of 14,101.6 um2 (2.4%); SLVT 18.6% of 83,537
  cells at the top, 24.4% of 30,739 in the slice;
* ``make route-checks``: 0 rule violations and 0 wiring faults at both
  levels;
* netlist simulations: scan shift through all 32 chains (56,129 scan flops,
  the chain order file agrees on every chain), the four-state reset check
  (43 outputs known) and the MBIST run (BENCH PASS).

The ECO stage's closing line (``17 cells to another threshold``) counts the
net growth of each faster master's count, so a cell moved from R to L and
another from L to SL of the same function count once; the swaps are the 27
and 3 of its two passes.

Sign-off on the layout of a28365b (rebuilt at 690277e)
------------------------------------------------------

The slice's whole run came first, since the top's levels check reads it:
``signoff run -j 4 signoff/pbuf_slice.toml``, 73 minutes, ended ``SIGNOFF
PASS pbuf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
goals, faults`` with the figures of 0bead4e (setup +8.7 ps at SS, hold
+8.5 ps at FF, DRC on 63 of 315 windows with no judged marker, LVS 7 of 7).

The top's checks, in ``--only`` groups, each with its own ``--out``, side by
side under a memory guard (``signoff run signoff/pbuf.toml --only ... -j N``)::

   PASS  routing      all items pass; the run fails only on the pending row
                      pbuf:routing ("nothing fails under the pending row
                      pbuf:routing: remove the row"), now removed   (-j 2, 63 min)
   PASS  parasitics 3 of 3, electrical 25 of 25, corners 17 of 17,
         slack 96 of 96                                           (-j 2, 68 min)
         setup/func/SS: 0.000315 ns, cl0_rx_data[239] to u_slice0/cl_rx_data[239]
         setup/func/TT: 0.09969 ns; setup/func/FF: 0.144379 ns
         hold/func/SS: 0.014194 ns, u_slice3/rt_out[23] to u_egress.buffer[3607]
         hold at TT and FF: 0.010787 and 0.004422 ns; shift setup at SS 4.02958 ns
   PASS  lock, design (14 of 14), structure (7 of 7), placement (4 of 4),
         equiv (6 of 6), crossings (16 of 16), grid (7 of 7), macros (7 of 7),
         rtl (6 of 6), power (5 of 5), levels (1 of 1: the slice's run says PASS)
   PASS  ir           drop/VDD 1.5766 % (at most 2), drop/VSS 1.9071 %, both at u_slice7
   N/A   antenna      the kit has no antenna rules
   OPEN  size         58379 cells (at most 51000), buffers and ties aside  (-j 3, 38 min)
   PASS  bench 17 of 17, gatesim 24 of 24, goals 3 of 3                  (-j 2, 21 min)
   PASS  lvs          7 of 7 items                                     (-j 4, 23 min)
         0 shorts; 0 of 101561 nets open; 0 of 5485 ports lack their label
         on their pin; 0 n-wells reach no tap; GDS and database agree
         note: traced to their pins, and not checked inside: pbuf_slice
   OPEN  drc          3 of 4 items passed          (-j 6, 3 h 5 min beside the other groups)
         deck: ran 258 rules on 652 of the die's 3256 windows
         fail rule/M4.W.3: 16668 of 'M4 vertical width may not be an even
              integer multiple of its minimum width' at (65.99, 265.06) in pbuf,
              (65.77, 265.06) in pbuf, (62.39, 265.06) in pbuf and 16665 more;
              stock blocks have none
         note: 815518 markers lie in 16 rules that stock blocks break too, and
              are not judged
   OPEN  sdc, exceptions, constrained, clocks: 0 of 1 items each  (-j 3, 4 h 47 min)
         error run: openroad had not finished after 60 minutes (patience = 3
              triples every time-out); see .../timing/func/SS/audit.log

The clock group's timing sessions were done in 15 minutes; it then audited
the ports one mode at a time on one core: func at SS from 22:26 to 23:26,
shift to 00:26, capture to 01:26 and mbist to 02:26, each ended by its
time-out, so no check of the group has a verdict.

LVS at the top had run out of memory before (c8a7b48: 33 GB in two minutes
and growing, stopped by a memory guard). This time it traced the slices only
to their pins, as the command does for a macro of the project's own whose
earlier run passed drc and lvs on the same GDS (the slice's whole run above,
in its default folder), and it took 23 minutes. Whether the earlier attempt
found such a run was not recorded. A working run of ``make slice-early`` or
``make slice-lock`` wrote to that same folder and would have emptied it;
58fefda gives both targets folders of their own.

In the drc group every other rule passed, and the GDS and the database
agree. The M4.W.3
markers, read from ``drc/violations.txt`` against the slice origins of the
top DEF and the SRAM placements of the slice DEF (a script of a few lines,
not kept): all 16,668 are edges 96 nm long, and every one lies over one of the
nine SRAMs of a slice copy. At (65.88, 265.06), in ``u_slice0`` over
``g_header[3]``, the top's GDS holds only the via cell
``VIA_via4_5_216_96_2_1_250_58``: a 216 x 96 nm pad on M4, two V4 cuts and
the M5 strap above. The slice's grid joins its SRAMs' M4 supply pins to the
M5 straps there (``add_pdn_connect -grid macros -layers {M4 M5}``); the
kit's SRAM layouts are empty, so in the GDS the pad stands alone, 4 times
the M4 minimum width high, which the rule forbids. The slice's own GDS
holds 8,614 such pads, and its own run passes drc with the note "black
boxes with no layout, taken as their LEF pins: fakeram7_128x64,
fakeram7_64x256, fakeram_256x128": there the pads merge into the pins. The
top's run reads the same SRAMs inside the slice's GDS without their pins
and notes no black box. The row ``pbuf:drc:rule/M4.W.3`` keeps it open as a
fault of the command, narrowed from ``pbuf:drc:*`` so that any other rule
would fail; the router's check of the top (0 rule violations) stands in.

CI rehearsal on a clean clone of 58fefda with an empty HOME: ``ci: 7 passed,
0 failed`` in 32.1 minutes (on 690277e: the same in 32.6 minutes).

The own checks' failing cases that CI does not run were run on this build
and each failed as it must: ``route-checks-bad`` (three slice cells moved
by one site: 12 rule violations, 110 wiring faults), ``netlist-mbist-bad``
(a stuck SRAM model: ``BENCH FAIL ... MBIST_STATUS 0002ffff``),
``check-floorplan-bad``, ``check-vt-share-bad`` and ``ir-drop-peak-bad``.
The IR check at 1.25 times peak passes: workload 1.97% (VDD) and 2.28%
(VSS), MBIST 2.15% and 2.42%, against 3%; idle power 9.08% of full load
(18.878 of 207.850 mW), against 14%.

