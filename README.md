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
every rebuild since, last on the rebuild of 33ce3dd with sign-off 1.6d (28
checks, the same figures, runs/top_15). The top `pbuf` is not: its whole
sign-off on 807d6ff ends SIGNOFF OPEN, every check passing but the size
ceiling and one DRC rule that the command cannot judge ('tool:' row).

The top was laid out at 40e8901 from RTL and constraints that mend seven
faults found at its ports and in its constraints (runs/top_13): a packet's
first chunk now never goes to its header's row, and admission drops by two
listed rules a packet whose first chunk the opposite row cannot open in
time; admission counts the grants in flight instead of a floor of five
openable chunks; MBIST drains on admitted work, so it starts under traffic;
an APB access answers `pslverr` whenever the core is not ready; the stream
handshakes close from `clk` flops behind a synchronized assertion, three
edges after `rst_n` falls; the TAP takes the MBIST status word whole; and
the scan ports have a hold bound for a stated tester window. Each mend has a
bench case that fails on the RTL before it (the TAP's in the control units'
bench, which models synchronizer resolution).

Sign-off's crossings check failed on that layout's reset scheme, so the
reset controller's release marker and APB ready flag were made the second
flops of two-flop chains of their own, with no edge moved (13829a6), and
the top was laid out again from that commit (runs/top_14). On a new
machine both levels were built again from 33ce3dd and came out the same,
and sign-off 1.6d ran whole on 807d6ff with `--record`, alone on the
machine (runs/top_15): 27 checks pass, among them the clock group (clocks
41 of 41, sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3), crossings
(18 of 18), slack (96 of 96, setup +13.0 ps at SS, hold +6.1 ps at FF),
electrical, LVS (7 of 7), IR, routing, equivalence, bench (15 of 15),
gatesim (20 of 20), mutants, coverage, levels and goals. Open: the size
ceiling (58,652 cells against 51,000) and DRC rule M4.W.3 (a 'tool:' row).
The lockup latches' clock skew stays listed (clock_skew_latches).

Figures come from these runs unless a row says otherwise:

