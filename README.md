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

**The design is not signed off.** Both levels go from a clean checkout to
GDS with `make signoff`. The slice (`pbuf_slice`) ran its whole sign-off and
passes every check but two: the port clock skew (50.7 ps against 41.7 ps)
and the record of its figures. The top (`pbuf`) misses setup and hold by
tens of picoseconds and its size ceiling, and its whole sign-off does not fit
this machine: the command's own process reached 45.6 GB of the 47 GB and the
kernel killed it after nine checks had reported. A second run of the
layout checks in a smaller group reported rtl and the VDD drop and finished
most of its timing sessions before the disk filled; DRC (652 windows, about five hours) and LVS
(over 33 GB alone) did not run (the verdicts are listed below the table). The RTL is frozen at fab24cb (runs/rtl_03). One change
came after it, asked for by the four-state reset check: 778761c
(`m_axis_tlast` known after reset). A second one (976f300, a register array
that the sign-off reader took for a memory) was reverted, because it made the
CI's mutant check run far longer.

Figures come from these runs unless a row says otherwise:

* Slice: the whole sign-off of `make signoff` on a clean clone of 1cad666,
  which rebuilt the slice from RTL. The slice's files have not changed since
  (its netlist rebuilt at 4ced365 is identical).
* Top: the layout, hand-off views, own checks and whole sign-off of a clean
  clone of 4ced365 (`make top-synth` to `top-final`, `top-views`,
  `top-scan-order`, the own checks, then `signoff run`), with the slice
  rebuilt in that clone. `make top-views` wrote the hand-off views there
  (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC). The first `make
  signoff` run stopped its top half
  when three faults turned up in it (chain order, `m_axis_tlast`, the scan_in
  cut in flat timing), which the three commits up to 4ced365 fixed. Two
  later commits change what that layout was built from: 18dcdfa (no scan
  segment ends on a synchronizer's first stage; its placement was checked,
  not signed off), and 976f300 with its revert, which leave the RTL as it
  was.

Each row names the run that made its figure and the commit it ran on. Runs
are recorded in runs/ (runs/runs.csv and one .rst per run that decided
something). Open items, with their figures and causes, are in
signoff/pending.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Ingress rate, 65-byte packets: at most 2.0 cycles a packet | 2.000 | top bench (sign-off `--only` run), RTL 778761c | met |
| Egress rate, 65-byte packets: at most 2.0 cycles a packet | 2.000 (2.000 with random destinations and completion order) | same | met |
| Drops in the sustained workload: 0 | 0 | same | met |
| Egress latency, last completion beat to first beat: at most 11 cycles | 9 | same | met |
| Coverage: 90% of lines and branches | top: check passes at 778761c (99.79% of lines, 99.02% of branches at aa52a5d); slice 99.6% and 99.2% | top `--only` run; slice whole sign-off, 1cad666 | met |
| Mutants: 26 of 30, and 14 of 20 in control logic | top 27 of 30 and 16 of 20; slice 26 of 30 and 19 of 20 | top `--only` run, 778761c; slice whole sign-off, 1cad666 | met |
| Slice size: about 24,000 cells (CHUNKS 32 to 64) | 19,819 cells at CHUNKS = 64 | slice whole sign-off, 1cad666 | under plan; 64 is the largest accepted CHUNKS |
| Top size: locked ceiling 51,000 logic cells at synthesis | 57,392 cells | top sign-off size check, 4ced365 | missed |
| Setup at SS, TT, FF in every mode (slice) | +16.4, +51.3, +67.2 ps | slice whole sign-off, 1cad666 | met |
| Hold at SS, TT, FF (slice) | +14.7, +13.7, +10.1 ps | same | met |
| Port clock skew (slice, 5% of the period) | 50.7 ps against 41.7 ps | same | missed |
| Clock pin slew at TT: at most 60 ps (slice) | 26.4 ps | same | met |
| Static IR drop, slice share 0.4% | 0.31% | same | met |
| DRC and LVS (slice) | pass (0 judged markers), pass | same | met |
| Setup and hold after routing (top), every mode, SS, TT, FF | setup -52.6 ps at SS (egress request gate enables), met at TT and FF; hold -40.8, -35.6 and -34.8 ps (splitter inputs `arrive_last_byte`); shift hold -8.5 ps at FF | sign-off timing sessions, 4ced365 (runs/top_06) | missed |
| Flat timing over both levels, every mode, SS and FF (own check) | func SS setup -42.9 ps, hold -30.4 ps at SS and -26.5 ps at FF; shift hold -1.3 ps (SS), -8.4 ps (FF) | own-timing, 4ced365 | missed |
| Clock skew across all registers of both levels: 100 ps | 86.0 ps at SS, 51.2 ps at FF | own-timing, 4ced365 | met |
| Longest scan chain within 3% of the mean (32 chains) | 1,741 to 1,768 flops, 0.80% over the mean | own-timing, 4ced365 | met |
| Scan shift through all 32 chains on the routed netlists | passes | own-netlist, 4ced365 | met |
| No control output unknown after reset (four-state) | 43 outputs known | own-netlist, 4ced365 | met |
| MBIST run on the final netlists | BENCH PASS | own-netlist, 4ced365 | met |
| Idle cell power at most 14% of full load | 9.32% (19.7 mW idle, 211.5 mW at full load) | own-power, 4ced365 | met |
| Static IR drop under 3% at 1.25 times peak, both loads | 3.86% (VDD) and 3.61% (VSS) under the workload, 2.79% and 3.23% under MBIST; 6.82%, 6.01%, 5.75% and 5.06% before the wider M8 and M9 grid | own-power, 4ced365 | missed on three of four |
| Hold buffers under 10% of cell area | slice 4.1%, top 9.8% (17,233 buffers) | slice checks and top-hold-share, 4ced365 | met |
| SLVT at most 28% of cells (slice) | 18.5% | slice checks, 4ced365 | met |
| Utilization 54% (slice and columns) | slice 56.7%; west column 29.8%, east 25.6% | own-timing, 4ced365 | slice missed |
| Top sign-off in every mode | see below: the run's own process was killed at 45.6 GB | runs/top_06, 4ced365 | not signed off |

