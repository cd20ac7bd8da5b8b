RTL freeze
==========

The RTL is frozen at commit fab24cb. From here an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit
message and in a run record.

Changes of this round
---------------------

Each change answers one report line.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Report line that asked for it
   * - 01b9ab0
     - Slice: header beats from the cluster go through a one-beat write
       register before the header macros (runs/slice_13)
     - top sign-off, func SS: ``cl2_rx_data[161]`` into ``u_slice2``,
       -113.3 ps (runs/top_03)
   * - cb8c200
     - Slice: ``cl_rx_ready`` masked without the bank decode
     - slice flow timing at the 547 ps cluster budget: ``cl_rx_ready``
       -16.9 ps at SS
   * - c811fc7
     - Top: a gate flop at each stream port, cleared with the reset
       synchronizer
     - top placement: ``u_reset.u_reset_sync.stage2`` to ``m_axis_tvalid``
       -112.1 ps, to ``s_axis_tready`` -87 ps (runs/top_05)
   * - 5fb1e48
     - Top: the APB bridge starts a transfer in the access phase
       (``psel`` and ``penable``)
     - top sign-off structure: ``penable`` is an unread input
   * - aa52a5d
     - Top: 41 more clock gates (83 in all), free-running flops from 11,376
       to 1,817 of 21,228 at synthesis
     - idle power share 36.8% against 14% (runs/checks_03)
   * - fab24cb
     - Top: ``test_mode`` connected to the splitter's and register file's
       new gates
     - the new gates took ``test_mode`` from a port default of 0, so they
       would not open in scan shift

At fab24cb the bench passes (17 of 17), coverage is 99.79% of lines and
99.02% of branches, and the top's mutants are 27 of 30 (16 of 20 in
control logic). Top synthesis gives 57,880 cells.

After the freeze
----------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Report line that asked for it
   * - 778761c
     - Rejoiner: ``m_axis_tlast`` has a flop of its own, reset with
       ``m_axis_tvalid``
     - four-state reset check on the routed netlists: ``RESET port
       m_axis_tlast: first unknown at 483.303 ns: FAIL``
   * - 976f300
     - Return arbiter: the request registers as a packed array
     - top sign-off rtl: ``read_slang: these cells are in no Liberty file
       and no [[macro]]: $mem_v2`` (one memory with eight write clocks)

Both keep the bench at 17 of 17. The first adds one flop; the second changes
no flop. The second was reverted: with no memory cell left, the mutant check
began to prove every survivor equivalent, and the CI's function checks ran
over 16 minutes longer without finishing. The rtl check stays open on that
array until the cost is measured.

Left open in the RTL
--------------------

* Top size: 57,880 cells against the ceiling of 51,000. Most of the excess
  is the splitter's byte rotation with its joins and the row queues (about
  17,400 cells by trial, runs/rtl_02). Storing the payload unrotated at
  offset H mod 64 would remove most of it, but it changes the request format
  and the specification, so it needs a review before it is made.
* Idle-running flops that stay: the free-list status capture (480 flops),
  the allocator (about 330), credits and totals, the rejoiner's control bits
  and the ``pclk`` and ``tck`` domains (172). Gating the status and the
  allocator would need a wide change detector.
