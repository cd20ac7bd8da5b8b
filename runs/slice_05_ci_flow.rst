Slice CI flow on RTL 7840859
============================

This is the run that ``make ci-flow`` makes: synthesis, the layout through
detailed placement with its setup repair, the placement checks, the
floorplan check, equivalence of the placed netlist and the early sign-off.
It took 7 min 33 s at four threads and passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Synthesis
     - 19,387 cells, 4,100 registers, 14,571 um2 with the macros
   * - Placement
     - 25,595 cells, 15,667 um2, 53.1% of the core, SLVT 16.7%
   * - Placed timing (SS, 5% OCV, 25 ps)
     - WNS -111.2 ps, TNS -83.0 ns, 1,427 endpoints
   * - Placement checks
     - no unconstrained endpoint, no unmatched name, macros legal, supplies
       joined
   * - Floorplan check
     - all ten checks pass; scan chains of 1,025 flops each
   * - Equivalence with the RTL
     - equivalent, scan held off, 25 s
   * - Early sign-off
     - SIGNOFF PARTIAL: lock, placement (taps), exceptions, constrained and
       sdc pass

The first CI run failed in the early sign-off, because ``slice_id`` had an
input budget of zero, which the sdc check refuses. It now has 100 ps.

Failing paths
-------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
     - What limits it
   * - ``rt_in[378]``
     - ``rt_out[378]``
     - -111.2
     - 145 um in the 114 ps hop budget
   * - ``fs_in[134]``
     - ``fs_out[134]``
     - -91.7
     - the same
   * - ``er_in[41]``
     - ``er_out[41]``
     - -88.1
     - the same
   * - ``ig_word_q[40]``
     - ``ig_out[40]``
     - -70.8
     - register in the west region, drive to the east edge
   * - ``rd_in[25]``
     - ``rd_out[25]``
     - -65.7
     - the hop budget
   * - ``rd_in[16]``
     - ``rx_ready_q``
     - -59.1
     - RTL depth: slice compare and ready decode after the chain input
   * - ``u_cluster_rx.cmp_index_q[1]``
     - ``g_header[0].u_header_ram.u_macro/addr_in[0]``
     - -54.3
     - RTL depth: 15 gate levels, one net of fan-out 18
   * - ``cl_rx_valid``
     - ``g_header[0].u_header_ram.u_macro/ce_in``
     - -26.0
     - five gate levels after a 417 ps input budget

The path from ``u_cluster_rx.cmp_index_q[1]`` to the header store's address
goes through INV, AND2, AND3, INV (fan-out 18), OA332, AND4, AND5, AND2,
INV, NOR2, AND2, AND2, AO221 and two inverters: the completion's ring index
looks up its header slot and then selects the header bank address, all in
the cycle that writes the rewritten header. The macro takes 50 ps of setup
and carries a 10% derate. This path belongs to the RTL: the slot lookup
needs a register stage before the address multiplexer.

Not checked here: the clock tree, routing and hold, which ``slice-groute``
and later targets show.
