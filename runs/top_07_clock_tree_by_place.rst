Top clock tree by place, freed hold cells and repair on the routed top
=====================================================================

The release layout of 4ced365 (runs/top_06) missed hold by 30 to 41 ps on
the stream and cluster inputs, spent 9.8% of its cell area on hold buffers,
and read flat skew of 86 ps at SS. After b15f8b9 (the return arbiter's
request registers on a plain enable) the same flow gave the figures of run a
below. This round changed the top's clock tree, the cells that hold repair
may use, and added repair after detailed routing. Runs a to e were made on
the slice of the release run; run f on the slice rebuilt from a2a9936
(a1b44bb's tree, which delays the slice's free-running branches).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - a (b15f8b9)
     - none (the release flow)
     - Hold repair after global routing stopped at its buffer limit (17,715
       buffers). Flat timing: func setup -16.0 ps at SS, hold -55.6 ps at SS
       and -32.0 ps at FF (TNS -20.6 and -41 ns); flat skew 94 ps.
   * - b
     - The kit's HB1 to HB4 delay cells freed for hold repair; repair on
       the extracted route after detailed routing; the three largest clock
       gates copied by location
     - Flow: setup -10.4 ps, hold +1.1 ps after the routed repair. Flat:
       hold met in every mode and corner (func +12.7 ps SS, +1.6 ps FF);
       setup -12.75 ps at SS on 274 ends, all from ``cl*_tx_ready`` into
       the slices' ``buffer_data_q``; flat skew 107.7 ps at SS (over 100),
       65.4 ps at FF; hold buffers 23,179, 11.0% of the cell area (over
       10%). The router left 12 violations, all M5 spacing at the outer
       edge of each slice, where the slice abstract's obstruction meets the
       cluster pins.
   * - d
     - Free registers on four bands a column, rooted at the column tap,
       and the registers between slices (reset controller, scan lockups)
       on the nearest slice position net
     - The tree's target latency at SS was 929.6 ps; the latest groups
       were the splitter's large clock gates (1,755 registers on one gate).
   * - e
     - Every clock gate copied by location, at most 128 registers a copy
     - Stopped with the machine; no figures.
   * - f (f25e29c, slice rebuilt there)
     - As e, with M8 and M9 at a 2 um pair every 6.25 um (runs/top_08)
     - Flow after the routed repair: setup -41.8 ps (TNS -0.73 ns), hold
       +5.5 ps. Flat: hold met everywhere (func +17.6 ps SS, +7.3 ps FF);
       setup -42.6 ps at SS (TNS -3.30 ns, 356 ends); skew 72.9 ps at SS,
       42.5 ps at FF; hold buffers 13,828, 6.5% of the cell area.
   * - g (0bead4e, slice rebuilt there)
     - Surplus hold buffers taken out after global routing at both levels;
       the slice's cluster inputs padded from a minimum of -10 ps
     - Flow: setup +5.1 ps, hold +4.0 ps. Flat: every mode and corner met
       (func setup +3.45 ps at SS, hold +14.36 ps at SS and +4.00 ps at
       FF); skew 91.7 ps at SS, 52.9 ps at FF; hold buffers 3,793, 2.0% of
       the cell area.

   * - h (c8a7b48, slice of 0bead4e)
     - Slew repair of the scan enable and test mode trees before detailed
       routing (below)
     - Flow: setup +11.5 ps, hold +11.0 ps. Flat: every mode and corner met
       (func setup +5.21 ps at SS, hold +19.02 ps at SS and +10.12 ps at
       FF); skew 89.9 ps at SS, 52.1 ps at FF; hold buffers 6,251, 3.1% of
       the cell area; utilization west 29.2%, east 25.7%.

The layouts of runs f and g took 18 and 20 minutes at eight threads from
synthesis to GDS; the slice took 5 to 6 minutes.

Run f: where setup was lost
---------------------------

