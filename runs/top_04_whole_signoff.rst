Whole sign-off of the routed top
================================

This run takes the last routed top of the third top record (RTL bf2630f,
slice views of 1162b43-r10i, ``final.def`` and the merged GDS) through
``signoff run signoff/pbuf.toml -j 4`` again, now with the scan lockup
latches allowed. Like the first try, it reached no verdict: the machine ran
short of memory 46 minutes in, and the run was stopped before DRC, LVS, IR
and the timing checks had reported. We then ran the missing checks with
``--only`` on the same files, together with the crossing and scan entries
that the configuration lacked. DRC, LVS and IR did not run to the end.

Memory
------

The run's processes held 6 to 9 GB in the first ten minutes and 14 to 25 GB
while timing, simulation and power ran. Once the DRC windows were cut and
the IR session started, they grew by 21 GB in 90 seconds::

    04:49:47  available 25.8 GB   run 19.0 GB
    04:50:27  available 17.8 GB   run 28.5 GB
    04:51:08  available  8.3 GB   run 36.6 GB
    04:51:18  available  3.2 GB   run 40.3 GB   stopped

These are the resident sizes of all the run's processes, sampled every 10 s,
so the peak was at least 40.3 GB and still rising. The sign-off process
itself held 14 GB from the timing stage on. A whole run of this top with
four jobs does not fit beside other work on a 47 GB machine. The ``--only``
runs of two jobs each stayed under 18 GB, apart from LVS.

Verdicts
--------

The ``--only`` runs use the configuration committed with this record. The
timing checks read the whole run's SDC with the capture bound described
below added, which changes capture alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Whole run
     - ``--only``
     - Figure
     - Cause
   * - lock, design, placement, grid, macros, bench, coverage, power
     - pass
     -
     -
     -
   * - corners
     - not reported
     - pass
     -
     -
   * - size
     - open
     -
     - 57,972 cells, at most 51,000
     - splitter and read buffer (pending)
   * - structure
     - open
     -
     - 1 unread input
     - ``penable`` (pending)
   * - equiv
     - fail
     - pass
     - 15,120 slice inputs proved
     - the slices' ``scan_in`` pins, rewired by the stitching
   * - crossings
     - fail
     - fail
     - 0 unlisted, 1 structural fault
     - ``u_sync_ready.stage1`` feeds the APB lockup latch
   * - slack
     - not reported
     - open
     - setup -113.3 ps (SS), hold -14.3 ps (FF)
     - cluster inputs into the slices
   * - electrical
     - not reported
     - open
     - 16 pins at 336.6 ps, at most 320
     - each slice's ``scan_out[2]`` net
   * - parasitics
     - not reported
     - fail
     - 9,696 of 126,438 nets
     - slice hops drawn as special wires
   * - rtl
     - not reported
     - pass
     - every point proved
     - both readers now read the RTL
   * - gatesim
     - not reported
     - fail
     - 0 of 24 items
     - a slice assertion from random starts
   * - routing
     - not reported
     - open
     - 1 M6 spacing marker
     - net ``_023468_`` at slice 7's east edge
   * - clocks, sdc, constrained, exceptions
     - not reported
     - not reported
     - 1,144 of 5,485 ports audited in 50 minutes
     - stopped for time
   * - drc
     - not reported
     - not run
     - 18 of 652 windows, no judged marker
     - see below
   * - lvs
     - not reported
     - not reported
     - 14, 26.7 and 33.7 GB, still rising
     - stopped for memory
   * - ir
     - not reported
     - not reported
     -
     - stopped for memory

Crossings
---------

The configuration now lists every crossing of the netlist: the APB bridge's
request and acknowledge toggles with the ready and active flags (two-flop
synchronizers), the held address, write data and response words (qualified
by the synchronized toggles), the TAP's MBIST start and the MBIST status
bits, and the three resets. ``rst_n`` is a reset crossing in func and mbist.
In capture, ``test_mode`` passes the pin straight to the reset pipeline, so
it has an entry of its own there (scheme other), as does ``trst_n``, which
clears the TAP flops directly. No crossing is left unlisted in func, capture
or mbist, and every entry but one holds its structure::

    fail synchroniser/u_reset.core_ready: stage 1 of 2
         (u_regs.u_bridge.u_sync_ready.stage1) must feed one flip-flop of its
         own clock and nothing else, and feeds scan_lockup_apb,
         u_regs.u_bridge.u_sync_ready.stage2

