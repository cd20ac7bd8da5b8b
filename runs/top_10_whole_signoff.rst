Top: whole sign-off runs
========================

Until now the top had been judged only in ``--only`` groups (runs/top_09),
because its whole run had outgrown the machine at 4ced365, when LVS still
read the slices whole. With LVS tracing the slices to their pins, we ran
the command whole on the same layout (a28365b, built again at 690277e).

First whole run (764e8d2)
-------------------------

``signoff run signoff/pbuf.toml -j 10 --record``, with ``patience = 18``
in the configuration so that the clock group's port audits could run for up
to six hours. The slice's whole run of 690277e was in its default folder,
so LVS traced the slices to their pins. The command's own process peaked at
about 24 GB (sampled each minute), and the machine kept at least 7.6 GB
free with a CI rehearsal running beside it. It ended after 143 minutes::

   PASS  lock, design, structure, placement, bench (17 of 17), crossings (16 of 16),
         coverage, equiv (6 of 6), grid, gatesim (24 of 24), rtl, macros, mutants,
         power, parasitics, electrical (25 of 25), slack (96 of 96), corners (17 of 17),
         lvs (7 of 7), ir (VDD 1.5766%, VSS 1.9071%), routing (6 of 6), levels, goals (3 of 3)
   OPEN  size         1 of 2 items passed          synth 58,379 logic cells against 51,000
   OPEN  drc          3 of 4 items passed, 8588 s
         fail rule/M4.W.3: 16668 of 'M4 vertical width may not be an even integer
              multiple of its minimum width' ...
   OPEN  sdc, exceptions, constrained, clocks: 0 of 1 items passed, 4959 s
         error run: openroad exited with -15
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row pbuf:record: remove the row
         note: 20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pbuf (not signed off): 23 passed; failed: record; open: size, drc,
         clocks, sdc, constrained, exceptions

Every figure of the timing, power and layout checks equals the group runs of
runs/top_09: setup +0.315 ps at SS in func, capture and mbist (+99.7 ps at
TT, +144.4 ps at FF), hold +14.2, +10.8 and +4.4 ps, shift setup +4.03 ns
at SS, 0 router violations, the same 16,668 DRC markers. The bench,
coverage and mutant checks ran on the bench of 764e8d2, before the cases of
runs/bench_03 were merged, so the top's control mutants read 17 of 20 here.

The only failure was the pending row ``pbuf:record``, which said that no
whole run had written the record yet. This run wrote it, so the row no
longer covered a failure and the command failed the run for it. e7a1f45
removes the row and commits the 20 figures that the run wrote to
runs/signoff.csv.

Clock group: port audits
------------------------

The group's timing sessions for the twelve mode and corner pairs were done
by the 36th minute, when slack passed. Each mode then audits the ports at SS in a session of
its own on one core, searching from every one of the top's 5,485 ports
(2,747 inputs and 2,738 outputs), once before the exceptions are applied
and once after. The four sessions started between 03:40 and 03:43. From
``timing/MODE/SS/audit.tsv`` at 04:23:

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports searched (first pass)
     - Rate
   * - func
     - 754 (from 03:49)
     - about 22 a minute
   * - capture
     - 713
     - about 21 a minute
   * - mbist
     - 633
     - about 19 a minute
   * - shift
     - 0: its census of clock pairs had written nothing after ``pclk`` to
       ``pclk`` since 03:51
     - none

At 22 a minute the two passes of one mode take about 8 hours, longer than a
session even with 18 times the default time-outs, and shift had stalled
where it stalled on a28365b. We stopped the four audit processes at 04:23
so that the rest of the run could end. The four checks then failed as
unrun, which their 'tool:' rows in signoff/pending cover.

An early run on the final DEF (``signoff run signoff/pbuf.toml --early
build/pbuf/final.def``), which traces input bits that the SDC treats alike
together, finished the func, capture and mbist audits in 6 to 7 minutes
each. In shift most ports have no path until the exceptions are replayed,
so its first pass wrote only 84 port rows, and its second pass, in which
every port is bounded by a set_max_delay, had searched 3,604 ports after 47
minutes. We stopped that run at that point, having misread the first count
as a stall. CI's early run on the synthesized netlist passes sdc,
constrained and exceptions in every mode (20 minutes in the rehearsal of
60bdd6e).

With the default time-outs (60 minutes for each audit) the early run on the
final DEF would stop in shift, and with 18 times them the whole run's
audits still could not finish. 28afa65 sets ``patience = 6``: two hours,
enough for the early run. On that commit the early run on the final DEF
passes in 63 minutes at four jobs (``--out build/s8_early_final2``), with
shift's audit taking 57 of them::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed   (taps only)
   PASS  exceptions   3 of 3 items passed
         note: not proved here, and so in need of the project's proof or assertion:
              the multicycle paths, or false paths inside one clock, at constraints/pbuf.sdc:130
   PASS  sdc          40 of 40 items passed
   PASS  constrained  33 of 33 items passed
         note: 32 scan pins have no driver yet, which only an early run allows:
              scan_out[0], scan_out[10], scan_out[11] and 29 more
   SIGNOFF PARTIAL pbuf (not signed off): 5 passed

