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
sign-off ended in SIGNOFF PASS on 0bead4e (runs/slice_14), and again on
every rebuild since, last on the slice of cb431f3 with sign-off 1.6d (28
checks, the same figures, runs/top_13). The top `pbuf` is not.

The top was laid out again at 40e8901 from RTL and constraints that mend
seven faults found at its ports and in its constraints (runs/top_13): a
packet's first chunk now never goes to its header's row, and admission
drops by two listed rules a packet whose first chunk the opposite row
cannot open in time; admission counts the grants in flight instead of a
floor of five openable chunks; MBIST drains on admitted work, so it starts
under traffic; an APB access answers `pslverr` whenever the core is not
ready; the stream handshakes close from `clk` flops behind a synchronized
assertion, three edges after `rst_n` falls; the TAP takes the MBIST status
word whole; and the scan ports have a hold bound for a stated tester
window. Each mend has a bench case that fails on the RTL before it (the
TAP's in the control units' bench, which models synchronizer resolution).

Sign-off 1.6d ran on that layout at 89c44f9 in groups, side by side, since
a whole run takes about 3 h 40 min. Structure, placement, grid,
equivalence, rtl, macros, power, IR, parasitics, electrical, slack (96 of
96, setup +5.2 ps at SS, hold +5.9 ps at FF), corners, LVS, routing and
levels pass. Open at the top: the size ceiling (58,565 cells against
51,000), DRC rule M4.W.3 (a 'tool:' row), and a new crossings miss: the
reset scheme takes the reset controller's release flag and the APB side's
ready flag, both cleared by the synchronizer's output, for first stages of
a reset chain (pending row `pbuf:crossings:reset/rst_n`, mend known, for
the next layout). The lockup latches' clock skew stays listed
(clock_skew_latches). The results of the clock, DRC and function groups on
this layout are given below as far as they ended in the session.

Figures come from these runs unless a row says otherwise:

* Slice: the whole sign-off of 0bead4e (`signoff run -j 4
  signoff/pbuf_slice.toml --record`), repeated whole after each rebuild,
  last on the slice of cb431f3 with sign-off 1.6d (33 minutes). The slice's
  layout, netlist and Liberty views are unchanged since 0bead4e.