The scan stitching orders the APB flops by x and ends them in the lockup
latch on ``pclk``. On this layout the last of them is the first stage of the
ready synchronizer, whose output then drives the latch's data pin in every
mode. The stitching has to keep a synchronizer's first stage away from the
end of a segment.

Scan inputs of the slices
-------------------------

The equivalence check compared the slices' 32 ``scan_in`` pins with the
synthesized netlist, in which the top's ``scan_in`` ports drive them. After
stitching, the last flop of a top segment drives each one through its lockup
latch. With ``scan_en`` low the slices read none of them, so a second
``[[inserted]]`` entry holds them at 0 in the comparison, and all 15,120
slice inputs are proved equal.

Reset path in capture
---------------------

In capture the test leg of the reset mux is live, and on this layout
``rst_n`` reached both stream handshake outputs through ``port_open``, from
the pin at the die edge to the reset control at the centre and back::

    rst_n (in)                          0.0048
    ... 22 buffers along the row channel
    _070714_/Y (OA222x2_ASAP7_75t_SL)   0.6067   reset mux, test leg
    ... 4 buffers, OR2, NOR2
    output5526/Y (BUFx12f_ASAP7_75t_SL) 0.8081
    m_axis_tvalid (out)                 0.8136   required 0.4333   slack -0.3803

A bound of one shift period on these two paths, argued from the tester
holding ``rst_n`` through the capture pulses, cleared them on this layout
(+78.7 ps left at ``m_axis_tvalid``, from the synchronizer). We did not keep
it: since c811fc7 each stream port has its own gate flop, and ``rst_n``
reaches the two outputs only through flop clears, which are not timed arcs.
On the synthesized netlist of 70e87c5 the timer finds no path from ``rst_n``
to either output in func, capture or mbist, where the netlist of bf2630f had
one in each. The capture miss goes with the RTL change, and the false path
that cut the same leg in func and mbist would now match nothing, so it is
removed. Early sign-off of that netlist passes sdc, constrained and
exceptions.

Timing
------

.. list-table:: Slack of the routed top, in ps (func, capture and mbist alike but for the reset path)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Failing setup ends
     - Hold
     - Failing hold ends
   * - func, SS
     - -113.3
     - 2,186
     - -9.3
     - 6
   * - func, TT
     - +14.9
     - 0
     - -12.1
     - 63
   * - func, FF
     - +73.5
     - 0
     - -14.3
     - 1,110
   * - capture, SS (before)
     - -380.3
     - 2,188
     - -9.3
     - 6
   * - shift, SS / TT / FF
     - +3,196 / +4,047 / +4,533
     - 0
     - +28.6 / +12.7 / +1.3
     - 0

TT is now timed with the slice's typical view, where the first run read the
slow one (-37.3 and -79.1 ps then). The failing setup ends at SS are 2,047
cluster data inputs (to -113.3 ps), the eight ``cl*_tx_ready`` inputs (-46
to -50 ps), ``m_axis_tready`` into the egress clock gates' enables (-84 ps)
and registers (-39 ps), and 126 bits of ``rt_out`` from slices 0 and 4 into
the egress read buffer (-38 ps). All failing hold ends are cluster data
inputs.

Slew at the slices' scan outputs
--------------------------------

The 16 pins over 320 ps are each slice's ``scan_out[2]`` and the buffer it
drives. The top adds 1.05 fF to that net (0.19 fF of wire and a ``BUFx8``
input), but the r10i view gives the pin itself 44.9 fF, and its transition
table starts at 282 ps for that load. The slew is set inside the slice, so
no change in the top's flow reaches it. The f187924-r10 views give the
slices' worst scan output 35.7 fF and 244 ps at its smallest load. A plain
OpenSTA session with the r10i view and the same 1.05 fF reads 293 ps where
sign-off reads 336.6 ps; we did not trace the difference.

Parasitics of the slice hops
----------------------------

The 9,696 nets that hop between abutting slices are drawn as special wires
before global routing, so that the router leaves them alone. Extraction
skips special wiring, and sign-off finds these nets without parasitics::

    fail SS: 9696 of 126438 loaded nets have no or partial parasitics
         (unrouted or open?): _021232_, _021233_, _021234_, ...

