Second top placement and the early sign-off in CI
=================================================

These runs take the top ``pbuf`` through synthesis and placement again on RTL
f28fbf0. Since the first top runs the splitter and the rejoiner have shrunk,
the rejoiner's read buffer is written through 16 clock gates, and the slices
close their own cluster ports, so the top no longer gates the cluster
handshakes. Timing is at the slow corner with the slice's slow view, ideal
clocks, 5% derates and 25 ps of uncertainty, and wires estimated from the
placement.

Synthesis
---------

Synthesis now allows the RVT ``ICGx1`` that the read buffer's gates
instantiate, and keeps every other clock gate barred. The netlist has 80,789
cells, of which 8 are slices and 23,388 are registers, in 12,924 um2. That is
58% over the locked ceiling for synthesis (1.5 x 34,000 = 51,000 logic cells),
so the size check still fails. The estimated miss of -533 ps is the
unbuffered ``mbist_run`` net into the eight slices, which placement repairs.

What the paths showed
---------------------

The first placement on the new netlist, with the floorplan and flow of the
first top runs, missed by 441 ps. The reset block sat in the west column
beside ``rst_n``, and ``port_open`` (``core_ready`` and the synchronizer's
output) gates ``s_axis_tready`` on the west edge and ``m_axis_tvalid`` on the
east edge. Synthesis builds ``m_axis_tvalid`` from the ``s_axis_tready`` net,
so the gate was pulled to x = 169 um and the egress valid ran 540 um west and
back through 20 repeaters::

   u_egress.u_shift.m_axis_tvalid$_DFFE_PP_/QN   x = 708 um
   remap22966/Y (AND2x4_ASAP7_75t_SL)            x = 169 um
   m_axis_tvalid (out)                           874.19   slack -440.89

The ``m_axis_tready`` gating of the egress took a similar detour to the north
edge (-314 ps on 400 egress registers).

What changed
------------

* The synchronizer, the reset pipeline, ``core_ready`` and ``core_rst_n`` are
  placed by hand at the die centre, in the row channel between the slice
  rows. The ``m_axis_tvalid`` gate then sits in the east column and
  ``s_axis_tready`` is driven from the centre, each port about 365 um from
  the reset block. A far port from either column is 700 um away, about
  0.45 ns of buffered wire, which neither port budget leaves. The eight ``slice_rst_n`` copies
  stay free beside their slices.
* With ``test_mode`` low, ``rst_n`` reaches the two gated ports only through
  the synchronizer's clear. Synthesis kept the test leg of the reset mux as a
  redundant term of an OA222, which timed ``rst_n`` across the die to
  ``m_axis_tvalid`` (-118 ps). The SDC cuts that leg in func and mbist, and
  capture keeps its bound.
* The 9,714 nets that hop between abutting slices are left as wired. Their
  channels have no rows, so repeaters there had landed in the row channel
  100 um away (55 ps a hop on ``fs``).
* Port buffers stay at their pins. The cluster input buffers had been spread
  along the die edge, up to 85 um from their pins.
* Setup repair goes on past the chains it cannot close and repairs the ends
  that are in reach.
* Port buffers start at x4. After its 417 ps budget a cluster input has
  about 30 ps left before the slice's setup (up to 89 ps at ``cl_rx_data``)
  and its 271 ps of clock insertion, and a BUFx2 took 48 of them::

     cl4_rx_data[2] (in)                 418.60
     input1434/Y (BUFx2_ASAP7_75t_SL)     466.31
     u_slice4/cl_rx_data[2] (pbuf_slice)  471.36   required 448.07   slack -23.29

* Each placement starts from an empty flow folder. The flow takes the netlist
  as given, so a placement after a new synthesis had kept the old floorplan
  and netlist.