* Top: the layout built at 40e8901 in a clean build folder (`make
  top-synth top-place top-cts top-route top-final top-views
  top-scan-order TOP_THREADS=8`), judged by sign-off's groups on 89c44f9
  (runs/top_13) and by the project's own checks on that layout. Rows marked
  a28365b come from the previous layout and have not been run again.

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
| Top size: locked ceiling 51,000 logic cells at synthesis | 58,565 cells (buffers and ties aside; 58,379 at a28365b) | sign-off size check, group A on 89c44f9 | missed |
| Setup at SS, TT, FF in every mode (slice) | +8.7, +48.7, +65.9 ps | slice whole sign-off, 0bead4e and 690277e | met |
| Hold at SS, TT, FF (slice) | +20.3, +16.9, +8.5 ps | same | met |
| Port clock skew (slice, 5% of the period) | 17.0 ps against 41.7 ps | same | met |
| Clock pin slew at TT: at most 60 ps (slice) | 27.6 ps | same | met |
| Static IR drop, slice share 0.4% | 0.31% | same | met |
| DRC and LVS (slice) | pass (0 judged markers), pass | same | met |
| DRC and LVS (top) | LVS 7 of 7 on 89c44f9. DRC on a28365b: 258 rules on 652 of 3,256 windows, all pass but M4.W.3 (16,668 markers, every one a slice via pad over an SRAM, read without the SRAM's pins) | lvs in group A on 89c44f9; drc in the whole runs on a28365b's layout (764e8d2, 28afa65, bf638b3, 5383f3e) | LVS met; DRC open ('tool:' row) |
| Clocks, SDC, constraints and exceptions (top) | on a28365b every item passed (clocks 41, sdc 40, constrained 33, exceptions 3; 25 exceptions, each with a reason and a path); group B on 89c44f9 was stopped before it ended | whole sign-off on 5383f3e, layout of a28365b (runs/top_12) | met on the previous layout; not judged on 89c44f9 |
| Setup and hold after routing (top), every mode, SS, TT, FF | 96 of 96 items pass; func setup +5.2 ps at SS, +94.2 ps at TT, +140.7 ps at FF; hold +14.5, +13.4, +5.9 ps; shift setup +4,016 ps at SS, shift hold +8.9 ps at FF (scan ports included) | sign-off slack in group A on 89c44f9 | met |
| Slew, capacitance, fanout (top) | 25 of 25 items pass | electrical in group A on 89c44f9 | met |
| Flat timing over both levels, every mode, SS and FF (own check) | func setup +2.00 ps at SS (`s_axis_tdata[421]`), hold +9.50 ps at SS and +7.84 ps at FF; shift setup +3,991 ps, hold the same as func | own-timing, 89c44f9 | met |
| Clock skew across all registers of both levels: 100 ps | flops and SRAM clock pins: 82.8 ps at SS, 48.1 ps at FF (own check, 56,131 pins); on a28365b the 32 scan lockup latches arrived 55 to 65 ps after the latest top flop, and sign-off's clock_skew_ns over the top's own clock pins was 122.6 ps at SS with them | own-timing, 89c44f9; whole sign-off on 5383f3e (runs/top_12) | met for the flops; missed if the lockup latches count (pending clock_skew_latches) |
| Longest scan chain within 3% of the mean (32 chains) | 1,741 to 1,769 flops, 0.85% over the mean | own-timing, 89c44f9 | met |
| Scan shift through all 32 chains on the routed netlists | passes (32 chains) | own-netlist, 89c44f9 | met |
| No control output unknown after reset (four-state) | 43 outputs known | own-netlist, 89c44f9 | met |
| MBIST run on the final netlists | BENCH PASS | own-netlist, 89c44f9 | met |
| Idle cell power at most 14% of full load | 9.08% (18.878 mW idle, 207.850 mW at full load) | own-power, a28365b (not run on 89c44f9) | met on the previous layout |
| Static IR drop under 3% at 1.25 times peak, both loads | workload 1.97% (VDD) and 2.28% (VSS), MBIST 2.15% and 2.42% | own-power, a28365b (not run on 89c44f9) | met on the previous layout |
| Static IR drop, top share 2% (sign-off) | 1.907% (13.3 mV) | sign-off ir in group A on 89c44f9 | met |
| Hold buffers under 10% of cell area | slice 2.9% (1,666 buffers), top 1.7% (3,138 buffers, 237.5 um2) | slice-hold-share (0bead4e) and top-hold-share (89c44f9) | met |
| SLVT at most 28% of cells | slice 18.7% placed and 24.4% routed; top 18.6% routed on a28365b (not read on 89c44f9) | check-vt-share (slice, 0bead4e) and scripts/vt_share.py (a28365b) | met |
| Starting utilization 54% (slice and columns), at the floorplan after scan insertion | at the first global placement: slice 53.6%, west column 26.5%, east 23.8%; after routing (not judged): 56.9%, 28.7%, 25.3% | `make utilization`, 89c44f9 | met |
| Router rule and wiring check (own stand-in for DRC and LVS opens) | slice 0 and 0; top 0 rule violations, 0 wiring faults | route-checks, 89c44f9 | met |
| Top sign-off in every mode | group A: 15 checks pass; crossings fails (reset scheme on the release and ready flags, pending row); size open; group F: 7 pass; group C: drc open (tool row); group B stopped unfinished | sign-off groups on 89c44f9 (runs/top_13) | not signed off |

Sign-off 1.6d on 89c44f9, the layout built at 40e8901, in groups with
`--record`, each in a folder of its own (runs/top_13). Group A (structure
to routing, `-j 4`, 80 minutes):

    PASS  structure, placement, grid, equiv, macros, power, rtl,
          parasitics, corners, levels
    PASS  slack       96 of 96: setup +5.241 ps (func, SS), hold +5.876 ps
                      (func, FF)
    PASS  electrical  25 of 25
    PASS  lvs         7 of 7
    PASS  ir          1.907% (at most 2%)
    PASS  routing     6 of 6
    OPEN  size        58,565 cells (at most 51,000)
    FAIL  crossings   17 of 18: "rst_n to u_reset.core_ready: stage 1 of 2
                      (u_reset.core_ready) must feed one flip-flop of its
                      own clock and nothing else, and feeds
                      u_regs.u_bridge.u_sync_ready.stage1, rst_n to
                      u_reset.released: ... feeds u_reset.core_rst_n,
                      u_reset.egress_open, u_reset.ingress_open and 8 more"
    FAIL  record      only on the pending row pbuf:record:listed, since
                      removed

Group F (lock, design, bench, coverage, mutants, gatesim, goals; `-j 4`,
35 minutes): lock, design (14 of 14), bench (15 of 15), coverage, gatesim
(20 of 20), mutants (90% of all, 95% of control) and goals (3 of 3) pass;
record failed only on the row already removed. Group C (drc; `-j 6`, 2 h
42 min): 3 of 4 items, rule/M4.W.3 with 17,032 markers as before ('tool:'
row), every other rule passing on 652 windows. Group B (clocks, sdc,
constrained, exceptions; `-j 4`) had not ended after 3 h 53 min, when it
was stopped to land the session: the clock group has no verdict on this
layout, and its figures (with clock_skew_ns over the lockup latches) stand
from a28365b.

The slice's whole sign-off on the slice of cb431f3 with sign-off 1.6d (33
minutes), as on every rebuild since 0bead4e:

    SIGNOFF PASS pbuf_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults

