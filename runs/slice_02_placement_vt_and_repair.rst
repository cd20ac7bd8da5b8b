Slice placement: repair and threshold voltages
==============================================

The first placement of the slice (RTL 7b79c75) had no timing repair before
the clock tree, and its worst path was 368 ps short. The path ran from
``cl_rx_data[3]`` through five gates of fan-out up to 19 into
``u_cluster_rx.slot_q[3]``. Every repair in the flow comes after the clock
tree, so a placed figure without repair says little. We added a setup repair
after detailed placement (``flow/common/place_repair.tcl``), which brought
that database to -214 ps. The worst path was then ``rst_n`` to
``cl_rx_ready``. Synthesis had rebuilt ``rx_ready_q`` from other registers,
which put the reset input and an output port on one combinational path. The
RTL change at 0bf9a60, which shortened the port and reset paths, removed it.

Repair swapped about 8,000 cells to SLVT (29% of the cells, over the 28%
limit), because the flow bars cells only from global placement on, and the
floorplan's own repair runs before that. The barred list is now applied
before the floorplan repair as well. We tried three settings on RTL 0bf9a60:

.. list-table::
   :header-rows: 1

   * - SLVT in layout
     - SLVT share
     - WNS (ps)
     - TNS (ns)
   * - allowed
     - 26.8%
     - -134.7
     - -61.0
   * - barred
     - 0.04%
     - -179.3
     - -72.6
   * - buffers and inverters only
     - 18.4%
     - -132.7
     - -59.7

The flow keeps the last setting: chain repeaters may be SLVT, as the hop
budget assumes, and logic gates stay RVT or LVT.

What fails
----------

All the remaining misses are port paths (placement estimate, slow corner, 5%
OCV, 25 ps uncertainty):

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ps)
   * - ``rt_in`` to ``rt_out``
     - -132.7
   * - ``er_in`` to ``er_out``
     - -92.0
   * - ``fs_in`` to ``fs_out``
     - -88.9
   * - ``ig_word_q`` to ``ig_out``
     - -56.5
   * - ``rd_in`` to ``rd_out``
     - -54.8
   * - ``rd_in`` to ``ack_hit_q``
     - -45.1
   * - register to register
     - +24.5

A feed-through chain has 114 ps to cross 145 um. The placement estimate
prices every wire at the platform's mean of 32 ohm/um, where M6 has 12, and
repair answers with up to ten repeaters (``rt_in[18]`` to ``rt_out[18]``
took 233 ps). These paths are decided by the layers the router gives them.
After the clock tree the worst setup slack was -169 ps and hold +1 ps.

Global route of this placement overflowed: M6 was 75% used with 22,294
overflowing gcell edges, and the tightest spots were the cluster port's nets
crossing westward above the ring macro (x 78 um, y 201 to 205 um) and
routes squeezed at the foot of the payload column (x 77 to 80 um, y 0 um).
