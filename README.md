# Anhinga-PBUF

Anhinga-PBUF is the header-payload split packet buffer of a router network
processor, one per 400G port group. It takes packets from the MAC on a 512-bit
AXI4-Stream, keeps each header in the slice of its destination cluster and
stripes the payload in 256-byte chunks over eight slices, hands the header to
the cluster, and rebuilds the packet with the cluster's new header for the
traffic manager. It is built in ASAP7 at 1.2 GHz as two levels: the slice
`pbuf_slice` (nine SRAM macros, hardened once and placed eight times) and the
top `pbuf` (splitter, rejoiner, registers, TAP, MBIST sequencer).

![Routed top level](doc/images/pbuf_route.png)

The specification is doc/plan.rst, the ports, registers and chain formats are
in doc/interface.rst, and doc/design_review.rst keeps the review of the plan
with the test or run that covers each finding.

## Status

**The design is not signed off.** The slice `pbuf_slice` is: its whole
sign-off ended in SIGNOFF PASS on 0bead4e (27 checks, runs/slice_14) and again
on 690277e, on the slice rebuilt from RTL on a new machine (28 checks, the
same figures, runs/top_09), and with sign-off 1.6d on bf638b3 and b4c9399,
each on a new machine (runs/top_11, runs/top_12). The top `pbuf` is not.
Its latest whole sign-off, on 5383f3e with sign-off 1.6d, on the layout of
a28365b rebuilt on a new machine (runs/top_12, 3 h 40 min), is the first in
which the clock group ended: clocks (41 items), sdc (40), constrained (33)
and exceptions (3) pass every item, and failed only on their pending rows,
which said they had no verdict and are now removed. That run ends in
SIGNOFF FAIL for that reason and for the record, which lacks the four
figures that the clock group gives (`pbuf:record:listed` in the pending
list until a run with `--record` writes them). 23 checks passed, among them
slack in every mode at SS, TT and FF, electrical, LVS, IR, routing,
equivalence, gate-level simulation, bench and goals. Open at the top: the
size ceiling (58,379 cells against 51,000); DRC, where rule M4.W.3 fails on
the slice's via pads over its SRAMs, which the top's run reads without the
SRAMs' pins (a 'tool:' row, unchanged at 1.6d); and the record's four new
figures. With the pending list as committed, a whole run is expected to
end SIGNOFF OPEN (size, DRC, record), and one with `--record` to leave
size and DRC open; neither has been run. The project's own flat skew check
leaves the 32 scan lockup latches out; counted as registers they take the
top's own clock spread to 122.6 ps at SS, over the 100 ps limit (pending
row clock_skew_latches). The earlier whole runs (764e8d2,
28afa65, bf638b3) gave the same figures; the first wrote the top's record to
runs/signoff.csv. The layout routes the top against the slice's hand-off abstract, which
sign-off reads too, and ends with a threshold-voltage ECO on the paths
nearest the setup limit. Setup and hold are met in every mode at SS, TT and
FF, both by sign-off and by the project's flat timing over both levels.
The RTL is frozen at fab24cb (runs/rtl_03); the changes after it are
778761c (`m_axis_tlast` known after reset) and b15f8b9 (the return arbiter's
request registers on a plain enable, asked for by sign-off's setup miss on
their clock gates' enables, -52.6 ps). ea0c97a holds the simulation-only
checks of the slice, the splitter and its row queues off until the first
reset, asked for by the gate-level runs; it leaves the netlists as they were.
The bench gained cases after that (runs/bench_03), which change no RTL.

Figures come from these runs unless a row says otherwise:

* Slice: the whole sign-off of 0bead4e (`signoff run -j 4
  signoff/pbuf_slice.toml --record`), on the slice built in this checkout
  from RTL to GDS and its routed views (`make slice-final
  slice-views-routed`), repeated whole on 690277e (`signoff run -j 4
  signoff/pbuf_slice.toml`, 73 minutes) with every figure the same, and
  on bf638b3 and b4c9399 with sign-off 1.6d, each after a rebuild on a
  new machine (32 and 33 minutes, the same figures, runs/top_11 and
  runs/top_12). The
  slice's layout, netlist and Liberty views are unchanged since 0bead4e;
  its abstract LEF is now written by flow/pbuf_slice/abstract_lef.py
  (5a1584c, 2613e3c), which the slice's own sign-off does not read.
* Top: the layout of a28365b (runs/top_09), built again at 690277e in a
  clean build folder: `make top-synth top-place top-cts top-route top-final
  TOP_THREADS=8` (synthesis, RTL and constraints those of 0bead4e), then
  `top-views` and `top-scan-order`, which repeated the first build's chain
  order and ECO counts; the project's own checks on it; sign-off's `--only`
  groups on it (runs/top_09) and its whole runs on 764e8d2 and 28afa65 (runs/top_10),
  whose figures are the same. On a new machine both levels were built again
  at bf638b3 with the same commands and sign-off 1.6d ran whole on them
  (runs/top_11): every figure is the same again, and so on another new
  machine at 5383f3e (runs/top_12), where the whole run also gave the
  clock group's items. The commits after a28365b change no RTL,
  constraint or layout step: 0709bc7 adds the ECO stage's failing case (off
  unless asked for), 58fefda gives two working sign-off targets folders of
  their own, c3caf93 reads utilization at the first global placement,
  42b0916 adds the top's typical-corner view, the bench gains cases
  (runs/bench_03), the sign-off configuration sets its time-outs, 5383f3e
  makes the top's synthesis wait for the slice's timing view, and the
  rest are records, the pending list, the chain order and the layout
  picture.