* Slice: the whole sign-off of 0bead4e (`signoff run -j 4
  signoff/pbuf_slice.toml --record`), repeated whole after each rebuild,
  last on the rebuild of 33ce3dd with sign-off 1.6d (43 minutes, beside the
  top's layout). The slice's layout, netlist and Liberty views are unchanged
  since 0bead4e.
* Top: the layout built at 13829a6 (`make top-synth top-place top-cts
  top-route top-final top-views top-scan-order TOP_THREADS=8`), judged by
  sign-off's whole run on 807d6ff (runs/top_15; the same layout rebuilt
  from 33ce3dd) and by the project's own checks on it, which gave the
  figures of 57740ce (runs/top_14) again. Rows marked with an older commit
  come from an earlier layout and have not been run again.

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
| Top size: locked ceiling 51,000 logic cells at synthesis | 58,652 cells (buffers and ties aside; 58,565 at 89c44f9, 58,379 at a28365b) | sign-off size check, whole run on 57740ce | missed |
| Setup at SS, TT, FF in every mode (slice) | +8.7, +48.7, +65.9 ps | slice whole sign-off, 0bead4e and 690277e | met |
| Hold at SS, TT, FF (slice) | +20.3, +16.9, +8.5 ps | same | met |
| Port clock skew (slice, 5% of the period) | 17.0 ps against 41.7 ps | same | met |
| Clock pin slew at TT: at most 60 ps (slice) | 27.6 ps | same | met |
| Static IR drop, slice share 0.4% | 0.31% | same | met |
| DRC and LVS (slice) | pass (0 judged markers), pass | same | met |
| DRC and LVS (top) | LVS 7 of 7. DRC: 652 of 3,256 windows, every rule passes but M4.W.3 (16,848 markers; on a28365b all 16,668 were slice via pads over an SRAM, read without the SRAM's pins) | lvs and drc in the whole runs on 807d6ff and 57740ce (the same count in both) | LVS met; DRC open ('tool:' row) |
| Clocks, SDC, constraints and exceptions (top) | every item passes: clocks 41 of 41, sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3 (27 exceptions over 7,407 endpoints, each with a reason and a path); port skew 20.5 ps | whole sign-off on 807d6ff, layout of 13829a6 (runs/top_15) | met |
| Setup and hold after routing (top), every mode, SS, TT, FF | 96 of 96 items pass; func setup +13.0 ps at SS, +128.8 ps at TT, +169.4 ps at FF; hold +19.6, +18.1, +6.1 ps; shift setup +4,155 ps at SS, shift hold +12.3 ps at FF (scan ports included) | sign-off slack in the whole run on 57740ce (worst slacks read from its timing tables); 96 of 96 again on 807d6ff, with the same worst setup and hold | met |
| Slew, capacitance, fanout (top) | 25 of 25 items pass | electrical in the whole runs on 57740ce and 807d6ff | met |
| Flat timing over both levels, every mode, SS and FF (own check) | func setup +5.21 ps at SS (inside slice 6), hold +18.91 ps at SS and +8.78 ps at FF; shift setup +4,174 ps, hold +10.12 ps at FF | own-timing, 57740ce | met |
| Clock skew across all registers of both levels: 100 ps | flops and SRAM clock pins: 89.1 ps at SS, 48.2 ps at FF (own check, 56,133 pins); the 32 scan lockup latches, which that check leaves out, arrive 18.7 to 43.3 ps after the latest top flop in sign-off's timing, whose clock_skew_ns over the top's own clock pins is 92.1 ps at SS with them (48.7 ps without) | own-timing, 57740ce and the rebuild of 33ce3dd; whole sign-off on 807d6ff (runs/top_15) | met for the flops; not measured over both levels with the lockup latches (pending clock_skew_latches) |
| Longest scan chain within 3% of the mean (32 chains) | 1,741 to 1,769 flops, 0.85% over the mean | own-timing, 57740ce | met |
| Scan shift through all 32 chains on the routed netlists | passes (32 chains) | own-netlist, 57740ce | met |
| No control output unknown after reset (four-state) | 43 outputs known | own-netlist, 57740ce | met |
| MBIST run on the final netlists | BENCH PASS | own-netlist, 57740ce | met |
| Idle cell power at most 14% of full load | 8.49% (17.504 mW idle, 206.259 mW at full load) | own-power, 57740ce | met |
| Static IR drop under 3% at 1.25 times peak, both loads | workload 1.97% (VDD) and 2.28% (VSS), MBIST 2.16% and 2.42% | own-power, 57740ce | met |
| Static IR drop, top share 2% (sign-off) | 1.91% (13.3 mV on VSS; VDD 1.58%, 11.0 mV), as the check's analysis logs print them | sign-off ir in the whole run on 57740ce | met |
| Hold buffers under 10% of cell area | slice 2.9% (1,666 buffers), top 3.7% (7,608 buffers, 513.4 um2) | slice-hold-share (0bead4e) and top-hold-share (57740ce) | met |
| SLVT at most 28% of cells | slice 18.7% placed and 24.4% routed; top 11.2% of 84,541 cells routed | check-vt-share (slice, 0bead4e) and scripts/vt_share.py (57740ce) | met |
| Starting utilization 54% (slice and columns), at the floorplan after scan insertion | at the first global placement: slice 53.6%, west column 26.5%, east 23.8%; after routing (not judged): 56.9%, 29.1%, 25.6% | `make utilization`, 57740ce | met |
| Router rule and wiring check (own stand-in for DRC and LVS opens) | slice 0 and 0; top 0 rule violations, 0 wiring faults | route-checks, 57740ce | met |
| Top sign-off in every mode | SIGNOFF OPEN: 27 checks pass, size open, drc open ('tool:' row) | whole sign-off on 807d6ff (runs/top_15) | not signed off |

Sign-off 1.6d, whole, on 807d6ff (the layout built at 13829a6, rebuilt from
33ce3dd), `signoff run -j 12 signoff/pbuf.toml --record`, 23:02 to 02:40
(runs/top_15):

    PASS  lock, structure, placement, design (14 of 14), bench (15 of 15),
          crossings (18 of 18), equiv, coverage, rtl, grid, macros,
          gatesim (20 of 20), parasitics, electrical (25 of 25), corners
          (17 of 17), power, lvs (7 of 7), ir, mutants, routing (6 of 6)
    PASS  slack        96 of 96: setup +13.0 ps (func, SS), hold +6.1 ps
                       (func, FF)
    PASS  exceptions   3 of 3      PASS  clocks       41 of 41
    PASS  constrained  33 of 33    PASS  sdc          40 of 40
    PASS  levels       1 of 1      PASS  goals        3 of 3
    OPEN  size         58,652 cells (at most 51,000), buffers and ties aside
    OPEN  drc          3 of 4: rule/M4.W.3, 16,848 markers ('tool:' row)
    N/A   record       24 figures were written to runs/signoff.csv
    SIGNOFF OPEN pbuf (not signed off): 27 passed; open: size, drc;
      not applicable: frozen, antenna, rebuilt, faults, record

The slice's whole sign-off on the rebuild of 33ce3dd with sign-off 1.6d,
as on every rebuild since 0bead4e:

    SIGNOFF PASS pbuf_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults

What stands in the way, in short:

* Top size: 58,652 cells against 51,000 (807d6ff). Most of the excess is the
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
* Clock skew counted over the scan lockup latches: the own flat check
  leaves the 32 negative-level lockup latches out. In sign-off's timing of
  the top (807d6ff) they arrive 18.7 to 43.3 ps after the latest top flop,
  and the top's own clock pins spread over 92.1 ps with them, under the
  100 ps limit; across both levels with the latches the spread has not been
  measured (the own check gives 89.1 ps for the flops of both levels).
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
failed`. On a clean clone of 59ce33c with an empty HOME (`env -i
PATH=/usr/local/bin:/usr/bin:/bin HOME=... bash .ci/run`), alone on the
machine, it ended `ci: 7 passed, 0 failed` in 16.7 minutes (runs/top_15).
Later commits change only the README and runs/.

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
(runs/top_12), and at 807d6ff on a rebuild on a new machine, alone on the
machine, in about 3 h 38 min (SIGNOFF OPEN, runs/top_15).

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
