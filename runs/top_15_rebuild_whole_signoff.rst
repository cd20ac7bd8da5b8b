Both levels rebuilt on a new machine, and the top's whole sign-off
===================================================================

The machine was replaced. Both levels were built again from the committed
files at 33ce3dd in an empty build folder, and the top's whole sign-off
was run on them with nothing else heavy beside it. The RTL, constraints,
flow and sign-off configurations are those of 13829a6 and 57740ce
(runs/top_14).

Rebuild
-------

``make slice-final slice-views-routed NUM_CORES=8`` (22:08 to 22:11, the
views written one corner a session), then ``make top-synth top-place
top-cts top-route top-final top-views top-scan-order TOP_THREADS=8``
(22:18 to 22:26) beside the slice's sign-off. The top came out as in
runs/top_14: the threshold-voltage ECO moved 16 cells (setup 5.97 to
10.85 ps, hold 12.47 to 10.95 ps in the flow's timing), the router left 0
violations, and the scan order step printed ``32 chains, flops 1741 to
1769, mean 1754.1`` with ``scan/pbuf_chains.txt`` unchanged.

Slice sign-off: ``signoff run -j 4 signoff/pbuf_slice.toml``, 22:18 to
23:01, beside the top's layout and the own checks::

    SIGNOFF PASS pbuf_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults

Own checks on the rebuilt top
-----------------------------

``make -k sta-checks route-checks`` and ``make -k netlist-sims
idle-power-share ir-drop-peak``, 22:31 to 23:27, gave every figure of
runs/top_14 again: flat skew 89.1 ps at SS and 48.2 ps at FF over 56,133
clock pins, chains 1,741 to 1,769 flops (0.85% over the mean), utilization
53.6%, 26.5% and 23.8%, hold buffers 7,608 (3.7%), route checks 0 and 0 at
both levels, scan shift through 32 chains, 43 outputs known after reset,
the MBIST bench on the netlists, idle share 8.49% (17.504 mW of 206.259
mW), and IR at 1.25 times peak 1.97% and 2.28% (workload), 2.16% and 2.42%
(MBIST).

Top sign-off
------------

``signoff run -j 12 signoff/pbuf.toml --record`` on 807d6ff (whose only
change after 33ce3dd is a sentence of the interface), from 23:02 to about
02:40, in the default folder, alone on the machine once the own checks had
ended at 23:27. It ended::

    SIGNOFF OPEN pbuf (not signed off): 27 passed; open: size, drc;
      not applicable: frozen, antenna, rebuilt, faults, record

    PASS  lock, structure (7 of 7), placement (4 of 4), design (14 of 14),
          bench (15 of 15), crossings (18 of 18), equiv (6 of 6),
          coverage (3 of 3), rtl (6 of 6), grid (7 of 7), macros (7 of 7),
          gatesim (20 of 20), parasitics (3 of 3), electrical (25 of 25),
          corners (17 of 17), slack (96 of 96), power (5 of 5), lvs (7 of
          7), ir (2 of 2), mutants (2 of 2), routing (6 of 6)
    PASS  exceptions   3 of 3, 13,063 s
    PASS  clocks       41 of 41, 13,064 s
    PASS  constrained  33 of 33, 13,076 s
    PASS  sdc          40 of 40, 13,078 s
    PASS  levels       1 of 1
    PASS  goals        3 of 3
    OPEN  size         58,652 cells (at most 51,000), buffers and ties aside
    OPEN  drc          3 of 4, 4,168 s: rule/M4.W.3, 16,848 markers on 652
                       of 3,256 windows ('tool:' row)
    N/A   record       24 figures were written to runs/signoff.csv

So the clock group passes on the layout built at 13829a6, as it did on
a28365b. Each mode's port audit at SS ran on one core: func, capture and
mbist searched their 5,413 ports once without and once with the
exceptions, at about 45 to 75 ports a minute, and the group ended 13,063 s
after the start (02:40). The shift audit had ended both passes by 02:27; in shift the cluster
and stream ports have no budget, so its first pass writes no line for them
and its progress cannot be read from its output. The figure "68 ports in
shift" in runs/top_14 was read that way and undercounted the audit.

The DRC 'tool:' row was tried again: the same 16,848 markers of M4.W.3,
every other rule passing.

Figures written to runs/signoff.csv: setup slack +13.0 ps, hold slack
+6.1 ps, 58,822 synthesis cells (58,652 without buffers and ties), cell
area 14,089.8 um2, power 563.0 mW, wire length 1,208,190 um, 209,762
timed endpoints, 27 exceptions over 7,407 endpoints.

Clock skew and the lockup latches
---------------------------------

Sign-off's clock_skew_ns is 92.1 ps (port skew 20.5 ps). Its ``sink`` rows
for clk at SS in func (``timing/func/SS/sta.tsv``, 21,093 pins of the top)
run from 680.7 ps at ``u_reset.stage2`` to 772.8 ps at a scan lockup
latch; the 32 latches arrive at 748.1 to 772.8 ps, 18.7 to 43.3 ps after
the latest top flop (729.4 ps), and without them the spread is 48.7 ps. The
own flat check over both levels (89.1 ps at SS) still leaves the latches
out, so the spread over every storage element of both levels is not
measured, and the pending row clock_skew_latches stays.

CI rehearsal
------------

On a clean clone of 59ce33c with an empty HOME (``env -i
PATH=/usr/local/bin:/usr/bin:/bin HOME=... bash .ci/run``), alone on the
machine, 02:48 to 03:05: ``ci: 7 passed, 0 failed`` (16.7 minutes).