Each row names the run that made its figure and the commit it ran on. Runs
are recorded in runs/ (runs/runs.csv and one .rst per run that decided
something). Open items, with their figures and causes, are in
signoff/pending.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Ingress rate, 65-byte packets: at most 2.0 cycles a packet | 2.000 | top `--only gatesim,bench,goals` run (goals 3 of 3), a28365b | met |
| Egress rate, 65-byte packets: at most 2.0 cycles a packet | 2.000 (2.000 with random destinations and completion order) | same | met |
| Drops in the sustained workload: 0 | 0 | same | met |
| Egress latency, last completion beat to first beat: at most 11 cycles | first beat taken at edge 10, `m_axis_tvalid` high after edge 9, counting the edge that takes the last completion beat as edge 0 (the bench's figure, 9, counts to `m_axis_tvalid`) | same; the edges from an RTL simulation of a8fce5a | met |
| Coverage: 90% of lines and branches | top: 99.79% of lines, 99.05% of branches; slice 99.62% and 99.25% | CI rehearsal on a clean clone of 7b93676 (top); slice whole sign-off, 690277e | met |
| Mutants: 26 of 30, and 14 of 20 in control logic | top 27 of 30 (90%) and 19 of 20 (95%); slice 27 of 30 (90%) and 19 of 20 (95%) | `--only bench,mutants` on each level, 3d3f35f (runs/bench_03) | met; survivors listed below |
| Slice size: about 24,000 cells (CHUNKS 32 to 64) | 19,819 cells at CHUNKS = 64; 216,619 over both levels (all_levels_cells) | slice whole sign-off, 0bead4e and 690277e; top levels check, a28365b | under plan; 64 is the largest accepted CHUNKS |
| Top size: locked ceiling 51,000 logic cells at synthesis | 58,379 cells (buffers and ties aside) | top sign-off size check, a28365b (synthesis of 0bead4e) | missed |
| Setup at SS, TT, FF in every mode (slice) | +8.7, +48.7, +65.9 ps | slice whole sign-off, 0bead4e and 690277e | met |
| Hold at SS, TT, FF (slice) | +20.3, +16.9, +8.5 ps | same | met |
| Port clock skew (slice, 5% of the period) | 17.0 ps against 41.7 ps | same | met |
| Clock pin slew at TT: at most 60 ps (slice) | 27.6 ps | same | met |
| Static IR drop, slice share 0.4% | 0.31% | same | met |
| DRC and LVS (slice) | pass (0 judged markers), pass | same | met |
| DRC and LVS (top) | DRC: 258 rules on 652 of 3,256 windows, all pass but M4.W.3 (16,668 markers, every one a slice via pad over an SRAM, read without the SRAM's pins); LVS 7 of 7 (0 shorts, 0 of 101,561 nets open) | sign-off drc and lvs groups on a28365b, and the whole runs on 764e8d2, 28afa65 and bf638b3 (sign-off 1.6d; the same figures) | LVS met; DRC open ('tool:' row) |
| Clocks, SDC, constraints and exceptions (top) | every item passes: clocks 41 (tree in every mode, clock-pin slew 22.5 ps at TT against 60, clk port-register skew 27.2 ps at SS against 41.7), sdc 40, constrained 33, exceptions 3 (25 exceptions, each with a reason and a path); the port audits ended 3 h 40 min into the run | whole sign-off on 5383f3e, layout of a28365b (runs/top_12) | met; the four figures the group adds are not yet in the record |
| Setup and hold after routing (top), every mode, SS, TT, FF | 96 of 96 items pass; func setup +0.3 ps at SS (`cl0_rx_data[239]`), +99.7 ps at TT, +144.4 ps at FF; hold +14.2, +10.8, +4.4 ps; shift setup +4,030 ps at SS | sign-off timing group on a28365b, and the whole runs on 764e8d2 and 28afa65 (the same figures) | met |
| Slew, capacitance, fanout (top) | 25 of 25 items pass | same | met |
| Flat timing over both levels, every mode, SS and FF (own check) | func setup +0.32 ps at SS (`cl0_rx_data[239]` into slice 0), hold +9.84 ps at SS and +10.12 ps at FF; shift setup +4,035 ps, hold the same as func | own-timing, a28365b | met |
| Clock skew across all registers of both levels: 100 ps | flops and SRAM clock pins: 76.9 ps at SS, 39.0 ps at FF; the 32 scan lockup latches, which the own check leaves out, arrive 55 to 65 ps after the latest top flop, and sign-off's clock_skew_ns over the top's own clock pins is 122.6 ps at SS with them (57.8 ps without) | own-timing, a28365b; whole sign-off on 5383f3e (runs/top_12) | met for the flops; missed if the lockup latches count (pending clock_skew_latches) |
| Longest scan chain within 3% of the mean (32 chains) | 1,741 to 1,768 flops, 0.80% over the mean | own-timing, a28365b | met |
| Scan shift through all 32 chains on the routed netlists | passes (56,129 scan flops) | own-netlist, a28365b | met |
| No control output unknown after reset (four-state) | 43 outputs known | own-netlist, a28365b | met |
| MBIST run on the final netlists | BENCH PASS | own-netlist, a28365b | met |
| Idle cell power at most 14% of full load | 9.08% (18.878 mW idle, 207.850 mW at full load) | own-power, a28365b | met |
| Static IR drop under 3% at 1.25 times peak, both loads | workload 1.97% (VDD) and 2.28% (VSS), MBIST 2.15% and 2.42% (3.86%, 3.61%, 2.79% and 3.23% on 4ced365) | own-power, a28365b | met |
| Static IR drop, top share 2% (sign-off) | VDD 1.577%, VSS 1.907% at u_slice7 (VDD 2.159% on 4ced365) | sign-off ir on a28365b, and the whole runs on 764e8d2 and 28afa65 | met |
| Hold buffers under 10% of cell area | slice 2.9% (1,666 buffers), top 2.4% (4,894 buffers, 342.4 of 14,101.6 um2) | slice-hold-share (0bead4e) and top-hold-share (a28365b) | met |
| SLVT at most 28% of cells | slice 18.7% placed and 24.4% routed, top 18.6% routed (`scripts/vt_share.py` on the final DEFs) | check-vt-share (slice, 0bead4e) and scripts/vt_share.py on the final DEFs (a28365b) | met |
| Starting utilization 54% (slice and columns), at the floorplan after scan insertion | at the first global placement: slice 53.6% (51.8% at the floorplan itself), west column 26.5%, east 23.7%; after routing (not judged): 56.9%, 29.4%, 25.7% | `make utilization` on the layout of a28365b, d87107d | met |
| Router rule and wiring check (own stand-in for DRC and LVS opens) | slice 0 and 0; top 0 rule violations, 0 wiring faults | route-checks, a28365b | met |
| Top sign-off in every mode | SIGNOFF FAIL: 23 checks pass; the clock group passes every item but fails on its stale pending rows (now removed); record lacks four new figures; size and drc open | whole sign-off with sign-off 1.6d on 5383f3e, layout of a28365b (runs/top_12, 3 h 40 min); SIGNOFF OPEN with 24 passed on 28afa65 and bf638b3 (runs/top_10, runs/top_11) | not signed off |

The top's whole sign-off with sign-off 1.6d on 5383f3e, on the layout of
a28365b rebuilt on a new machine (`signoff run signoff/pbuf.toml -j 12`,
3 h 40 min, runs/top_12; the runs on 764e8d2, 28afa65 and bf638b3 gave the
same figures, and the first wrote the record):

    PASS  lock, design, structure, placement, crossings (16 of 16), equiv,
          coverage, bench (17 of 17), rtl, grid, gatesim (24 of 24), macros,
          power, parasitics, electrical (25 of 25), slack (96 of 96),
          corners (17 of 17), mutants, routing, levels, goals (3 of 3)
    PASS  lvs       7 of 7: the slices traced to their pins
    PASS  ir        VDD 1.5766%, VSS 1.9071% (at most 2%)
    OPEN  size      58,379 cells (at most 51,000)
    OPEN  drc       3 of 4 items: 258 rules ran on 652 of 3,256 windows;
                    rule/M4.W.3 fails with 16,668 markers, all of them the
                    slice's V4 landing pads on its SRAMs' supply pins, which
                    the top's run reads without the SRAMs' LEF pins (tool row)
    FAIL  clocks 41 of 42, sdc 40 of 41, constrained 33 of 34, exceptions
          3 of 4: each fails only on "nothing fails under the pending row
          pbuf:CHECK: remove the row" (removed since)
    FAIL  record    21 of 22: "4 figures are not in runs/signoff.csv
                    (--record writes them): excepted_endpoints, exceptions,
                    max_delays_ns, timed_endpoints" (pending row since)
    SIGNOFF FAIL pbuf (not signed off): 23 passed; failed: clocks, sdc,
          constrained, exceptions, record; open: size, drc

The slice's whole sign-off on b4c9399 with sign-off 1.6d (33 minutes), as
on bf638b3 and 690277e (on 0bead4e: 27 passed, with record not applicable):

    SIGNOFF PASS pbuf_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults

What stands in the way, in short:

* Top size: 58,379 cells against 51,000. Most of the excess is the
  splitter's byte rotation with its joins and row queues (about 17,400 cells
  by trial, runs/rtl_02) and the 16 x 512 read buffer. Storing the payload
  unrotated would remove most of the first, but the requirements (section
  Function) have the splitter realign both pieces of the packet, so that cut
  is not open, and no other cut of that size is known.
* DRC of the top: rule M4.W.3 fails on the landing pads of the slice's
  vias onto its SRAMs' supply pins, since the top's run reads the SRAMs
  inside the slice without their LEF pins, where the slice's own run reads
  them with their pins and passes; the router's check of the top stands in
  (0 rule violations). The command cannot judge this rule on a slice that
  holds the kit's empty SRAM layouts: a 'tool:' row.
* The record of the top: the clock group's first finished run (runs/top_12)
  gives four figures that runs/signoff.csv does not hold yet (timed and
  excepted endpoints, exceptions, the longest set_max_delay). A whole run
  with `--record` writes them; the clock group's port audits alone take
  about 3 h 40 min, so it has to start early in a session.
* Clock skew counted over the scan lockup latches: the own flat check
  leaves the 32 negative-level lockup latches out; they arrive 55 to 65 ps
  after the latest top flop, so counted as registers the top's own spread
  is 122.6 ps at SS against the 100 ps limit (runs/top_12).
* Mutant survivors that no test catches (runs/bench_03, on 3d3f35f): in
  the top's draw 1 and control 95, and in the slice's draw 8 and 27, which
  only add clock edges at the slice's root gate while every register
  behind it holds its next value; top 5 (`prdata[25]`, set only in a
  counter of at least 2^25, about 28 ms of traffic); top 11 (a part-select
  past the end of a word, which the simulator of the mutant check reads as
  the unmutated bits, while the four-state simulator's X fails the oneslice
  run); slice 10 (the chunk list's backing count never passes 56, so its
  bit 6 never rises); and slice control 108 (`active` while MBIST holds the
  slice, when the macros take MBIST's controls and the rings are empty).

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs, in two groups side by side at four threads each: the sign-off
command's lock, design, bench, coverage and mutant checks on the top and lock,
design and bench on the slice, and the failing cases of the project's own
netlist, timing and power checks; and the slice flow through placement with
its placement checks, the floorplan and scan check (and its failing case),
the SLVT share check (and its failing case), equivalence of the placed slice
with the RTL, the slice's early sign-off, the slice's timing views, the top's
synthesis and the top's early sign-off. It ends with a line `ci: N passed, N
failed`. On a clean clone of 7b93676 with an empty HOME (`env -i
PATH=/usr/bin:/bin HOME=... CI=true bash .ci/run`) it took 29 minutes and
ended `ci: 7 passed, 0 failed`; the top's function checks took 15.1 minutes
of it (coverage 99.79% of lines and 99.05% of branches, mutants 27 of 30 and
19 of 20) and its early sign-off 20.7. The machine was running the top's
whole sign-off beside it. On a clean clone of bf638b3, on a new machine with
sign-off 1.6d and the slice's build beside it, the same command ended `ci: 7
passed, 0 failed` in 14.1 minutes (top function 709 s, top early sign-off
609 s; runs/top_11), and on a clean clone of 5383f3e, beside the top's
whole sign-off, in 14.5 minutes (top early sign-off 613 s; runs/top_12),
and on a clean clone of f5b64be, with the new pending list, in 14.1 minutes
(top function 698 s, top early sign-off 619 s). The commits after f5b64be
change only the README and runs/.

`make signoff` (scripts/signoff.sh) takes both levels from a clean checkout to
GDS, runs the sign-off command whole on each, writes the hand-off views and
runs the project's own checks with their failing cases, then prints one line a
step. The slice's sign-off runs beside the top's layout and own checks, and
the top's sign-off runs last, alone. It ran whole on a clean clone of 1cad666
(runs/top_06). At 690277e its steps ran one by one in a clean build folder
(runs/top_09): the slice from RTL to GDS and its whole sign-off, the top from
synthesis to GDS, the hand-off views, the chain order, the own checks and the
failing cases that CI does not run. The top's whole sign-off then ran on that
build at 764e8d2 (143 minutes) and 28afa65 (126 minutes, SIGNOFF OPEN), most
of it DRC, with the clock group's port audits stopped by hand (runs/top_10),
with sign-off 1.6d at bf638b3 on a rebuild on a new machine (135
minutes, audits stopped at the same point for lack of session time,
runs/top_11), and at 5383f3e on another rebuild, started as soon as both
levels were built, where the audits ended and the run took 3 h 40 min
(runs/top_12).

| target | what it does |
|---|---|
| `make slice-synth`, `slice-place`, `slice-cts`, `slice-route`, `slice-final` | the slice from RTL to GDS, stage by stage |
| `make slice-abstract`, `slice-views`, `slice-views-routed`, `slice-timing` | the slice's LEF and timing views (one corner a session), from the clock tree or the routed database; routed timing |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-early` | the top from synthesis to GDS with the slices as hardened blocks; early sign-off |
| `make top-views`, `top-scan-order` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, each corner written in a session of its own, netlist, SPEF, SDC) and the scan chain order file |
| `make signoff` | everything above, whole sign-off on both levels and the project's checks |
| `make sta-checks`, `netlist-sims`, `idle-power-share`, `ir-drop-peak` | the project's own checks on the routed layouts; each has a `-bad` target that must fail |
| `make check-floorplan`, `check-vt-share`, `slice-hold-share`, `top-hold-share` | the project's own checks of the placed or routed slice, and the top's hold-buffer share |
| `make route-checks`, `route-checks-bad` | the router's rule and wiring checks on both routed levels, the own stand-in for DRC and the opens of LVS; the bad case moves three slice cells and must fail |
| `make model` | the two protocol models (outside CI) |

Builds go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the machine's sign-off command `signoff` (only its SIGNOFF
PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Yosys, KLayout, rumur for the models, and the team's
synthesis, layout, simulation and equivalence tools. Their versions, and which
tool runs each step, are in tools/README.rst.

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL: pbuf_pkg.sv, pbuf.sv, slice/, top/, lib/ (macro, clock-gate and synchronizer wrappers) |
| tb/ | the top-level testbench and reference model, the macro models, unit benches |
| constraints/ | the SDC of each level, with its modes |
| flow/ | layout settings and hooks of each level |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, locked limits, pending items |
| model/ | protocol models |
| doc/ | specification, interface, review, pictures |
| runs/ | the run table and the records of runs that decided something |
| scripts/ | the project's own checks and the CI steps |
| tests/cases/ | inputs that the project's checks must fail on |
