First slice synthesis
=====================

The first synthesis of the complete slice RTL (commit 7b79c75) counts the
cells against the plan's 24,000 and sizes the outline. Synthesis read the
slow libraries of RVT, LVT and SLVT, kept every register and barred the flops
that have no scan twin.

.. list-table::
   :header-rows: 1

   * - RTL commit
     - Cells
     - Registers
     - Cell area (um2)
     - Macro area (um2)
     - SLVT share
     - Estimated miss
   * - 7b79c75
     - 21,010
     - 4,094
     - 2,513
     - 12,204
     - 5.4%
     - 120 ps
   * - 0bf9a60
     - 19,204
     - 4,100
     - 2,356
     - 12,204
     - 11.7%
     - 38 ps

The estimated miss is synthesis's own figure, with wires estimated from
fan-out and ideal clocks. Its worst path at 7b79c75 ran from
``u_cluster_tx.buffer_read_q[0]`` to ``cl_tx_data[228]``. The RTL change at
0bf9a60 shortened the port and reset paths, and the worst path now runs from
``ig_word_q[539]`` to ``ig_out[539]``, a register driving a port across the
slice.

Both counts are under the plan's 24,000, with hold buffers and scan still to
come, so CHUNKS stays at 64. The outline stays at 145.152 x 205.2 um: the
macro columns fix the height, and 2,356 um2 of cells, about 300 um2 more after
the scan swap and about 1,000 um2 of hold buffers on the 1,690 macro inputs
give (12,204 + 3,700) / 29,786 = 53% at the floorplan.
