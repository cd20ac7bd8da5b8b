Top: cluster budget, supply grid, scan outputs and hold repair
===============================================================

Two top layouts were built this round in a worktree of their own, at four
threads, with ``make top-synth top-place top-cts top-route top-final``
(about 25 minutes each). The timing below is the layout tool's, read from
each final database with its extracted parasitics, at SS for setup and FF
for hold, with the top's SDC and the slice views of the same run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Slice views
     - Flow changes
   * - a
     - 01b9ab0 (write register in the slice)
     - 01b9ab0, cluster ports at 417 ps
     - M8 and M9 grid, slice insertion 300 ps
   * - b
     - fab24cb (port gate flops, clock gates, APB access phase)
     - cb8c200, cluster ports at 547 ps
     - as a, plus setup-only repair after the tree, buffers at the slices'
       scan outputs, slice insertion 320 ps, no timing into ``scan_in``
       outside shift

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - bf2630f (top_03)
     - Run a
     - Run b
   * - Placed WNS, ideal clocks (ps)
     - -4.4
     - -112.1 (``m_axis_tvalid``)
     - 0.0
   * - Routed setup at SS, worst end (ps)
     - -113.3 (sign-off)
     - -83.8 (``u_slice7/cl_tx_ready``)
     - -12.1 (``cl3_tx_data[124]``), TNS -82 ps
   * - Routed hold at FF, worst end (ps)
     - -14.3 (sign-off)
     - -22.0 (``u_splitter.arrive_data_inverted``)
     - -51.7, 9,159 ends
   * - Hold buffers, share of the top's cell area
     - 20,706
     - 37,831, 19.4%
     - 17,567, 9.9%
   * - Global-route congestion (total)
     - 4,572
     - 6,889
     - 2,262
   * - Router violations left
     - 1
     - 8
     - 5
   * - Worst slew at a slice's ``scan_out`` (ps, SS)
     - 337
     - 578
     - 504

What each change answered
-------------------------

Run a placed at -112.1 ps on ``u_reset.u_reset_sync.stage2`` to
``m_axis_tvalid`` and -87 ps to ``s_axis_tready``: the stream ports were
gated by the reset synchronizer's output at the die centre. RTL c811fc7
gives each port a gate flop of its own, and run b placed with no miss.

Run a's worst routed ends were the remaining cluster inputs, which led to
the slice's 547 ps budget (slice_13).

Hold repair after the clock tree, with the placement's wire estimates, put
17,267 buffers into run a, the repair after global routing about 21,550
more, and 37,831 remained in the final database. On it the return chain into ``u_egress.rt_q`` met hold by 98.7 ps
with four of them. With global-route estimates the same path read the
egress register's clock 53 ps late and the slice's 30 ps late. Run b
repairs setup only after the tree, and hold after global routing. Its hold
buffers fell to 17,567, but the repair then stopped at the tool's buffer
limit (17,399 for that step) with 19,773 ends found and -97 ps worst.

In func, each lockup latch's half-cycle hop into a slice's ``scan_in`` was
timed at -74.5 ps because the slice's view cannot carry ``scan_en``. Outside
shift the top's SDC now cuts those hops, with the slice's equivalence check
(at ``scan_en`` = 0) as the proof that ``scan_in`` reaches no register.

The buffer at each slice ``scan_out`` pin landed next to the pin, but the
slew of 504 ps stayed: it is the slice's own drive, from a scan flop across
the slice. The slice now limits its scan outputs to 120 ps (666ef9f).

Hold at FF
----------

The ends that miss hold in run b lie in ``u_egress`` (5,324), the slices'
``cl_rx_data`` (about 2,000), ``u_splitter`` (1,707) and ``u_regs`` (91).
A typical one is a scan hop between two of the egress's gated groups::

   u_egress.size_user[2]  clock 412.8 ps   ->  u_egress.buffer[1289]/SI  clock 489.8 ps
   slack -25.4 ps (FF)

The clock balance measures every group at SS and delays the early ones
with chains of ``BUFx4``. After RTL aa52a5d there are 83 gated groups, each
hung on its column's tap and about 300 ps early, so each got ten delay
buffers. A chain of small buffers speeds up more from SS to FF than the
wire-heavy trunk and column trees do, and at FF the groups came apart by up
to 77 ps. The splitter's input registers, now gated too, sit behind such a
chain as well and miss hold against ``s_axis`` by up to 51.7 ps. Balancing
at both corners needs the gates deeper in the tree (built by the tree
builder below each column root, so that only the gate's own subtree needs
padding) or delay elements that scale like the trunk. That is the next
layout change; it was not tried this round.

Supply grid
-----------

The project's IR check had put 43.7 mV of the 47.7 mV drop at 1.25 times
the workload in the top's grid, worst in the west column, with one M8 and
one M9 pair of 1.6 um every 25 um and no M9 west of x = 36 um. The grid now
has four pairs of 2 um (the layers' widest strap) every 50 um on both
layers, starting at x = 11.2 um, with the bump straps where they were. The
tool wants at least 16 um of pitch for one set, so each layer takes two
sets, 12.5 um apart. Both layouts routed with it; the release run's IR
check measures it.

Not checked here
----------------

The router's five violations in run b were not located. The layouts were
not signed off; the release run of ``make signoff`` does that on the
committed flow.