Top sign-off on 4ced365, as far as it came (runs/top_06):

    PASS  lock, design, placement, grid, power
    OPEN  size         57,392 cells (at most 51,000)
    FAIL  structure    only the pending row for penable, which is now read
    FAIL  crossings    u_sync_ready.stage1 feeds scan_lockup_apb (18dcdfa)
    FAIL  equiv        only the pending row for the slices' scan_in pins
    OPEN  rtl          a register array read as a memory (passes packed, 976f300)
    a later --only run, stopped at 38 minutes when the disk filled; the worst
    slacks of its finished timing sessions:
      func, capture, mbist  setup -52.6 ps SS, +121.8 ps TT, +176.1 ps FF
                            hold  -40.8 ps SS, -35.6 ps TT, -34.8 ps FF
      shift                 hold  -1.7 ps SS, -7.9 ps TT, -8.5 ps FF
    OPEN  ir           VDD drop 2.159% (at most 2%), 15.1 mV at the west edge;
                       VSS stopped
    stopped: slack (sessions above), electrical, corners, parasitics, routing
    not run: drc, lvs (machine too small), gatesim, clocks, sdc, constrained,
             exceptions (the early run of this SDC passes the last three);
             bench, coverage, mutants (their --only run on 778761c passes)

The slice's whole sign-off (1cad666):

    SIGNOFF FAIL pbuf_slice (not signed off): 26 passed; failed: clocks, record
    fail port_skew/func/SS/clk: 0.050734 ns (at most 0.041665)

What stands in the way, in short:

* Top hold and setup. The top's clock reaches its registers about 850 ps
  after the pin at SS, and the 5% derate on the part of it that a port's
  reference and a slice's pin do not share costs the stream and cluster
  inputs 50 to 100 ps of hold, which buffers pay for today (17,233 of them,
  9.8% of the top's cell area). Setup misses sit on the egress request
  gates' enables (runs/top_05, runs/top_06).
* Top size: 57,392 cells against 51,000, which needs the payload stored
  unrotated (runs/rtl_02, runs/rtl_03).
* IR at 1.25 times peak: 3.86% against 3%, after the wider M8 and M9 grid
  halved the top's share.
* The top's whole sign-off needs more than this machine's 47 GB, DRC about
  five hours, and LVS over 33 GB alone. The slice hops, drawn as special
  wires, have no extracted parasitics, and gate-level runs of the top stop on
  slice assertions that are checked before the first reset (runs/top_04).
* Slice: port clock skew (50.7 ps against 41.7 ps), and utilization 56.7%
  against 54%.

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
failed`. On a clean clone of 666ef9f with an empty HOME it took 32 minutes
(ci: 6 passed, 1 failed: the top's early sign-off found the 32 `scan_in`
ports unconstrained, which 4ced365 fixed). A second rehearsal, on 26fff93,
passed the other six steps; its early sign-off was stopped by the memory
guard of the top's sign-off, and run again on its own in the same clone it
passed (sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3, 18 minutes).

`make signoff` (scripts/signoff.sh) takes both levels from a clean checkout to
GDS, runs the sign-off command whole on each, writes the hand-off views and
runs the project's own checks with their failing cases, then prints one line
a step. The slice's sign-off runs beside the top's layout and own checks, and
the top's sign-off runs last, alone. It ran on a clean clone of 1cad666: the
slice's half finished (its sign-off took 66 minutes at four threads), and
the top's half was stopped after its own checks had found three faults,
fixed in the commits up to 4ced365. The top's half was then run step by
step on a clean clone of 4ced365. The top's whole sign-off does not fit this
machine: the command's own process grew to 45.6 GB and the kernel killed it
after nine checks had reported (signoff/pending, runs/top_06).

| target | what it does |
|---|---|
| `make slice-synth`, `slice-place`, `slice-cts`, `slice-route`, `slice-final` | the slice from RTL to GDS, stage by stage |
| `make slice-abstract`, `slice-views`, `slice-views-routed`, `slice-timing` | the slice's LEF and timing views (one corner a session), from the clock tree or the routed database; routed timing |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-early` | the top from synthesis to GDS with the slices as hardened blocks; early sign-off |
| `make top-views`, `top-scan-order` | hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) and the scan chain order file |
| `make signoff` | everything above, whole sign-off on both levels and the project's checks |
| `make sta-checks`, `netlist-sims`, `idle-power-share`, `ir-drop-peak` | the project's own checks on the routed layouts; each has a `-bad` target that must fail |
| `make check-floorplan`, `check-vt-share`, `slice-hold-share`, `top-hold-share` | the project's own checks of the placed or routed slice, and the top's hold-buffer share |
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