Each is a straight 10 um wire on its pins' layer, so the timing above misses
little, but the check fails until the hops are ordinary routed wires in the
final database.

Gate-level simulation and routing
---------------------------------

Every run from a random start stops at once, on the synthesized and on the
final netlist alike, in the slice's RTL, which gate-level simulation uses
for the slices::

    [0] %Error: pbuf_slice_free_list.sv:125: Assertion failed in
        pbuf_tb.dut.u_u_slice4.u_chunk_list: 'assert' failed.

The runs from all ones pass. The free list's checks are enabled by ``!init``
alone, and ``init`` comes from the slice's reset register, which starts
random, while the bench holds ``rst_n`` high for its first edges. The checks
have to wait for the first reset.

The router's checker, run at three tile sizes, keeps one marker: the M6
spacing fault of net ``_023468_`` against slice 7 at (672.101, 174.480) um,
inside the 0.2 um strip along the slice's east edge where the top's abstract
drops the obstructions so that the router can reach the pins.

DRC
---

The deck runs on 652 windows of 9.9 x 10 um, a fifth of the die, drawn
towards the most wired ones. Four finished in the 29 minutes it had here,
and eight more in the first try, all in the top's west and east logic
columns. Counted as sign-off counts them (touching their window), these nine
distinct windows hold 9,370 markers, all in rules that stock blocks break
too (via enclosures ``V4.M5.AUX.2`` 3,108, ``V2.M3.AUX.2`` 1,554,
``V5.M6.AUX.2`` 1,438, ``V6.M7.AUX.2`` 1,211, ``V7.M8.AUX.2`` 938, and cell
rules). None is judged.

The window files also hold 21 markers of other rules (``V1.M2.EN.2`` 8,
``GCUT.AUX.1`` 7, ``M3.A.1`` 2, ``M4.W.5`` 2, ``M3.W.1`` and ``M2.A.1``),
all in the margin outside their own window, where sign-off does not count
them. We cut the nine windows that hold them from the merged GDS as sign-off
does and ran the same deck on each (about 2 minutes a window when run
alone): they show 11,057 markers, all of stock rules, so the 21 come from
the cut. In 18 windows, then, the top has no judged marker, and no window
has touched a slice yet. At two minutes a window, the 652 windows take
about five and a half hours on four cores.

Hold buffers
------------

The final netlist holds 34,486 hold buffers (20,981 ``BUFx2``, 13,412
``BUFx4``). Traced to the pins they feed:

.. list-table::
   :header-rows: 1

   * - Ends
     - Count
     - Hold buffers on their paths
   * - top flops' ``SI``
     - 8,630
     - about 17,000
   * - top flops' ``D`` from slice ``rt_out``
     - 3,799
     - about 20,500
   * - top flops' ``D`` from slice ``er_out``
     - 356
     - about 1,700
   * - top flops' ``D`` from top logic
     - 1,272
     - about 4,200

A buffer that serves several ends counts once for each. Of the scan hops
between flops on different clock roots (a clock gate's or a column's), 8,176
of 8,340 carry hold buffers, against none of the 7,702 hops within one leaf
net and 438 of 4,722 between leaves of one root. The serpentine order
ignores the clock gates, so two fifths of its hops cross between roots. The
``rt_out`` ends still hold +27 ps at FF after their buffers (+90 ps at the
median), while 126 of them miss setup at SS, which suggests that the flow's
repair saw these paths tighter than sign-off does.

Not checked
-----------

DRC ran on 18 of its 652 windows, none of them over a slice. LVS was stopped
twice by the memory guard (at 14 GB and at 26.7 GB of its own, growing by 2
GB every 10 s), and a third try, with little else running, ended without a
report at 33.7 GB and rising. IR was stopped with the whole run and once
more to leave LVS the memory, so neither has a verdict on this layout.
clocks, sdc, constrained and exceptions did not report on the layout,
because the port audit of func at SS had covered 1,144 of 5,485 ports after
50 minutes. mutants was not run here. The flow's fast-corner hold on the
``rt_out`` ends was not compared with sign-off's, and the slew difference at
``scan_out[2]`` was not traced.
