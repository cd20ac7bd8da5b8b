# Anhinga-PBUF

Anhinga-PBUF is the header-payload split packet buffer of a router network
processor, one per 400G port group. It takes packets from the MAC on a 512-bit
AXI4-Stream, keeps each header in the slice of its destination cluster and
stripes the payload in 256-byte chunks over eight slices, hands the header to
the cluster, and rebuilds the packet with the cluster's new header for the
traffic manager. It is built in ASAP7 at 1.2 GHz as two levels: the slice
`pbuf_slice` (nine SRAM macros, hardened once and placed eight times) and the
top `pbuf` (splitter, rejoiner, registers, TAP, MBIST sequencer).

![Placed top level](doc/images/pbuf_place.png)

The specification is doc/plan.rst, the ports, registers and chain formats are
in doc/interface.rst, and doc/design_review.rst keeps the review of the plan
with the test or run that covers each finding.

## Status

**The design is not signed off.** The RTL and its testbench pass in CI, the
slice is routed and has had one whole sign-off run, and the top is placed
through global placement with the slices as hardened blocks. The top has no
clock tree, routing or GDS yet. Each row names the run that made its figure
and the RTL commit it ran on; the bench, coverage and mutant rows are from CI
on the commit that added this table. Runs are recorded in
runs/ (runs/runs.csv and one .rst per run that decided something).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Ingress rate, 65-byte packets: at most 2.0 cycles a packet | 2.000 | bench `workload`, sign-off bench check | met |
| Egress rate, 65-byte packets: at most 2.0 cycles a packet | 2.000 (2.000 with random destinations and completion order) | bench `workload`, `stalls` | met |
| Drops in the sustained workload: 0 | 0 | bench `workload` | met |
| Egress latency, last completion beat to first beat: at most 11 cycles | 9 | bench `workload` | met |
| Coverage: 90% of lines and branches | passes | sign-off coverage check, CI | met |
| Mutants: 26 of 30, and 14 of 20 in control logic | 26 of 30, 15 of 20 | sign-off mutant check, CI | met, at the bar |
| Slice size: about 24,000 cells (CHUNKS 32 to 64) | 18,887 cells at CHUNKS = 64 | slice sign-off size check, RTL 2ec42a4 | under plan; 64 is the largest accepted CHUNKS |
| Top size: planned 17,000 cells, locked ceiling 51,000 logic cells for synthesis | 80,781 cells | runs/top_02, RTL f28fbf0 | missed |
| Setup at SS with OCV, every mode (slice) | -19.7 ps in func, capture and mbist (87 endpoints, cluster write-back data to the header macros) | slice sign-off, RTL 2ec42a4 | missed |
| Hold at SS and FF, every mode (slice) | met | slice sign-off, RTL 2ec42a4 | met |
| Clock pin slew at TT: at most 60 ps (slice) | 85.2 ps on 61 of 4,110 pins | slice sign-off, RTL 2ec42a4 | missed |
| Skew at the slice's own registers | 40 ps (port registers within 33.5 ps) | slice sign-off, RTL 2ec42a4 | met at the slice level |
| Slice power on the workload | 69.3 mW (56.1 mW of it the macros at their IR figures) | slice sign-off, RTL 2ec42a4 | estimate |
| Static IR drop, slice share 0.4% | 1.95% on VDD, 2.04% on VSS | slice sign-off, RTL 2ec42a4 | missed |
| Slice mutants (its own draw) | 25 of 30 (bar 26) | slice sign-off, RTL 2ec42a4 | missed |
| Gate-level bench on the slice netlists, from three random starts and all ones | all 12 runs pass on the synthesized and the final netlist | sign-off gatesim check on the slice of RTL 2ec42a4, with the later reset pipeline and bench | met |
| Setup at SS (top, placed, ideal clocks, func) | -162 ps, all on chain feed-throughs through three slices | runs/top_02, RTL f28fbf0 | missed |
| Slice placed within 5% of the period at SS | -8.1 ps placed, -39.4 ps routed (flow figures) | runs/slice_08, RTL 2ec42a4 | met |
| Hold buffers under 10% of cell area (slice) | 7.7% | runs/slice_08, scripts/hold_share.py | met |
| SLVT at most 28% of cells (slice) | 16.7% | scripts/vt_share.py on the routed slice, RTL 2ec42a4 | met |
| Longest scan chain within 3% of the mean | slice segments 4 x 1,025 flops; top segments not stitched | floorplan check, CI | open |
| Static IR drop under 3% at 1.25 times peak (the project's own check, both levels) | not measured | | open |
| Idle cell power at most 14% of full load | not measured | | open |
| Clock skew 100 ps across both levels | not measured (no top tree) | | open |
| MBIST simulation on the final netlists | not run (no final top netlist) | | open |
| DRC and LVS | slice passes both (DRC on 63 of 315 windows, no rule beyond a stock block's; LVS traces metal to every pin, macros as black boxes); top not built | slice sign-off, RTL 2ec42a4 | met for the slice |

The open items stand in signoff/pending with their figures. What is known to
stand in the way:

* The combinational chains need about 154 ps a hop against the plan's 114 ps,
  so a row of four slices does not fit one cycle at the top (doc/design_review.rst,
  row 23). This is an architecture change still to be made.
* The top's own logic is 80,781 cells against a ceiling of 51,000. The
  sixteen-entry read buffer that hides a refused read, and the row queues in
  front of the chains, are most of it (runs/rtl_01_top_area.rst).
* CI takes about 45 minutes on a clean clone, against an aim of 20, of which
  the top's early sign-off takes 32 (its shift mode traces every port bit on
  its own).

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs, in two groups side by side at four threads each: the sign-off
command's lock, design, bench, coverage and mutant checks on the top and lock,
design and bench on the slice; and the slice flow through placement with its
placement checks, the floorplan and scan check (and its failing case), the
SLVT share check (and its failing case), equivalence of the placed slice with
the RTL, the slice's early sign-off, the slice's timing views, the top's
synthesis and the top's early sign-off. It ends with a line `ci: N passed, N
failed`.

| target | what it does |
|---|---|
| `make slice-synth`, `slice-place`, `slice-cts`, `slice-route`, `slice-final` | the slice from RTL to GDS, stage by stage |
| `make slice-abstract`, `slice-views` | the slice's LEF and its timing views, one corner a session |
| `make top-synth`, `top-place`, `top-early` | top synthesis, placement with the slices as hardened blocks, early sign-off |
| `make model` | the two protocol models (outside CI) |
| `make check-floorplan`, `check-vt-share`, `slice-hold-share` | the project's own checks of the placed or routed slice |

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
