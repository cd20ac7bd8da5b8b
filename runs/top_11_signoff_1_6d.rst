Both levels rebuilt on a new machine and signed off with sign-off 1.6d
======================================================================

The machine was replaced, and the sign-off command on it is version 1.6d.
The 'tool:' rows of signoff/pending were tried again on it. Everything ran
on bf638b3, whose RTL, constraints, flow and sign-off configurations are
those of 28afa65 (runs/top_10); the commits between change only the README,
runs/ and the pending list.

Rebuild
-------

In a new build folder: ``make slice-final slice-views-routed NUM_CORES=8``
(done at 14:21), then ``make top-synth top-place top-cts top-route
top-final top-views top-scan-order TOP_THREADS=8`` beside the slice's
sign-off (about 20 minutes). The scan order step printed ``32 chains, flops
1741 to 1768, mean 1754.0`` as before, and ``scan/pbuf_chains.txt`` came out
unchanged. Every figure that both sign-off runs below read equals the
earlier build's, so the layout is that of a28365b again.

CI rehearsal
------------

On a clean clone of bf638b3 with an empty HOME (``env -i
PATH=/usr/local/bin:/usr/bin:/bin HOME=... .ci/run``), beside the slice
build: ``ci: 7 passed, 0 failed`` in 14.1 minutes (29 minutes on 7b93676
under the earlier sign-off version). The top's early sign-off took 10
minutes of it (sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3), and
its function checks passed bench 17 of 17, coverage 3 of 3 and mutants 2 of
2 (709 s for the step).

Slice
-----

``signoff run -j 4 signoff/pbuf_slice.toml``, 14:22 to 14:54 (32 minutes,
73 under the earlier version)::

   PASS  lvs          7 of 7 items passed
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed       0.31% (VDD)
   PASS  drc          3 of 3 items passed       63 of 315 windows, no judged marker
   PASS  record       26 of 26 items passed
   SIGNOFF PASS pbuf_slice: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, goals, faults

Setup +8.7 / +48.7 / +65.9 ps and hold +20.3 / +16.9 / +8.5 ps at SS / TT /
FF, as on 0bead4e and 690277e.

Top
---

``signoff run signoff/pbuf.toml -j 12``, 15:56 to 18:12 (135 minutes),
with the slice's run above in its default folder::

   PASS  lock, structure, placement, design, bench (17 of 17), coverage,
         crossings (16 of 16), equiv (6 of 6), rtl, grid, gatesim (24 of 24),
         macros, parasitics, electrical (25 of 25), corners (17 of 17),
         slack (96 of 96), power, mutants, lvs (7 of 7), ir, routing (6 of 6),
         levels, goals (3 of 3)
   PASS  record       22 of 22 items passed
   OPEN  size         1 of 2 items passed     58379 cells (at most 51000)
   OPEN  drc          3 of 4 items passed, 4429 s
         fail rule/M4.W.3: 16668 of 'M4 vertical width may not be an even
              integer multiple of its minimum width' ...; stock blocks have none
         note: the deck ran on 652 of the die's 3256 windows
   OPEN  sdc, exceptions, clocks, constrained: 0 of 1 items passed, 8123 s
         error run: openroad exited with -15
   SIGNOFF OPEN pbuf (not signed off): 24 passed; open: size, drc, clocks,
         sdc, constrained, exceptions; not applicable: frozen, antenna,
         rebuilt, faults

Figures: setup +0.315 / +99.7 / +144.4 ps and hold +14.2 / +10.8 / +4.4 ps
at SS / TT / FF in func (the same in capture and mbist), shift setup
+4.03 ns at SS, IR 1.907% (VSS), coverage 99.79% of lines and 99.05% of
branches, mutants 90% and 95% in control logic, 216,619 cells over both
levels. The record check found all 22 figures within 2% of
runs/signoff.csv. DRC ran in 74 minutes here, against 3 h 5 min at six
cores before.

DRC
---

The same 16,668 markers of M4.W.3 as in runs/top_09 and runs/top_10, with
the same first places, so sign-off 1.6d still reads the slices' SRAMs
without their LEF pins at the top while the slice's own run takes them as
their pins and passes. The 'tool:' row stays, with the route checks (0 rule
violations) standing in.

Clock group
-----------

The group's timing sessions were done when slack passed (15 minutes in).
The four port audits then started between 16:10 and 16:13, side by side on
one core each, and each read its SDC by 16:14 to 16:17. Port rows written to
``timing/MODE/SS/audit.tsv`` (``before-port`` in the first pass, ``after-port``
in the second; the file is written in blocks, so counts between samples are
coarse):

.. list-table::
   :header-rows: 1

   * - Time
     - func
     - capture
     - mbist
     - shift
   * - 16:48
     - 1,798
     - 1,676
     - 1,676
     - 0 (census of clock pairs)
   * - 17:18
     - 3,763
     - 3,643
     - 3,683
     - 54
   * - 18:11
     - 5,413 + 1,098
     - 5,413 + 1,016
     - 5,413 + 1,057
     - 84 + 1,646

From their SDC to 18:11, func, capture and mbist searched about 56 ports a
minute each, against about 22 in the earlier whole runs, and shift, after
its census of about an hour, about 31. Each second pass has 5,485 ports. At
those rates func, capture and mbist would have ended about 19:30 and shift
about 20:15, some 4 h 25 min into the run. ``patience = 6`` gives each
audit six times the default hour, so all four would have ended inside their
time-outs. The session had to land by 20:00, so the audits were stopped at
18:11, and the four checks failed as unrun.

The early run on the final DEF was repeated at 1.6d (``signoff run
signoff/pbuf.toml --early build/pbuf/final.def -j 8 --out
build/s9_early_final``, 18:45 to 19:12): it passes in 27 minutes, against
63 before::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed   (taps only)
   PASS  exceptions   3 of 3 items passed, 1612 s
   PASS  constrained  33 of 33 items passed, 1627 s
         note: 32 scan pins have no driver yet, which only an early run allows:
              scan_out[0], scan_out[10], scan_out[11] and 29 more
   PASS  sdc          40 of 40 items passed, 1627 s
   SIGNOFF PARTIAL pbuf (not signed off): 5 passed

Its func, capture and mbist audits had done both passes after 13 minutes;
shift's took the rest. The note on the scan outputs is the same as in
runs/top_10 and is still not understood.

The rows in signoff/pending no longer say 'tool:': at 1.6d the command can
give these checks a verdict in a whole run of about four and a half hours,
which a session can hold if the run starts as soon as both levels are built.
The early run on the final DEF and CI's early run still pass sdc,
constrained and exceptions.

Not checked
-----------

The clock group's verdict on the routed top; the cause of the early run's
note on the scan outputs; a clean-checkout
``make signoff`` on this machine (the steps above ran in this checkout).
