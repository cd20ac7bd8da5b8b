Bench runs on the reset of the core
===================================

The first full bench on the integrated RTL (commit 9eba68b) passed ten of its
twelve runs. The resets and mbist runs failed on the same check:

::

   BENCH FAIL at 2672.553 ns (cycle 3204): s_axis_tready is 1 at edge 2 after rst_n fell

The core reset reaches the logic through a synchronizer and a three-stage
pipeline, and ``s_axis_tready`` came from the pipeline's last stage, so the
ingress port stayed open for three edges after the pin was asserted. The
egress and cluster handshakes did the same for up to five edges.

We first closed every port handshake at the top with a signal that falls with
the pin (commit 573261a), and all twelve runs passed. The top's placement then
showed that an AND gate per cluster port had to sit in a column, since nothing
of the top can be placed over a slice, and the cluster paths ran from the edge
pins into the column and back (-446 ps). The cluster ports are now closed by
each slice when the reset reaches it, at most five edges after the pin, while
the two streams still close at the pin. The interface states both bounds, and
the bench checks them.

A second finding came from the four-state simulator and from the mutant
check, which runs the bench on the RTL as Yosys reads it: an APB access started
just after ``s_axis_tready`` rose could still answer ``pslverr``, because the
APB side learns of the core reset through a synchronizer. The interface now
gives that window (three ``pclk`` edges after the rise), and the bench judges
accesses against it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Runs passing (Verilator)
     - Runs passing (four-state)
     - Mutants
   * - 9eba68b
     - 10 of 12
     - not run
     - not run (resets failed without a mutant)
   * - 573261a
     - 12 of 12
     - workload and mixed pass, resets fails on APB after reset
     - not run (same failure)
   * - 25616cf
     - 12 of 12
     - 12 of 12 (one thread)
     - 26 of 30, 15 of 20 in control logic

Not settled: with its default thread count on a loaded machine, the
four-state simulator once failed eleven of twelve runs on a commit where one
thread passed them all. It has not been seen again.
