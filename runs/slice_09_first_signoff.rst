First whole sign-off of the slice
=================================

The routed slice of run 12 (RTL 2ec42a4) went through every check of
``signoff run signoff/pbuf_slice.toml`` in one run of 78 minutes at four
cores. Twenty checks passed and seven failed:

::

   FAIL  slack      setup/func/SS: -0.019671 ns, cl_rx_data[226] to
                    g_header[0].u_header_ram.u_macro/wd_in[226]; 87 of 9904 endpoints
   FAIL  ir         drop/VDD: 1.9523 % (at most 0.4); drop/VSS: 2.0366 %
   FAIL  clocks     slew/func/TT 85.201 ps (at most 60), 61 of 4110 pins
   FAIL  electrical port_buffers: rt_out[427], rt_out[507]
   FAIL  gatesim    every run, from every start: splitter assertion at the first edge
   FAIL  mutants    25 of 30 caught (at least 26)
   ERROR record     runs/signoff.csv has no row for pbuf_slice

Hold passes in every mode at SS, TT and FF (worst +11.2 ps at FF), and
design, size, structure, equivalence with the synthesized netlist and with
the RTL, crossings, macros, grid, routing, power, DRC, LVS, sdc, constrained
and exceptions all pass.

The gate-level failures came from the top's reset pipeline. Its flops had no
reset pin, so from a random start the units saw no reset at the first edge and
the splitter's assertions fired there. The pipeline now clears asynchronously
with its synchronizer, and the bench lets the resets fall just after time zero
so that an asynchronous clear sees an edge. A gate-level run with both
changes passed 22 of 24 items; the two left were the mbist run on both
netlists, where the planted fault was not found because the netlist names the
macro with an escaped identifier under a renamed generate level
(``u_g_stripe[2]``) that the fault pattern did not match. The fault package
now drops backslashes and spaces and matches ordered parts of the path, and
the gate-level check then passed all 24 items (twelve runs on the synthesized
and the final netlist, from three random starts and from all ones).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, TT, FF (func)
     - -19.7, +37.6, +57.6 ps
   * - Hold slack at SS, TT, FF (func)
     - +17.1, +18.3, +11.2 ps
   * - Clock latency, skew, port skew
     - 283, 40, 33.5 ps
   * - Power on the workload
     - 69.3 mW, of which macros 56.1, clock 1.8, leakage 1.3
   * - Static IR drop
     - 14.3 mV (2.04%)
   * - Placed cells, utilization
     - 29,374, 55.2%

Not settled here: the IR drop, which needs a grid designed for the slice's
0.4% share; the write-back path from the cluster port straight into the
header macros; the clock slew at the request register; two port buffers;
and better bench cases for the slice's mutant survivors.
