Slice: cluster write register and the top's share of the cluster budget
========================================================================

The top's first routed sign-off (top_03) failed func setup at SS by 113.3 ps
on ``cl2_rx_data[161]`` into slice 2, and every failing func end was a
cluster input. The slice's view asked for the data 81 ps after its clock
pin, because the rewritten header beats went straight from the port pins to
the header macros' write data. The port budget (417 ps from the top's mean
register arrival) left nothing for the top's wire and for the derate over
the part of the top's clock tree that the slice's pin does not share.

Changes
-------

* RTL 01b9ab0: each header beat now goes into a one-beat write register,
  which writes its macro in the next cycle that neither ingress nor the
  rejoiner takes the bank. The completion goes to the ring in the cycle that
  writes the last beat, so the egress latency stays at 9 cycles.
* RTL cb8c200: ``cl_rx_ready`` drops while the register holds a beat and
  either header bank is taken. The first version waited for the register's
  own bank, whose decode runs through the header free list, and missed by
  16.9 ps at the new budget.
* Constraints afdafdc: the slice takes the cluster ports at 547 ps instead
  of 417 ps, leaving 130 ps to the top (below), and chain outputs get a
  120 ps slew limit. Constraints 666ef9f adds the same limit to the scan
  outputs.

Why 130 ps
----------

Run a of the top (top_05) took the slice with the write register and the
old budget. The cluster data then met, and the next cluster inputs showed
how much the top loses::

   u_slice7/cl_tx_ready (pbuf_slice)    1243.11 1326.92  -83.81 (VIOLATED)
   cl5_rx_ready (output)                1184.80 1219.41  -34.61 (VIOLATED)

The port's delay counts from a register at 887.7 ps (SS, late), while the
slice's clock pin arrives at 485.8 ps (early). Of that latency only the
trunk, about 160 ps, is shared, and 5% each way on the rest costs about
80 ps. The same endpoints had +41.8 ps (``cl_tx_ready``) and +35.8 ps
(``cl_rx_ready``) inside the slice at 417 ps, so the top's share must be at
least about 126 ps.

Results
-------

Flow timing of the routed slice (``make slice-timing``), SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - f187924 (run 12)
     - 01b9ab0, 417 ps
     - cb8c200, 547 ps
   * - Worst setup, flow's timing with the tree derate (ps)
     - -26.1
     - -30.5
     - -20.2
   * - Worst hold (ps)
     - not taken
     - 31.6
     - 28.8
   * - ``cl_tx_ready`` / ``cl_rx_valid`` / ``cl_rx_last`` / ``cl_rx_data`` (ps)
     - not taken
     - +41.8 / +92.3 / +98.9 / +140.4
     - -4.6 / +13.1 / +28.6 / +43.5
   * - ``cl_tx_data`` / ``cl_tx_valid`` / ``cl_tx_last`` / ``cl_rx_ready`` (ps)
     - not taken
     - +99.0 / +123.2 / +150.5 / +35.8
     - +49.0 / +48.5 / +83.7 / +25.5
   * - Hops rt, rd, er, fs (ps)
     - 126.7, 101.7, 119.9, 124.5
     - 117.1, 97.1, 123.7, 129.3
     - 113.7, 91.8, 117.5, 122.6
   * - Synthesis cells
     - 18,951
     - 19,828
     - 19,828
   * - Standard-cell area, hold-buffer share, SLVT share
     - 4,634 um2, 4.5%, 22.4%
     - not taken
     - 4,622 um2, 4.1%, 18.5%
   * - Utilization (cells and SRAMs over the outline)
     - 56.5%
     - not taken
     - 56.9%

The bench passes unchanged (17 of 17, egress 2.000 cycles a packet, latency
9 cycles), and the slice's unit bench now follows each header beat from the
port to its macro write, in order and before its completion is taken
(12,999 checks).

A whole sign-off of the cb8c200 layout was started and stopped after 15
minutes to leave the cores to the release run, which signs the slice off
whole. Every check that had reported passed: placement, size, grid,
structure, design, lvs, equiv, crossings and rtl.

Not done
--------

``cl_tx_ready`` reads -4.6 ps in the flow's timing with its tree derate; the
release run's sign-off decides it. The utilization miss grows with the
write register's 256 flops: at 54% the slice needs 31,365 um2, or 152.9 um
at the present height of 205.2 um.
