First top floorplan and placement
=================================

These runs take the top ``pbuf`` from synthesis through global placement, with
the eight slices placed as hardened blocks. Synthesis read the slow libraries
of RVT, LVT and SLVT, kept every register and left ``pbuf_slice`` as a black
box. The layout is the stock flow up to detailed placement, and the second run
adds one timing repair after it. Timing is at the slow corner, with ideal
clocks and wires estimated from the placement.

Size of the top
---------------

The top's own logic is about seven times the plan's 17,000 cells. Registers
alone are 30,035, of which the rejoiner's read buffer holds 8,192 (16 entries
of 512 bits, against about eight in the plan) and the splitter's two row
queues hold 10,550.

.. list-table::
   :header-rows: 1

   * - RTL commit
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated WNS (ps)
   * - 7b79c75
     - 124,244
     - 29,294
     - 17,991
     - -179
   * - 00b42f8
     - 121,027
     - 30,035
     - 19,023
     - -43
   * - 573261a
     - 82,651
     - 23,388
     - 13,032
     - -599

The third count is with the slice's slow timing view, and its estimated miss
is the unbuffered ``mbist_run`` net into the eight slices, which placement
repairs. All three counts are over the locked ceiling for synthesis (1.5 x 34,000 =
51,000 logic cells), so the size check will fail until the read buffer and
the row queues shrink, or the ceiling is raised.

Floorplan
---------

The slices sit in two rows of four, the south row mirrored about x, with
10.37 um channels between neighbours and 8.64 um between the rows. Their
origins snap to 1.728 um in x and 8.64 um in y, the common pitch of the sites,
rows and M3 to M7 tracks, so a mirrored slice keeps its tracks. The first
outline of 700 x 440 um left columns of 43.2 um (west) and 45.1 um (east).
The first placement filled both columns from top to bottom, and the
splitter's queue paths ran the full column height through chains of slew
buffers:

::

   u_splitter.u_queue_south.entries[0][408]$_DFFE_PP_/D   798.26  3418.32  -2620.06 (VIOLATED)
   u_reset.u_reset_sync.stage2$_DFF_PN0_/RESETN           825.86  1117.33   -291.47 (VIOLATED)

The reset synchronizer had been pulled to the east column by its fan-out, 666
um from the ``rst_n`` pin. For the second run the columns were widened to 60
um (die 732 x 440 um, 1.66:1), the bump grid and M9 pairs moved with it, the
slice's own abstract replaced the placeholder, and a timing repair
followed detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Columns (um)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Cells
     - Cell area (um2)
   * - 7b79c75, placeholder slice
     - 700 x 440
     - 43.2, 45.1
     - -2.620
     - -1860.2
     - 0.006
     - 0.126
     - 155,581 with taps
     - 20,082
   * - 00b42f8, slice abstract, repair
     - 732 x 440
     - 60.5, 59.8
     - -0.519
     - -120.7
     - 0.008
     - 0.099
     - 150,891
     - 20,562
   * - 573261a, slice timing view, repair
     - 732 x 440
     - 60.5, 59.8
     - -0.450
     - -194.6
     - 0.010
     - 0.100
     - 101,043
     - 14,242

The remaining misses are inside the splitter, led by the chunk allocator's
pop counters (``u_splitter.u_alloc.pops[1][3]``, -519 ps) and the row queue
outputs (-394 ps); the reset and crossing bounds now pass. Placement took 9.5
minutes on four threads, 6.3 of them in global placement.

The third run times through the slice's slow view. Its worst paths are now
the cluster ports, from the top's pin through the top's handshake gating in a
column and back to the slice:

::

   u_slice3/cl_tx_ready (pbuf_slice)     450.75  896.58  -445.83 (VIOLATED)
   cl2_tx_valid (output)                 391.30  821.23  -429.93 (VIOLATED)

With ideal clocks the slice's view takes its own clock insertion (271 ps) off
the required time at its pins, which the top's tree will give back when it
is balanced to the slices. The port budget (417 ps) and the detour through the
column remain, so that gating belongs inside the slice, next to the pins.
Placement took 13 minutes on two threads.

Sign-off, early
---------------

``signoff run signoff/pbuf.toml --early build/pbuf/placed.def`` on the first
placement took 37 minutes. Lock, taps and exceptions passed. The sdc check
failed in shift mode, since the locked budgets cover the stream and cluster
ports only outside shift and the scan ports in no mode, and constrained
failed on ``scan_in``, which had no delay outside shift. The SDC now bounds
those ports with ``set_max_delay`` from or to the pin instead.

The same run on the second placement took 49 minutes and ended SIGNOFF
PARTIAL, the best verdict of an early run:

::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   2 of 2 items passed
   PASS  sdc          40 of 40 items passed
   PASS  constrained  20 of 20 items passed
   figures: exceptions=24 excepted_endpoints=5833 max_delays_ns=36.833

The slice had no timing view in that run, so paths through it were not
judged, and the bounds to ``scan_out`` and to the cluster outputs in shift
matched no path yet.

Not checked: routing, the clock tree, hold with a built tree, IR drop and
every check that needs the slice's timing views.
