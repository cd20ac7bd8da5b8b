The top's clock group ends in a whole run and passes
====================================================

On a new machine (sign-off 1.6d again), both levels were rebuilt and the
top's whole sign-off was started as soon as they were built, so that the
clock group's port audits could end inside the session. They did: clocks,
sdc, constrained and exceptions pass every item, and fail only on the
pending rows that said they had no verdict. The run's other new failure is
the record, which lacks the four figures that the clock group gives.

Rebuild, and a fault in the build order
---------------------------------------

In a new build folder: ``make slice-final slice-views-routed NUM_CORES=8``
(19:55 to 20:06), and the slice's whole sign-off beside the top's build.

A first ``make top-synth TOP_THREADS=4`` was started beside the slice's
build, before the slice's slow timing view was written. The top's Makefile
takes that view as optional (CI synthesizes the top with no slice built),
so synthesis ran without it (gatesyn: 58,272 cells) and the layout built
from that netlist differed from the record: the chain order step printed
``flops 1741 to 1769`` against the committed 1,741 to 1,768, and
``scan/pbuf_chains.txt`` changed in every chain. The whole run started on
that layout at 20:47 was stopped at once, the layout was put aside, and the
file was restored from git.

Fix (5383f3e): the top's netlist now depends on a stamp that holds the name
of the slice view it was made with; the stamp is rewritten only when that
name changes, so once the view appears the top is synthesized again with
it. A small Makefile with the same rules was seen to rebuild on the first
call and after the view appeared, and not on the calls between.

Then ``make top-synth top-place top-cts top-route top-final top-views
top-scan-order TOP_THREADS=8`` (20:49 to 20:58): synthesis read the slice's
view (``the library has a cell 'pbuf_slice'``), the chain order step printed
``32 chains, flops 1741 to 1768, mean 1754.0``, and ``scan/pbuf_chains.txt``
came out unchanged, so the layout is that of a28365b again.

Slice
-----

``signoff run -j 4 signoff/pbuf_slice.toml`` on b4c9399, 20:14 to 20:47::

   PASS  record       26 of 26 items passed
   SIGNOFF PASS pbuf_slice: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, goals, faults

Setup +8.715 ps at SS and hold +8.528 ps at FF, as in runs/top_11.

Top
---

