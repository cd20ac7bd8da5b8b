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
sign-off on 0bead4e ended in SIGNOFF PASS (27 checks, runs/slice_14). The
top `pbuf` has no whole run. Its checks ran on the layout of c8a7b48 in
groups (`--only` runs, none of which is a sign-off). Its open items are the
size ceiling (58,379 cells against 51,000), sign-off's routing check (5,717
markers where the top's wires meet the slices' edges) and the router's own
check (8 violations), DRC, LVS and the clock, SDC, constraint and
exception checks, which this machine cannot finish at the top's size, and
the record that only a whole run writes. Setup and hold are met in every mode at SS, TT and
FF, both by sign-off's timing group and by the project's flat timing over
both levels. The RTL is frozen at fab24cb (runs/rtl_03); the changes after
it are 778761c (`m_axis_tlast` known after reset) and b15f8b9 (the return
arbiter's request registers on a plain enable, asked for by sign-off's
setup miss on their clock gates' enables, -52.6 ps). ea0c97a holds the
simulation-only checks of the slice, the splitter and its row queues off
until the first reset, asked for by the gate-level runs; it leaves the
netlists as they were.

Figures come from these runs unless a row says otherwise:

* Slice: the whole sign-off of 0bead4e (`signoff run -j 4
  signoff/pbuf_slice.toml --record`), on the slice built in this checkout
  from RTL to GDS and its routed views (`make slice-final
  slice-views-routed`). The slice's files are unchanged since.
* Top: run h of runs/top_07, the layout of c8a7b48 (`make top-synth`
  to `top-final`, then `top-views` and `top-scan-order`), the project's own
  checks on it, and sign-off's `--only` groups on it. c8a7b48 changed only
  the routing stages; synthesis and placement are those of 0bead4e.
  Later commits change no RTL, constraint or flow file: 34d352e changes the
  idle power check's reading of activity, 2277ae2 adds the router checks to
  `make signoff`, and the rest are records and the pending list.

Each row names the run that made its figure and the commit it ran on. Runs
are recorded in runs/ (runs/runs.csv and one .rst per run that decided
something). Open items, with their figures and causes, are in
signoff/pending.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Ingress rate, 65-byte packets: at most 2.0 cycles a packet | 2.000 | top `--only bench,goals` run (goals 3 of 3), c8a7b48 | met |
| Egress rate, 65-byte packets: at most 2.0 cycles a packet | 2.000 (2.000 with random destinations and completion order) | same | met |
| Drops in the sustained workload: 0 | 0 | same | met |
| Egress latency, last completion beat to first beat: at most 11 cycles | 9 | same | met |
| Coverage: 90% of lines and branches | top: 99.79% of lines, 99.05% of branches; slice 99.62% and 99.25% | CI rehearsal on a clean clone of 074f3bc (`--only lock,design,bench,coverage,mutants`); slice whole sign-off, 0bead4e | met |
| Mutants: 26 of 30, and 14 of 20 in control logic | top 27 of 30 (90%) and 17 of 20 (85%); slice 26 of 30 (86.7%) and 19 of 20 | same CI rehearsal, 074f3bc; slice whole sign-off, 0bead4e | met |
| Slice size: about 24,000 cells (CHUNKS 32 to 64) | 19,819 cells at CHUNKS = 64 | slice whole sign-off, 0bead4e | under plan; 64 is the largest accepted CHUNKS |
| Top size: locked ceiling 51,000 logic cells at synthesis | 58,379 cells (buffers and ties aside) | top sign-off size check, c8a7b48 | missed |
| Setup at SS, TT, FF in every mode (slice) | +8.7, +48.7, +65.9 ps | slice whole sign-off, 0bead4e | met |
| Hold at SS, TT, FF (slice) | +20.3, +16.9, +8.5 ps | same | met |
| Port clock skew (slice, 5% of the period) | 17.0 ps against 41.7 ps | same | met |
| Clock pin slew at TT: at most 60 ps (slice) | 27.6 ps | same | met |
| Static IR drop, slice share 0.4% | 0.31% | same | met |
| DRC and LVS (slice) | pass (0 judged markers), pass | same | met |
| Setup and hold after routing (top), every mode, SS, TT, FF | 96 of 96 items pass: setup and hold in func, shift, capture and mbist at SS, TT and FF | sign-off timing group, c8a7b48 | met |
| Slew, capacitance, fanout (top) | 25 of 25 items pass | same | met |
| Flat timing over both levels, every mode, SS and FF (own check) | func setup +5.21 ps at SS, hold +19.02 ps at SS and +10.12 ps at FF; shift hold +19.02 ps (SS), +10.12 ps (FF) | own-timing, c8a7b48 | met |
| Clock skew across all registers of both levels: 100 ps | 89.9 ps at SS, 52.1 ps at FF | own-timing, c8a7b48 | met |
| Longest scan chain within 3% of the mean (32 chains) | 1,741 to 1,769 flops, 0.85% over the mean | own-timing, c8a7b48 | met |
| Scan shift through all 32 chains on the routed netlists | passes | own-netlist, c8a7b48 | met |
| No control output unknown after reset (four-state) | 43 outputs known | own-netlist, c8a7b48 | met |
| MBIST run on the final netlists | BENCH PASS | own-netlist, c8a7b48 | met |
| Idle cell power at most 14% of full load | 8.52% (17.5 mW idle, 205.4 mW at full load) | own-power, c8a7b48 | met |
| Static IR drop under 3% at 1.25 times peak, both loads | workload 2.03% (VDD) and 2.28% (VSS), MBIST 2.15% and 2.42% (3.86%, 3.61%, 2.79% and 3.23% on 4ced365) | own-power, c8a7b48 | met |
| Static IR drop, top share 2% (sign-off) | VDD 1.576%, VSS 1.907% (VDD 2.159% on 4ced365) | sign-off ir, c8a7b48 | met |
| Hold buffers under 10% of cell area | slice 2.9% (1,666 buffers), top 3.1% (6,251 buffers, 429.5 um2) | slice-hold-share and top-hold-share, c8a7b48 | met |
| SLVT at most 28% of cells | slice 18.7% placed and 24.4% routed, top 11.7% routed (`scripts/vt_share.py` on the final DEFs) | check-vt-share (slice, 0bead4e) and scripts/vt_share.py on the final DEFs (c8a7b48) | met |
| Utilization 54% (slice and columns) | slice 56.9%; west column 29.2%, east 25.7% | own-timing, c8a7b48 | slice missed |
| Router rule and wiring check (own stand-in for DRC and LVS opens) | slice 0 and 0; top 8 M5 spacing violations, 0 wiring faults | route-checks, c8a7b48 | top missed |
| Top sign-off in every mode | see below | sign-off groups, c8a7b48 | not signed off |

The top's sign-off on c8a7b48, by groups (`signoff run signoff/pbuf.toml
--only ...`, each with its own `--out`):

    PASS  lock, design, bench, coverage, mutants   CI rehearsal on 074f3bc
    PASS  slack (96 of 96), electrical (25 of 25), corners, parasitics
    PASS  structure, equiv, placement, macros, grid, power, levels
    PASS  gatesim (24 of 24), bench and goals (3 of 3)
    all items pass: rtl, crossings, ir (VDD 1.576%, VSS 1.907%, at most 2%);
          each run failed only on its old pending row, since removed
    OPEN  size      58,379 cells (at most 51,000)
    OPEN  routing   5 of 19 items: 5,717 markers at the slices' edges between
                    top wires and the slice abstract that sign-off reads
    stopped: clocks, sdc, constrained, exceptions (after 2 h 33 min at two
             cores: timing sessions about an hour, the func audit at SS
             58 minutes, the shift audit 33 minutes in and unfinished)
    stopped: drc (12 of 652 windows in 6 minutes at six cores)
    stopped: lvs (33 GB in two minutes after 16 minutes of preparation;
             stopped with 3.4 GB of 47 GB left)
    not run: record (written by a whole run only)

The slice's whole sign-off (0bead4e):

    SIGNOFF PASS pbuf_slice: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

What stands in the way, in short:

* Top size: 58,379 cells against 51,000, which needs the payload stored
  unrotated (runs/rtl_02, runs/rtl_03).
* Top routing: the router leaves one M5 spacing violation in each slice
  copy, where the top's wire reaches `cl_tx_data[156]` inside the slice
  abstract's obstruction at the slice's outer edge (runs/top_07).
* DRC and LVS of the top: DRC cuts the top into 652 windows, about
  five and a half hours on this machine, and was stopped; LVS took 33 GB in two minutes
  and was stopped before it exhausted the machine's 47 GB. The router's rule
  and wiring checks stand in and fail on the 8 violations above.
* Top routing at the slice edges: the top's router reads a slice abstract
  with its edge strips opened for pin access, and sign-off's routing check
  reads the hand-off abstract, which blocks every occupied layer; the two
  disagree at 5,717 places along the slice edges (signoff/pending).
* Slice utilization 56.9% against 54%.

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
failed`. On a clean clone of 074f3bc with an empty HOME (`env -i
PATH=/usr/bin:/bin HOME=... CI=true bash .ci/run`) it took 30.4 minutes and
ended `ci: 7 passed, 0 failed`; the top's function checks took 17 minutes
of it and its early sign-off 21. The commits after 074f3bc change no file
that CI reads but the pending list, which none of its checks judges.

`make signoff` (scripts/signoff.sh) takes both levels from a clean checkout to
GDS, runs the sign-off command whole on each, writes the hand-off views and
runs the project's own checks with their failing cases, then prints one line
a step. The slice's sign-off runs beside the top's layout and own checks, and
the top's sign-off runs last, alone. It ran whole on a clean clone of
1cad666 (runs/top_06). This round ran its steps one by one in this
checkout's build instead: the slice from RTL to GDS and its whole sign-off,
the top from synthesis to GDS, the hand-off views, the chain order, the own
checks and their failing cases, and the top's sign-off in groups, since its
whole run does not fit this machine: at 4ced365 the command's own process
grew to 45.6 GB and the kernel killed it (runs/top_06).

| target | what it does |
|---|---|
| `make slice-synth`, `slice-place`, `slice-cts`, `slice-route`, `slice-final` | the slice from RTL to GDS, stage by stage |
| `make slice-abstract`, `slice-views`, `slice-views-routed`, `slice-timing` | the slice's LEF and timing views (one corner a session), from the clock tree or the routed database; routed timing |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-early` | the top from synthesis to GDS with the slices as hardened blocks; early sign-off |
| `make top-views`, `top-scan-order` | hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) and the scan chain order file |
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