All 356 failing ends of run f start at an input port: 290 at ``cl*_tx_ready``,
62 at ``cl*_rx_data``, and 4 at ``s_axis_tkeep`` and ``s_axis_tdata``. The
worst, ``cl5_rx_data[7]`` to ``u_slice5/u_cluster_rx.cmp_rewrite_q``, is one
gate long::

   input external delay  417.00 (from the top's mean arrival, 841.9 ps late)
   hold38597  HB1xp67     33.26   top
   input1606  BUFx2       25.15   top port buffer
   hold48315  HB1xp67     46.81   top
   input266   BUFx2       45.19   slice port buffer
   _34612_    AO32x1      56.75   slice
   hold16235  BUFx4       42.42   slice
   hold17240  BUFx2       30.21   slice
   capture clock 705.0 ps (early), slack -42.64 ps at SS

The same pin also feeds ``write_data_q[7]`` through one gate. At FF that
path met hold by 20.8 ps with the two top buffers and would miss by about
11 ps without them: the top's derated tree brings the slice pin's clock
about 47 ps after the port's reference at FF, while the slice had padded
its cluster inputs only for a minimum of 20 ps. So the top padded the shared
pin, and every longer path from it paid about 80 ps at SS. Inside the
slice, ``hold16235`` and ``hold17240`` were surplus: the slice's own timing
gave that end 42 ps of hold slack at FF and 90 ps at SS with them. Buffers
added by the repair after global routing stay when later stages make them
surplus. The stream ends showed the same: ``hold38575`` (HB3xp67, 91 ps at
SS) on the long branch of ``s_axis_tkeep[19]`` to ``arrive_last_byte[0]``.

Run g: the fix
--------------

``flow/common/hold_recover.tcl`` runs after global routing and its repair
at both levels. It takes out a hold buffer when the worst hold path through
its output still keeps the margin (13 ps) at SS and FF once the buffer's
own delay is gone, buffers on the worst setup paths first, and updates
timing after each one. It removed 1,465 of 3,129 buffers in the slice and
5,346 of 9,139 at the top; the routed repair then put back what the
extracted wires needed. The slice's SDC now pads the cluster inputs from a
minimum of -10 ps, so their short paths get their hold buffers inside the
slice, behind the branch point.

Left over: the router left 8 violations, one in each slice copy, M5 spacing
between the top's wire to ``cl_tx_data[156]`` and the slice abstract's
obstruction around that pin at the slice's outer edge (the router's check
and the sign-off routing check both report them).

Run h: slew on the constant test trees
--------------------------------------

Sign-off's timing group on run g passed setup and hold in every mode and
corner, and its electrical check failed on slew at SS::

   fail slew/func/SS: 2 pins over; worst load_slew19691/A 0.3308 ns (at most
        0.32), rebuffer6502/Y 0.3269 ns (at most 0.32)

Both pins are on the test mode tree, which feeds the clock gates' SE pins:
an HB1xp67 drives 84 um of channel wire there. The flow times the
functional mode, where ``scan_en`` and ``test_mode`` are held at 0, so the
layout tool gives that tree no slew and no repair saw it. With the case
analysis taken off, it read 346.9 ps at ``load_slew19691/A`` and three pins
over 320 ps (35 over 288 ps). ``flow/pbuf/drt_pre.tcl`` now frees both
ports before detailed routing for one slew and capacitance repair with a
10% margin (18 nets, 23 buffers), and holds them at 0 again. On the routed
top of run h the layout tool reads no pin over 288 ps with both ports free.

Sign-off on run h
-----------------

The top's whole run does not fit this machine, so its checks ran on the
layout of run h in ``--only`` groups, each with its own ``--out``:

* slack (96 of 96 items), electrical (25 of 25), corners and parasitics
  pass. Parasitics had been open since the slice hops were drawn as special
  wires; 5949013's hop routing cured it.
* structure, equiv, placement, macros, grid, power, levels, gatesim (24 of
  24), bench and goals pass; every item of rtl, crossings and ir passes
  (VDD 1.576%, VSS 1.907%), and those runs failed only on their old pending
  rows, since removed.
* size stays open (58,379 cells against 51,000).
* routing: 5 of 19 items. Sign-off's check reads 5,717 markers between
  top wires and the slice abstract that it takes from the slice's hand-off
  views, which blocks every occupied layer. 4,664 of the 4,705 shorts lie
  within 1 um of a slice edge, most along the outer and middle edges where
  the cluster pins and the middle channel are. The top's router works on a
  second abstract, grown from the routed slice, with the west and east edge
  strips opened for pin access (flow/pbuf/slice_lef.py), so the two views of
  the slice edges disagree. Which of the markers are real metal conflicts
  only DRC and LVS on the GDS would tell.
* drc was stopped after 12 of its 652 windows in 6 minutes at six cores;
  lvs took 33 GB in two minutes, after 16 minutes of preparation, and a
  memory guard stopped it with 3.4 GB of the machine's 47 GB left.
* clocks, sdc, constrained and exceptions ran at two cores for 2 h 33 min:
  about an hour of timing sessions, then the port audit, 58 minutes for
  func at SS and still running for shift after 33 minutes. The group was
  stopped without a verdict.