What stands in the way, in short:

* Top size: 58,565 cells against 51,000 (89c44f9). Most of the excess is the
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
* The reset scheme of the crossings check: the release flag and the APB
  side's ready flag in the core reset controller are cleared by the
  synchronizer's output, so the check takes each as the first stage of a
  reset chain, which must feed one flop of its own clock. Both are
  released synchronously, so the logic is sound, but the check fails. The
  mend, a two-flop release chain with the ready flag behind it, keeps every
  edge and waits for the next layout (pending `pbuf:crossings:reset/rst_n`).
* Clock skew counted over the scan lockup latches: the own flat check
  leaves the 32 negative-level lockup latches out; they arrive 55 to 65 ps
  after the latest top flop, so counted as registers the top's own spread
  is 122.6 ps at SS against the 100 ps limit (runs/top_12, on the previous
  layout; the own check gives 82.8 ps for the flops on 89c44f9).
* Weaknesses of the new bench cases, found in writing them: while rst_n
  is low the bench's MAC does not count the beats that the block takes, so
  a packet whose beats are taken at edges 1 to 3 is offered again whole
  after the release, and no case covers a MAC that moves on; the cluster
  ports' close at edges 4 and 5 is checked only from edge 6; first_chunk
  infers the nine-cycle window from the ports, as no port shows when a
  chunk opens; mbist_traffic does not judge the packets during its APB
  write and between its last busy and first idle read; the TAP status case
  runs in the control units' bench only, because the top bench may not
  reach inside the design, and its synchronizer model resolves any change
  within a whole tck period at random.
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
netlist, timing and power checks and the control units' unit bench; and the slice flow through placement with
its placement checks, the floorplan and scan check (and its failing case),
the SLVT share check (and its failing case), equivalence of the placed slice
with the RTL, the slice's early sign-off, the slice's timing views, the top's
synthesis and the top's early sign-off. It ends with a line `ci: N passed, N
failed`. On a clean clone of 72f058f with an empty HOME (`env -i
PATH=/usr/local/bin:/usr/bin:/bin HOME=... bash .ci/run`), beside three
sign-off groups of the top, it ended `ci: 7 passed, 0 failed` in 35
minutes (top function 1,251 s, top early sign-off 1,465 s, check cases with
the unit bench 55 s). The commits after 72f058f change only the README,
runs/ and the pending list.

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
| `make ctrl-unit` | the control units' unit bench (reset controller, APB bridge and registers, TAP, MBIST sequencer), with a synchronizer model for the TAP's status hand-off |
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
