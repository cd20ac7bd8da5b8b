Gate-level runs of the top: slice checks before the first reset
================================================================

The sign-off gate-level check runs the bench on the top's synthesized and
routed netlists, with each slice as its RTL, from three random start states
and from all ones. On the release layout of 4ced365 every random start
stopped at the first clock edge, and every all-ones run passed::

   [0] %Error: pbuf_slice_free_list.sv:125: Assertion failed in pbuf_tb.dut.u_u_slice4.u_chunk_list: 'assert' failed.
   [0] %Error: pbuf_slice_free_list.sv:125: Assertion failed in pbuf_tb.dut.u_u_slice4.u_header_list: 'assert' failed.
   [0] %Error: pbuf_slice_free_list.sv:125: Assertion failed in pbuf_tb.dut.u_u_slice0.u_chunk_list: 'assert' failed.

The time is rounded to whole nanoseconds. A copy of the RTL with a print in
the free list put the failing evaluation at 0.417 ns, the first rising edge of
``clk``.

Cause
-----

The slice resets synchronously. ``reset_q`` samples ``rst_n`` on each ``clk``
edge, and ``init`` is ``reset_q`` or the MBIST finish, both registers. The
checks in the slice, its free lists, ring and cluster ports were enabled by
``!reset_q`` or ``!init`` alone, so on the first edge they judged whatever
state the simulator started the slice in. The free list's head and backing
counts are the first to disagree.

Guarding on the slice's ``rst_n`` is not enough either. The top's reset
pipeline clears asynchronously only when its input falls, and from a start in
which the synchronizer already reads 0 there is no falling edge, so the
pipeline clears on the first ``clk`` edge instead. In the RTL from a random
start, 5 of 12 seeds had at least one slice sample ``rst_n`` high on that
edge, and some checks failed on the second edge (1.251 ns) as well.

The splitter and its row queues have the same pattern on the core reset.
They are netlist in the top's gate-level runs, but they run as RTL in the
slice's, and one RTL run from a random start (``+test=idle``, seed 10)
stopped on ``pbuf_splitter.sv:849`` once the slice checks were out of the way.

Fix
---

Each check block now has its own enable flag with a declared start value of
0, read by nothing but the checks.

- ``pbuf_slice``, ``pbuf_splitter`` and ``pbuf_split_queue`` set
  ``reset_seen`` on the first edge that samples their ``rst_n`` low. From
  that edge the front end is in reset, and ``reset_q`` follows one edge
  later.
- The free list, ring and both cluster ports set ``checking`` once ``init``
  has been high on two edges of their clock in a row. A single ``init`` edge
  can come from the random start of ``reset_q`` or of the MBIST sequencer
  (its finish cannot be high on two edges running), but a second one means
  that ``reset_q`` sampled a low ``rst_n``.

After the first reset the checks behave exactly as before, including through
later resets and the reinitialization after MBIST. The flags drive nothing,
so synthesis drops them. It warns that each flag's start value is not held by
a cell, which is the intent.

Results
-------

The gate-level check was rerun on a clean clone of 4ced365 with this change,
reading the release layout's netlists unchanged (``signoff run
signoff/pbuf.toml --only gatesim -j 2``, 17 minutes).

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Gate-level check, synthesized netlist (12 runs, 4 starts each)
     - 12 of 48 pass (all ones only)
     - 48 of 48 pass
   * - Gate-level check, routed netlist
     - 12 of 48 pass (all ones only)
     - 48 of 48 pass
   * - RTL bench from a random start (12 runs, seeds 1 to 6, all ones, all
       zeros)
     - 24 of 96 pass
     - 96 of 96 pass
   * - Slice unit bench from a random start (seeds 1 to 40)
     - 25 of 40 pass
     - 40 of 40 pass

The check's only remaining item is the pending row ``pbuf:gatesim``, which
now has nothing under it and must be removed. The slice's own gate-level
check, which runs the top as RTL around the slice's netlists, passes all 96
runs on the same clone with the changed splitter and row queues (8 minutes at
``-j 4``).

To show that the checks still fire, a scratch copy of the bench forced one
violation at 400 ns, after the reset, in the RTL from a random start and from
zeros. Every case stopped on its assertion within two cycles, in both starts.
The checks on the slice's gated clock are evaluated only while that clock
runs, so those cases used ``+test=workload``.

.. list-table::
   :header-rows: 1

   * - Forced
     - Stopped on
   * - chunk list ``back_empty_q`` high (slice 3)
     - ``pbuf_slice_free_list.sv``, ``back_empty_q`` against the backing count
   * - header list ``back_empty_q`` high (slice 5)
     - the same check in the header list
   * - ``mbist_hold`` and ``rx_write`` (slice 2)
     - ``pbuf_slice.sv``, no cluster write during MBIST
   * - ring ``push`` with ``hold`` (slice 1)
     - ``pbuf_slice_ring.sv``, no push while held
   * - receive ``accept``, ``cl_rx_last`` and ``cmp_taken`` (slice 6)
     - ``pbuf_slice_cluster_rx.sv``, last beat of a completion
   * - transmit ``buffer_valid_q`` with ``enable`` low (slice 7)
     - ``pbuf_slice_cluster_tx.sv``, buffer valid only while enabled
   * - splitter ``push_header`` with ``push_join``
     - ``pbuf_splitter.sv``, one push kind per cycle
   * - north row queue ``count_next`` all ones
     - ``pbuf_split_queue.sv``, depth bound

Both netlists are unchanged. Synthesis of the slice gives 19,828 cells
(area 14,667.7 um2) and of the top 57,522 cells (142,098.5 um2), and both
files are byte for byte those of the RTL before the change. The top's is
also the one in the release build of 4ced365.

The function checks (``--only lock,design,bench,coverage,mutants -j 4``, on
d3e5666 with this change) pass at both levels with the scores they had, in
17.5 minutes for the two runs together. No mutant was drawn on the flags.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - top
     - 99.79 % (1,933 of 1,937)
     - 99.05 % (726 of 733)
     - 27 of 30
     - 16 of 20
   * - slice
     - 99.63 % (531 of 533)
     - 99.25 % (266 of 268)
     - 26 of 30
     - 19 of 20

The uncovered lines and branches are the ones uncovered before the change.

Not checked
-----------

The ``rtl`` and ``equiv`` checks, which compare the final netlists with the
RTL, were not run. The flags have no loads in the RTL, so nothing in them can
be compared. The four-state netlist simulations were not rerun, because they
hold no slice RTL. The function checks ran before the return arbiter's plain
enables (b15f8b9) and were not repeated with them.
