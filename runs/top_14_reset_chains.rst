Top: reset chains for the crossings check, one new layout and a whole sign-off
==============================================================================

The layout of 89c44f9 (runs/top_13) failed sign-off's crossings check on
the core reset scheme: the reset controller's release marker
(u_reset.released) and the APB side's ready flag (u_reset.core_ready) are
cleared by the reset synchronizer's output, so the raw reset reaches them,
and the scheme takes each for the first stage of a chain, which may feed
one flop of its own clock and nothing else. The marker fed the eleven
output flops, and the ready flag the pclk synchronizer.

Mend (13829a6)
--------------

Each of the two now ends a two-flop chain whose first flop feeds it alone:
release1 then released, and ready1 then core_ready, all four cleared by
the synchronizer's output. The ready flag's second flop still waits for
stage2 of the pipeline, so that it rises at the edge at which core_rst_n
rises; stage2 is named as a gate of the rst_n entry in the top's sign-off
configuration. No edge moves: the outputs and the ready flag rise at the
fifth clk edge after rst_n rises (the third in test mode), the port gates
fall at edge 3 and the units reset at edge 4 after rst_n falls, and the
ready flag falls at once. The reset block's hand placement takes the two
new flops. The slice is unchanged.

Before the layout: the control units' bench (`make ctrl-unit`) PASS with
293,219 checks, including its edge counts of the reset pipeline, and
sign-off's bench (`--only bench`) 15 of 15.

Layout
------

`make top-synth top-place top-cts top-route top-final top-views
top-scan-order TOP_THREADS=8` in the existing build folder, 15:10 to 15:33
(23 minutes). Synthesis gave 58,830 cells (58,652 in sign-off's count
without buffers and ties). The threshold-voltage ECO moved 16 cells (setup
5.97 to 10.85 ps, hold 12.47 to 10.95 ps in the flow's own timing). The
router left 0 violations. The chains hold 1,741 to 1,769 flops (mean
1,754.1); scan/pbuf_chains.txt was written again (57740ce) and the layout
picture drawn again (65a1408).

Own checks on the new layout
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - 89c44f9
     - 57740ce
   * - flat timing, func setup at SS / hold at FF (ps)
     - +2.00 / +7.84
     - +5.21 / +8.78
   * - skew over flops and SRAM clock pins, SS / FF (ps)
     - 82.8 / 48.1
     - 89.1 / 48.2
   * - scan chains, flops
     - 1,741 to 1,769
     - 1,741 to 1,769 (0.85% over the mean)
   * - scan shift on the netlists, four-state reset, netlist MBIST
     - pass, 43 known, pass
     - pass (32 chains), 43 known, pass
   * - hold buffers (share of cell area)
     - 1.7% (3,138 buffers)
     - 3.7% (7,608 buffers, 513.4 um2)
   * - utilization at the first global placement: slice, west, east
     - 53.6%, 26.5%, 23.8%
     - 53.6%, 26.5%, 23.8%
   * - router rule and wiring check
     - 0 and 0
     - 0 and 0
   * - idle standard-cell power share
     - not run (9.08% on a28365b)
     - 8.49% (17.504 mW idle, 206.259 mW at full load)
   * - IR drop at 1.25 times peak, worst of both loads and rails
     - not run (2.42% on a28365b)
     - 2.42% (MBIST, VSS: top 11.50 mV and slice 5.43 mV); workload
       1.97% VDD and 2.28% VSS, MBIST 2.16% VDD
   * - SLVT share of the top's cells
     - not read (18.6% on a28365b)
     - 11.2% of 84,541 cells (scripts/vt_share.py on the final DEF)

The hold buffers doubled against 89c44f9 while the hold slack stayed; the
share stays far under its 10% limit, and the cause was not looked into.

CI on a clean clone of 65a1408 with an empty HOME, beside the sign-off run
(and at a lower priority): ci: 7 passed, 0 failed, 57.5 minutes.

Sign-off
--------

Sign-off 1.6d on 57740ce, whole, `signoff run -j 12 signoff/pbuf.toml
--record`, from 15:36, in the default folder (memory never fell below
6.8 GB available). What had ended by the landing::

    PASS  lock, structure (7 of 7), design (14 of 14), placement (4 of 4),
          bench (15 of 15), equiv (6 of 6), coverage (3 of 3), grid (7 of
          7), gatesim (20 of 20), rtl (6 of 6), mutants (2 of 2), power (5
          of 5), macros (7 of 7), lvs (7 of 7), parasitics (3 of 3),
          electrical (25 of 25), slack (96 of 96), corners (17 of 17), ir
          (2 of 2), routing (6 of 6, at 6,345 s)
    OPEN  size         1 of 2 items passed
            fail cells: 58652 cells (at most 51000), buffers and ties aside
    OPEN  drc          3 of 4 items passed, 9540 s
            fail rule/M4.W.3: 16848 of 'M4 vertical width may not be an
            even integer multiple of its minimum width' ... ; stock blocks
            have none [open: tool: ...]
    FAIL  crossings    18 of 19 items passed, 533 s
            fail pending/reset/rst_n: nothing fails under the pending row
            pbuf:crossings:reset/rst_n: remove the row

The worst slacks in the timing check's tables: func setup +13.0 ps at SS
(cluster 5's receive data into slice 5), +128.8 ps at TT, +169.4 ps at FF;
hold +19.6, +18.1 and +6.1 ps (`s_axis_tkeep[59]` at FF); shift setup
+4,155 ps at SS, hold +12.3 ps at FF. The IR check's analysis logs print
1.58% (11.0 mV) on VDD and 1.91% (13.3 mV) on VSS.

The crossings row was removed (038d188), and `signoff run -j 2
signoff/pbuf.toml --only crossings` on the same layout passed: 18 of 18,
reset/rst_n included.

The clock group did not end. After 3 h 45 min each mode's port audit at
SS had searched about 4,900 of the 5,485 ports once (the first of its two
passes) in func, capture and mbist, and 68 in shift; at 20:14 func had
searched 5,413 ports in the first pass and 182 in the second. In the run of 5383f3e (runs/top_12) the audits ended within
3 h 40 min; here they ran beside DRC (until 9,540 s), the own checks and a
CI rehearsal, and went at about 30 ports a minute against about 56 there.
The run was stopped before the landing, so levels, goals and the record
were not judged either and runs/signoff.csv keeps the figures of
5383f3e.

An early run on the routed DEF (`signoff run -j 4 signoff/pbuf.toml
--early build/pbuf/final.def`, its own folder), started at 19:15 to judge
sdc, constrained and exceptions with ideal clocks, passed lock and the tap
rule; its port audits had ended in func, capture and mbist by 19:49, but
the one in shift had not ended at 20:15 (about a third of its lines
written), so it too was stopped before the landing with no verdict on
those checks. In earlier sessions the same early run took 27 to 63
minutes.

Next: on this layout, run the clock group first and alone
(`--only clocks,sdc,constrained,exceptions`, its own folder), with nothing
else on the machine, then levels, goals and the record.

