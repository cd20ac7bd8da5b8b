Top: the repaired RTL laid out and signed off in groups
=====================================================

Seven faults were found by driving the top's ports against the interface and
by a review of its constraints, and were mended in one new top layout. The
slice's RTL and layout are unchanged. The top was laid out once, at 40e8901
(`make top-synth top-place top-cts top-route top-final top-views
top-scan-order TOP_THREADS=8`, 09:51 to 10:11), and sign-off ran on it at
89c44f9 in groups of its own, side by side, because a whole run (about
3 h 40 min) would not have ended in the session.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Bench case, before and after
   * - A first chunk could go to its header's row when the only slice with
       free chunks had eight pops in flight (the allocator's loop is nine
       cycles at the east end, not eight). Header and tail words then
       entered one row together, and the row queue overflowed.
     - A first chunk is searched only in the row opposite its header.
       Admission drops a packet whose first chunk no slice of that row can
       open in time, counting the grants that the allocator's candidates
       do not show yet, and a packet that may need a second chunk while a
       slice would have seven in flight. Both rules are listed in the
       interface, Ingress stream.
     - first_chunk: on a8fce5a 36 of 40 one-beat packets admitted, 22
       against the in-flight rule, then the south queue's assertion and two
       admitted packets lost; now 32 of 40 admitted (eight, then two
       dropped), 0 against the rule, no assertion
   * - Packets with payload needed five openable chunks whatever RESERVE.
     - The fixed floor and the openable total are gone; the rule above
       counts the grants in flight.
     - reserve_floor: on a8fce5a a packet dropped with 4 chunks free at
       RESERVE 3, and 508 of 512 admitted at RESERVE 1; now both pass
   * - MBIST never started under steady traffic, because the splitter's
       idle flag counted the beats of dropped packets.
     - idle counts admitted work only.
     - mbist_traffic: on a8fce5a still busy 3,514 cycles after the start;
       now done within the case's bound of 3,500 cycles
   * - An APB write executed just before a core reset answered without
       pslverr after the third pclk edge.
     - The answer also looks at the synchronized ready flag.
     - apb_reset: 9 to 18 errors a seed before, none now
   * - s_axis_tready and m_axis_tvalid fell asynchronously at rst_n.
     - The synchronizer's output goes through two plain clk flops; the
       port gates fall at edge 3 and the units reset at edge 4.
     - reset_handshake: "changed 0.592 ns after the last rising clk edge"
       before, passes now
   * - The TAP synchronized the 18 MBIST status bits one by one.
     - The word is handed across whole with a request and an answer.
     - the unit bench's TAP status case with a synchronizer model: 27 of
       293,216 checks failed before, PASS 293,219 now
   * - scan_in and scan_out had no hold bound.
     - set_min_delay -1000 from scan_in and 200 to scan_out, for a tester
       window stated in the interface, Test ports.
     - timed by sign-off's slack group (shift mode)

The bench now takes a list of cases in one run, so that the new cases fit
the sign-off's twelve runs (ten runs, 23.8 s in Verilator). The top's own
comments on the slice insertion and the slice's reset budget were mended
with no setting changed (cb431f3), and the hand-off views now hold one SDC
a mode.

Layout
------

Synthesis gave 58,733 cells (58,725 in sign-off's count, 58,565 without
buffers and ties). The flow's own final timing read setup +5.7 ps and hold
+7.8 ps; the threshold-voltage ECO swapped 3 cells. The router left 0
violations. The chains hold 1,741 to 1,769 flops (mean 1,754.1).

Sign-off
--------

Sign-off 1.6d on 89c44f9, each group with `--record` and a folder of its
own: A (structure, size, crossings, equivalence, layout, power, timing;
`-j 4`, 10:40 to 12:00), B (clocks, sdc, constrained, exceptions; `-j 4`),
C (drc; `-j 6`) and F (lock, design, bench, coverage, mutants, gatesim,
goals; `-j 4`, from 12:42). Group A::

    OPEN  size         1 of 2 items passed
            fail cells: 58565 cells (at most 51000), buffers and ties aside
    FAIL  crossings    17 of 18 items passed
            fail reset/rst_n: rst_n to u_reset.core_ready: stage 1 of 2
            (u_reset.core_ready) must feed one flip-flop of its own clock and
            nothing else, and feeds u_regs.u_bridge.u_sync_ready.stage1,
            rst_n to u_reset.released: stage 1 of 2 (u_reset.released) must
            feed one flip-flop of its own clock and nothing else, and feeds
            u_reset.core_rst_n, u_reset.egress_open, u_reset.ingress_open
            and 8 more
    PASS  slack        96 of 96 items passed
    PASS  electrical, structure, placement, grid, equiv, macros, power,
          rtl, ir, parasitics, corners, lvs (7 of 7), routing, levels
    FAIL  record       fail pending/listed: nothing fails under the pending
          row pbuf:record:listed: remove the row
    figures: setup_slack_ns=0.005241 hold_slack_ns=0.005876
             synth_cells=58725 power_mw=563.13

The crossings miss is new with the reset mend. The release flag and the
APB side's ready flag are cleared by the synchronizer's output, which the
raw reset reaches, and the reset scheme takes each as the first stage of a
chain. Their release is synchronous to clk, so the logic is sound, but the
check fails; the mend for the next layout is a two-flop release chain with
core_ready behind it, which keeps every edge. It is listed in the pending
file. The record row was removed.

Own checks on the new layout
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - a28365b
     - 89c44f9
   * - flat timing, func setup at SS / hold at FF (ps)
     - +0.32 / +10.12
     - +2.00 / +7.84
   * - skew over flops and SRAM clock pins, SS / FF (ps)
     - 76.9 / 39.0
     - 82.8 / 48.1
   * - scan chains, flops
     - 1,741 to 1,768
     - 1,741 to 1,769
   * - scan shift on the netlists, four-state reset, netlist MBIST
     - pass, 43 known, pass
     - pass, 43 known, pass
   * - hold buffers (share of cell area)
     - 2.4%
     - 1.7% (3,138 buffers)
   * - router rule and wiring check
     - 0 and 0
     - 0 and 0

The rate figures in the plan were measured again on the new RTL with the
same scenarios and came out the same (one-beat packets 1.00, 2.00 and 1.49
cycles; 65-byte packets to four clusters 2.04).

Not run or not ended
--------------------

The slice's whole sign-off ran on the slice of cb431f3 (SIGNOFF PASS, 28
passed, the same figures). Group F passed every check (bench 15 of 15,
gatesim 20 of 20, mutants 90% and 95%, goals 3 of 3). Group C left DRC open
on M4.W.3 alone (17,032 markers, the 'tool:' row). Group B, the clock
group, had not ended after 3 h 53 min and was stopped, so clocks, sdc,
constrained and exceptions have no verdict on this layout. The own power
checks (idle share, IR at peak) and the SLVT share were not run on it. CI
on a clean clone of 72f058f: ci: 7 passed, 0 failed, 35 minutes.