``signoff run signoff/pbuf.toml -j 12`` on 5383f3e, 20:58 to 00:38
(3 h 40 min), with the slice's run above in its default folder. Excerpt::

   OPEN  size         1 of 2 items passed   58379 cells (at most 51000)
   PASS  slack        96 of 96 items passed, 774 s
   PASS  lvs          7 of 7 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 1838 s
   PASS  routing      6 of 6 items passed, 3186 s
   OPEN  drc          3 of 4 items passed, 4177 s
         fail rule/M4.W.3: 16668 of 'M4 vertical width may not be an even
              integer multiple of its minimum width' ...
   FAIL  exceptions   3 of 4 items passed, 13116 s
         fail pending/*: nothing fails under the pending row pbuf:exceptions: remove the row
         note: not proved here, and so in need of the project's proof or
              assertion: the multicycle paths, or false paths inside one
              clock, at constraints/pbuf.sdc:130
   FAIL  clocks       41 of 42 items passed, 13118 s
         fail pending/*: nothing fails under the pending row pbuf:clocks: remove the row
   FAIL  sdc          40 of 41 items passed, 13135 s
         fail pending/*: nothing fails under the pending row pbuf:sdc: remove the row
   FAIL  constrained  33 of 34 items passed, 13136 s
         fail pending/*: nothing fails under the pending row pbuf:constrained: remove the row
         note: timed by set_max_delay alone, with no port budget: presetn,
              rst_n, scan_in[0], scan_in[10], scan_in[11] and 62 more
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   FAIL  record       21 of 22 items passed
         fail listed: 4 figures are not in runs/signoff.csv (--record
              writes them): excepted_endpoints, exceptions, max_delays_ns,
              timed_endpoints
   SIGNOFF FAIL pbuf (not signed off): 23 passed; failed: clocks, sdc,
         constrained, exceptions, record; open: size, drc

The other checks pass as in runs/top_11 (lock, structure, placement, design,
bench 17 of 17, coverage, crossings 16 of 16, equiv 6 of 6, rtl, grid,
macros, gatesim 24 of 24, parasitics, electrical 25 of 25, corners 17 of 17,
power, mutants). Figures: setup +0.315 ps and hold +4.422 ps, cell area
14,191 um2, wire length 1.2131e+06 um, power 564.64 mW, synth_cells 58,511,
as recorded.

Clock group
-----------

The audits started between 21:11 and 21:20, one core a mode, and searched
(``before-port`` and ``after-port`` rows of ``timing/MODE/SS/audit.tsv``,
written in blocks):

.. list-table::
   :header-rows: 1

   * - Time
     - func
     - capture
     - mbist
     - shift
   * - 22:37
     - 5,309 + 0
     - 5,229 + 0
     - 5,309 + 0
     - 54 + 0
   * - 23:48
     - 5,413 + 3,186
     - 5,413 + 3,104
     - 5,413 + 3,186
     - 84 + 3,650
   * - 00:33
     - 5,413 + 5,481
     - 5,413 + 5,337
     - 5,413 + 5,430
     - 84 + 5,480 (ended)

All four ended by 00:38, well inside ``patience = 6``. Items, from the
run's report:

* clocks: a built tree in every mode (21,270 clock pins); clock-pin slew at
  TT 22.54 ps (at most 60); port register skew of clk 27.2 ps at SS,
  21.5 at TT and 18.5 at FF (at most 41.7, 1,246 port registers), of pclk
  2.9 ps and of tck 23.9 ps at SS.
* sdc: every mode reads at three corners with derates, periods,
  uncertainty, port delays, drivers and loads as the limits ask; clk meets
  0.8333 ns, pclk 10 ns and tck 40 ns.
* constrained: check_setup clean in every mode, no unconstrained endpoint,
  every path between clocks timed or bounded.
* exceptions: all 25 have a reason, each matches paths in some mode, none
  is a blanket. The note names the false path from the scan lockup latches
  (constraints/pbuf.sdc, section Scan), whose proof is the slice's
  equivalence check at scan_en = 0, as the SDC's comment says.

Figures new to the record: timed_endpoints 209,800, exceptions 25,
excepted_endpoints 7,127, max_delays_ns 36.833, clock_latency_ns 0.7703,
port_skew_ns 0.0272, clock_slew_ps 22.54, clock_skew_ns 0.1226.

The early runs' note that the 32 scan outputs "have no driver yet, which
only an early run allows" does not appear in the whole run: there, each
scan output port is driven by an output buffer (``output5499/Y`` for
``scan_out[0]``), and constrained passes.

The run's clock_skew_ns, 122.6 ps, counts the top's own clock pins. Its
``sink`` rows for clk at SS in func (``timing/func/SS/sta.tsv``, 21,088 pins)
run from 741.4 ps at ``u_egress.packet_store[335]`` to 864.0 ps at
``scan_lockup_16``: the 32 scan lockup latches, negative-level latches at
the partition crossings near the slices' scan inputs, arrive
after the latest flop (55 to 65 ps). Without them the spread is 57.8 ps. The project's
flat check (``scripts/flat_skew.py``) takes the spread over the rising-edge
clock pins of both levels and only counts those on the falling edge; its
56,128 pins (runs/top_09) are the top's 21,056 clk flops and, in each of the
eight slices, 4,375 flops and 9 SRAM clock pins, so the latches are left
out, and it gives 76.9 ps at SS. No limit
binds the sign-off figure. Read as every storage element, the
requirement's 100 ps across all registers is missed by the lockup latches
(122.6 ps at the top alone); read as the flops, it is met. This is listed
as a weakness: the own check's verdict does not cover the latches.

Outcome
-------

signoff/pending loses its four clock group rows, which the command asks to
remove, and gains ``pbuf:record:listed`` for the four figures and
``clock_skew_latches`` for the lockup latches that the flat skew check
leaves out. A whole run
with ``--record`` would write the four figures; its clock group alone took 3 h 40 min,
which did not fit in the session after this run.

CI rehearsal
------------

On a clean clone of 5383f3e with an empty HOME (``env -i
PATH=/usr/local/bin:/usr/bin:/bin HOME=... .ci/run``), beside the top's
run: ``ci: 7 passed, 0 failed`` in 14.5 minutes (top-early 613 s).
Again on a clean clone of f5b64be, with the pending list above, alone on
the machine: ``ci: 7 passed, 0 failed`` in 14.1 minutes (top-function
698 s, top-early 619 s).

Not checked
-----------

A whole run with ``--record`` after the pending rows changed; the lockup
latches' arrivals in the project's flat check; a clean-checkout ``make
signoff`` on this machine.