The hops, the port buffers at their pins and the repair setting went into
one run, so their shares of the gain are not separated.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Cells
     - Cell area (um2)
   * - 573261a, first top flow (run 3 of the first record)
     - -0.450
     - -194.6
     - 0.010
     - 0.100
     - 101,043
     - 14,242
   * - f28fbf0, same flow
     - -0.441
     - -495.9
     - 0.016
     - 0.100
     - 104,000
     - 14,180
   * - f28fbf0, reset block at the centre
     - -0.165
     - -44.1
     - 0.008
     - 0.100
     - 103,348
     - 14,176
   * - f28fbf0, hops, port buffers, repair
     - -0.162
     - -2.6
     - 0.009
     - 0.099
     - 102,441
     - 14,083
   * - f28fbf0, x4 port buffers
     - -0.162
     - -2.4
     - 0.009
     - 0.100
     - 102,578
     - 14,130

Cells exclude the slices and the 4,391 taps. In the last run 48 ends miss,
against 57 with BUFx2 port buffers, and no cluster input is among them (the
worst meets with 4 ps). From the synchronizer at the centre,
``m_axis_tvalid`` meets with 25 ps and ``s_axis_tready`` with 47 ps, so
``port_open`` needs no replica at placement. Placement took 4.5 minutes on
three threads, 11.5 minutes once repair went past the chains, and 10 minutes
on two threads in the last run.

What still fails
----------------

All 48 ends that miss run through the slices' combinational feed-throughs,
three slices in a row, with no top cell between them. The top can only
shorten the wires at both ends, which are already short:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Feed-throughs (ps)
     - Ends
     - Slack (ps)
   * - ``u_slice0`` clk to ``rt_out[434]``
     - ``u_egress.rt_q[0][434]``
     - 248, 248, 241 (slices 1 to 3)
     - 15
     - -162
   * - ``u_egress.rd_q[1][31]``, one inverter
     - ``u_slice4/rd_in[31]``
     - 153, 161, 161 (slices 7 to 5)
     - 24
     - -81
   * - ``u_slice4`` clk to ``er_out[227]``
     - ``u_egress.u_arbiter.eligible[7]``, two gates
     - 199, 199, 177 (slices 5 to 7)
     - 2
     - -36
   * - ``u_slice4`` clk to ``er_out[164]``
     - ``u_egress.u_arbiter.request[6][50]``
     - 215, 215, 185 (slices 5 to 7)
     - 6
     - -6
   * - ``u_slice7`` clk to ``fs_out[119]``
     - ``u_splitter.status[359]``, one gate
     - 214, 214, 202 (slices 6 to 4)
     - 1
     - -5

So the aim of -42 ps is not reached at the top. It needs faster feed-throughs
in the slice or registered chain outputs.

Early sign-off
--------------

``make top-early`` runs the early sign-off on the synthesized netlist, so CI
needs no top placement. The slice had no typical view, which stopped the
first try at once, so its slow view now stands in at the typical corner. On
RTL f28fbf0 the run ends SIGNOFF PARTIAL, the best verdict of an early run::

   PASS  exceptions   3 of 3 items passed, 1919 s
   PASS  sdc          40 of 40 items passed, 1967 s
   PASS  constrained  33 of 33 items passed, 1969 s
   figures: timed_endpoints=1.3303e+05 exceptions=25 excepted_endpoints=12883 max_delays_ns=36.833

``make top-synth top-early`` took 33.7 minutes on four threads, against the
10 minutes that CI can give it. Synthesis takes one minute and each mode's
timing and audit about five, but the shift mode's audit took 30 minutes. In
shift every stream and cluster port is bounded by a set_max_delay, and the
audit then traces each of the 5,480 port bits on its own instead of each bus
once. Port delays in shift would let it trace by bus again, but the locked
limits give these ports no budget in shift.
The run also needs the slice's abstract and timing views, which CI must build
first.

Not checked
-----------

Placed timing was read in func mode only. In capture the ``rst_n`` leg to
``m_axis_tvalid`` stays timed and crosses the die, about 730 um against
433 ps, so it is expected to miss there. Routing, the clock tree, hold with a
built tree, equivalence after repair (which rebuilt 1,409 cones of logic)
and every check of a whole sign-off run were not run. The rst_n exception was
moved below the presetn bounds after the early run, with no change to what
it says. The slice's timing views are estimates from its clock-tree
database, and will move as the slice changes.
