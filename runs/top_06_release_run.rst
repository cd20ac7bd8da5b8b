Release run: make signoff, and the top on 4ced365
=================================================

``make signoff`` ran on a clean clone of 1cad666 at four threads. Its slice
half rebuilt the slice from RTL (6 minutes) and ran the slice's whole
sign-off (66 minutes) beside the top's layout (21 minutes) and the top's own
checks. Those checks found three faults, so the top half was stopped before
its sign-off:

* ``make top-scan-order`` stopped with ``net net14161: 0 chain elements
  found``: hold repair had put an ``HB1xp67`` between two of the slice's scan
  flops, and the tracer followed only BUF and INV cells (fixed in 43996f9).
  The scan shift simulation then read the old chain file and failed.
* The four-state reset check failed on ``m_axis_tlast``, unknown until the
  first packet since the output register became gated (fixed in 778761c).
* Flat timing failed on ``set_false_path: no path can end at
  u_slice0/scan_in[3]``: in the flat netlists a slice pin is no endpoint
  (fixed in 4ced365, which names the lockup latches instead).

The top half then ran step by step on a clean clone of 4ced365, with the
slice rebuilt there (its netlist is identical to the first run's): layout,
hand-off views, chain order, own checks and the whole sign-off.

Slice
-----

::

   SIGNOFF FAIL pbuf_slice (not signed off): 26 passed; failed: clocks, record
   fail port_skew/func/SS/clk: 0.050734 ns (at most 0.041665), ig_beat_valid_q$_SDFF_PP0_/CLK
        at 0.278, mean 0.3288; 24 of 1829 port registers over
   fail synth_cells: 19819, recorded as 18942 (within 379)  [and four more figures]

Setup +16.4, +51.3, +67.2 ps and hold +14.7, +13.7, +10.1 ps at SS, TT and
FF; clock pin slew 26.4 ps; IR 0.31%; DRC and LVS pass; mutants 26 of 30 (19
of 20 in control logic); utilization 56.7%. The port skew comes from the
free-running front end's registers (``ig_beat_valid_q``), clocked 51 ps
ahead of the mean; run 12's layout had 37.2 ps. The record fails because
runs/signoff.csv holds run 11's figures, which this round's RTL moved.

Top layout
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 4ced365
   * - Synthesis
     - 57,522 cells (sign-off counts 57,392)
   * - Setup at SS, layout tool's timing
     - -55.5 ps, TNS -0.22 ns (egress request gate enables, from
       ``u_egress.u_arbiter.g_request[4].u_gate``)
   * - Hold at FF, layout tool's timing
     - -33.8 ps (``u_splitter.arrive_last_byte``, slices' ``cl_tx_ready``)
   * - Hold buffers
     - 17,233, 9.8% of the top's cell area
   * - Global-route congestion, router violations left
     - 4,312, 12
   * - Scan chains
     - 32 of 1,741 to 1,768 flops (0.80% over the mean), by clock group

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (both netlists, every slice's parasitics)
     - fail: func SS setup -42.9 ps (TNS -77 ps), hold -30.4 ps at SS and
       -26.5 ps at FF; shift hold -1.3 ps (SS) and -8.4 ps (FF)
   * - flat skew (100 ps)
     - pass: 86.0 ps at SS, 51.2 ps at FF
   * - chain balance (3%)
     - pass: 0.80%
   * - utilization (54%)
     - slice 56.7% (fail), west column 29.8%, east column 25.6%
   * - top hold-buffer share (10%)
     - pass: 9.8%
   * - scan shift, four-state reset, MBIST on the netlists
     - pass: 32 chains, 43 outputs known after reset, BENCH PASS
   * - idle power share (14%)
     - pass: 9.32% (19.7 mW idle, 211.5 mW at full load); it was 36.8%
       before the clock gates of aa52a5d
   * - IR at 1.25 times peak (3%)
     - fail: 3.86% (VDD) and 3.61% (VSS) under the workload, 2.79% and
       3.23% under MBIST; the top's share fell from 43.7 mV to 23.0 mV with
       the wider M8 and M9 grid

The power check was stopped once by the memory guard of the sign-off run
below and run again to its end.

Top sign-off
------------

``signoff run -j 3 signoff/pbuf.toml`` alone on the machine (47 GB) with the
power check beside it: the command's own process grew to 45.6 GB, and the
kernel killed it 34 minutes in (``Out of memory: Killed process 8811
(python3) ... anon-rss:45581532kB``). Until then::

   PASS  lock, design, placement, grid, power
   OPEN  size         57,392 cells (at most 51,000)
   FAIL  structure    only the pending row for penable, which is now read
   FAIL  crossings    u_sync_ready.stage1 feeds scan_lockup_apb (and a pending row)
   FAIL  equiv        only the pending row for the slices' scan_in pins

The crossing fault is the one that runs/top_04 found: the APB run of the
scan chains ended on a synchronizer's first stage. 18dcdfa keeps first
stages off the ends of runs and segments; a placement of it (run d) feeds
``scan_lockup_apb`` from ``u_regs.u_bridge.prdata[14]``.

A second run, ``--only slack,electrical,corners,parasitics,routing,rtl,ir``
at four threads, ended after 38 minutes when the disk filled (``OSError:
[Errno 28] No space left on device``; build folders of earlier rounds were
then removed). It had reported rtl (below) and IR on VDD, 2.159% against
the top's 2% (15.1 mV at ``input2275``, 1.4 um from the west edge); IR on
VSS, routing, corners, parasitics, slack and electrical stopped on the full
disk, the timing checks in their mbist FF session. The worst slacks of the
timing sessions that had finished were::

   func, capture, mbist  setup -52.6 ps SS  (u_egress.u_arbiter.g_request[4].u_gate.u_icg/ENA)
                               +121.8 ps TT, +176.1 ps FF
                         hold  -40.8 ps SS, -35.6 ps TT, -34.8 ps FF
                               (u_splitter.arrive_last_byte[3]$_DFF_P_/D)
   shift                 hold  -1.7 ps SS, -7.9 ps TT, -8.5 ps FF

The setup misses are the egress request gates' enables, which reach a gate
that sees its clock about 300 ps before the registers below it. The hold
misses are the stream inputs and the slices' cluster inputs, whose budgets
count from the mean register arrival, with 5% derate on each side of an
850 ps tree. In the layout tool's own check no pin exceeds its slew limit,
and the slices' ``scan_out[2]`` reads 102 ps (504 ps before 666ef9f).

The rtl check stopped in its reader on ``u_egress.u_arbiter.request``, an
unpacked array whose eight entries have a clock gate each, which the reader
took for one memory with eight write clocks (``$mem_v2``). 976f300 packs
it, and ``--only rtl`` on a synthesis of 976f300 proves every point (6 of 7
items, the seventh being the pending row). It was reverted, because without
a memory cell the mutant check proves every survivor and the CI's function
checks ran over 16 minutes longer; the rtl check stays open.

Not run on this layout: drc (652 windows, about five and a half hours at
four cores, runs/top_04), lvs (its step alone grew past 33.7 GB on the
layout of bf2630f), gatesim (on bf2630f every random-start run stopped on a
slice assertion that is checked before the first reset), mutants, coverage
and bench at whole-run level (their ``--only`` run on 778761c passes), and
clocks, sdc, constrained and exceptions (their port audit took 50 minutes for
a fifth of the ports on bf2630f; the early run on 4ced365's SDC passes all
three).