It judges the SDC on the routed and stitched netlist, but with ideal clocks,
no parasitics and bus bits that the SDC names alike traced together, so it
stands in for the whole run's clock group without replacing it. The note on
the scan outputs is not understood yet: in the final DEF each ``scan_out``
port is driven through buffers from the matching slice's ``scan_out`` pin,
and the slice's timing views give those pins arcs from ``clk``. The
exception at line 130, a false path from the scan lockup latches outside
shift, rests on the slice's equivalence check at ``scan_en = 0``, as its
comment in the SDC says.

Other changes in this round
---------------------------

* Utilization is now judged where the design plan defines it, at the
  floorplan after scan insertion (c3caf93). The columns need cell positions,
  so ``make utilization`` reads both levels at their first global placement,
  which follows scan insertion and comes before any buffering or repair.
  On a28365b: slice 53.6%, west column 26.5%, east 23.7%, against 54%. With
  ``START_STAGE=2_floorplan`` the slice reads 51.8% (cells 3,236 um2), and
  the top fails there because its cells are not placed yet. The routed
  shares (56.9%, 29.4%, 25.7%) are printed for information.
* The bench catches three more mutant survivors (runs/bench_03).
* The top's hand-off views add a Liberty view at the typical corner,
  written in a session of its own like the other two (42b0916). Its
  clock-to-output values lie between the slow and fast views' (the first
  rising-edge arcs range from 308 to 713 ps, against 445 to 985 ps slow and
  230 to 559 ps fast), and the slice's three views differ the same way.
* Top size: storing the payload unrotated, the cut that runs/rtl_02 and
  runs/rtl_03 named, would break the requirement that the splitter
  realigns both pieces of the packet (Anhinga-PBUF requirements, section
  Function). No other cut of that size is known, so the row stays open.

Outline for 54% starting utilization
------------------------------------

At the first global placement the slice holds 3,756 um2 of cells and
12,203 um2 of SRAMs, so 54% needs 29,555 um2, which is 144.0 um of width at
its height of 205.2 um (it is 145.152 um now). The west column holds
6,779 um2 of cells and the east 5,973 um2, over 430.1 um of rows, so 54%
needs 29.2 um and 25.7 um. With the present channels (10.368 um between
slices, 1.08 um and 1.11 um at the die's edges) the die comes to about
664 x 440 um (292,000 um2, 1.51 to 1), against 732 x 440 um now. From the
routed cells instead (slice 4,744 um2, columns 7,505 and 6,486 um2) it
would be about 705 x 440 um.

Second whole run (28afa65)
--------------------------

With the record row removed and ``patience = 6``, ``signoff run
signoff/pbuf.toml -j 10`` ran again on the same layout, now with the bench
of runs/bench_03. Its four port audits started at 06:03 to 06:12 and held
four of the ten job slots, while the routing check's tiles held others, so
DRC had finished only 46 of its 652 windows at 06:13. At that pace the run
would have ended after the session, so we stopped the audits at 06:13,
about ten minutes in, as in the first run. It ended after 126 minutes::

   PASS  lock, design, structure, placement, crossings (16 of 16), equiv (6 of 6),
         coverage, bench (17 of 17), rtl, grid, gatesim (24 of 24), macros, power,
         parasitics, electrical (25 of 25), slack (96 of 96), corners (17 of 17),
         mutants, lvs (7 of 7), ir, routing (6 of 6), levels, goals (3 of 3)
   PASS  record       22 of 22 items passed
   OPEN  size         1 of 2 items passed     58379 cells (at most 51000)
   OPEN  drc          3 of 4 items passed     rule/M4.W.3: 16668 markers
   OPEN  sdc, exceptions, clocks, constrained: 0 of 1 items passed
         error run: openroad exited with -15
   SIGNOFF OPEN pbuf (not signed off): 24 passed; open: size, drc, clocks, sdc,
         constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults

The record check compared the run's figures with the first run's and found
them equal. The mutant check reads 27 of 30 and 19 of 20 with the new bench
cases. Every open item is on the pending list, so this is the top's first
SIGNOFF OPEN.

Not checked
-----------

The clock group has still not judged the routed top: no whole run's port
audit has finished, and the early run that passes judges ideal clocks and
traces alike bus bits together. Whether a whole run's audits would pass,
given the hours they need, is not known. The DRC row stays a 'tool:' row on
the same reasoning as runs/top_09. Neither whole run was made from a clean
checkout, since the layout was built at 690277e in this build folder.
