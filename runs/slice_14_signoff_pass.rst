Slice whole sign-off on 0bead4e: SIGNOFF PASS
=============================================

``signoff run -j 4 signoff/pbuf_slice.toml --record`` on the slice of
0bead4e, rebuilt from RTL to GDS and routed views in this checkout's build
(``make slice-final slice-views-routed``, eight threads, 6 minutes). The run
took 75 minutes at four threads.

Two runs decided it. The first, on the slice of a2a9936 (a1b44bb's clock
tree, which delays the free-running branches to the gated registers'
arrival), passed 26 checks and failed two, each only on its pending row::

   FAIL  clocks  fail pending/port_skew/*: nothing fails under the pending row
                 pbuf_slice:clocks:port_skew/*: remove the row
   FAIL  record  fail pending/*: nothing fails under the pending row
                 pbuf_slice:record: remove the row

Port skew had been 50.7 ps against 41.7 ps at 1cad666 (runs/top_06). Both
rows were removed, and 0bead4e changed the slice again (hold recovery after
global routing, cluster inputs padded from -10 ps, runs/top_07). The second
run, on 0bead4e, with --record:

::

   PASS  lock, placement, grid, size, design, structure, lvs, crossings,
         equiv, power, routing, rtl, parasitics, electrical, slack, corners,
         coverage, macros, ir, bench, gatesim, drc, mutants, exceptions,
         clocks, constrained, sdc
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pbuf_slice: 27 passed; not applicable: frozen, antenna,
         rebuilt, levels, goals, faults, record

.. list-table:: Figures of the passing run (report.json)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, every mode, SS / TT / FF
     - +8.7 / +48.7 / +65.9 ps (shift +4.68 ns at SS)
   * - Hold slack, every mode, SS / TT / FF
     - +20.3 / +16.9 / +8.5 ps
   * - Port skew, clock skew, clock latency at SS
     - 17.0 ps, 30.2 ps, 314.2 ps
   * - Clock pin slew
     - 27.6 ps
   * - IR drop
     - 2.17 mV, 0.31%
   * - DRC
     - 0 judged markers (44,078 of the stock classes)
   * - Coverage, mutants
     - 99.62% of lines, 99.25% of branches; 86.7% of 30 and 95% of 20 in
       control logic
   * - Cells, area, utilization
     - 19,819 at synthesis; 4,632.7 um2 of cells, 12,203.5 um2 of SRAMs in
       29,785.2 um2 (56.9%)
   * - Power on the workload
     - 64.7 mW (SRAMs 55.1 mW)
