Chain feed-throughs on their pin lines
======================================

The first routed slice (run 07) missed the clock by 139 ps at placement,
181 ps after the tree and 209 ps routed, almost all of it on the
combinational chains. These runs put the chain paths where the floorplan
meant them to be, re-derive the chain and ingress port budgets, and end
on RTL 2ec42a4, which brought the other half of the slice's fixes (the
cluster ready and the write-back enable from registers).

What the paths showed
---------------------

At placement the gate of a feed-through sat wherever its local input
pulled it. For ``rt_in[434]`` (pins at y = 109.7 um) the OR gate stood at
the south edge, so repair strung eight repeaters along a detour of about
210 um::

    input1744/Y     BUFx6f_ASAP7_75t_SL   35.37  104.22
    _21736_/Y       NAND2x2_ASAP7_75t_L   83.32    1.08
    rebuffer9861/Y  INVx6_ASAP7_75t_SL   142.24   39.15
    rebuffer6022/Y  BUFx6f_ASAP7_75t_SL  143.10  107.19   slack -139.2

Once the paths were straight, setup repair stopped early because it
priced area above slack ("1 % of the period is worth 1.9 % of area") and
sized the chain buffers down to x2. It also dropped some new repeaters
tens of microns off the pin row (``rebuffer9275`` of ``rt_out[436]``
stood 46 um above its pins).

After the tree the same paths lost another 44 ps with no change in the
data path. The input and output delays both count from the reference
register at the mean clock arrival, and the timer removes no pessimism
between them, so the late and early derates on the slice's 290 ps of
tree both land on every feed-through::

    rt_q[128]$_DFF_P_/CLK   306.3   launch reference, late
    rt_q[128]$_DFF_P_/CLK  1095.9   capture reference, early (833.3 + 262.6)
    clock reconvergence pessimism   0.0

At global routing the chain nets over the payload stripe took M5 detours
(``net2311`` of ``er_out[52]`` went up to y = 71 um and back from y = 25
um), because M6 kept a quarter of its capacity in reserve while it is
the only horizontal layer over the macros. The AO22 of that path then
drove 28.7 fF with a 193 ps slew.

What changed
------------

* After global placement every feed-through path is put on the row of
  its pins: its first cell beside the macro column at its entry, its logic
  at the east edge of the west logic region and its last cell 52 um east
  of that, so a hop's three cells stand about 52 um apart, also across
  the channel. Port buffers start at x4.
* After setup repair, chain cells that ended off their pin row are moved
  back, and repair runs once more.
* Repair may spend 20% of area for 1% of period, and the chain nets keep
  to M4-M6.
* M6 keeps 15% of its capacity for detailed routing instead of 25%.
* Chain budgets: the 44 ps of tree derate on a feed-through comes out of
  the row's 43 ps of spare, so feed-through ports add up to 650 ps (172
  and 478 for 194 and 500). The constraints file gives the derivation.
* Ingress hop: the capture register sits mid-slice, so ``ig_out`` gets
  400 ps outside and ``ig_in`` 430 ps (600 and 150 before), which adds
  up to the 808 ps of the hop plus 22 ps for the channel and skew.
* ``slice_id`` is a static strap and gets two cycles for setup.
* The hold margin is 10 ps instead of 15.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Change
     - Placed WNS (ps)
     - Clock tree WNS (ps)
     - Global route WNS (ps)
     - Detailed route
   * - 07
     - 7840859
     - before
     - -139.2
     - -181.0
     - -201.4
     - clean
   * - 08
     - 0bf9a60
     - paths on their pin rows, repair price, M5-M6, old budgets
     - -37.1
     - -79.8
     -
     -
   * - 10
     - see below
     - new budgets, M6 reserve 10%
     - +12.2
     - -32.0
     - -71.2
     -
   * - 11
     - 2ec42a4
     - new RTL
     - -4.2
     - -47.7
     - -69.6
     - 5,020 violations, 4,396 of them M6 shorts, stopped
   * - 12
     - 2ec42a4
     - chain nets M4-M6, M6 reserve 15%, hold margin 10 ps
     - -8.1
     - -36.2
     - -79.6
     - clean

Run 08 is on the old budgets; the others on the new ones, which give
feed-throughs 44 ps more with ideal clocks and the same after the tree.
Run 10 was synthesized while the slice's RTL changes were landing, so its
RTL lies between 0bf9a60 and 2ec42a4 and was not recorded.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 07 WNS (ps)
     - Run 07 TNS (ns)
     - Run 07 hold (ps)
     - Run 12 WNS (ps)
     - Run 12 TNS (ns)
     - Run 12 hold (ps)
   * - Placement
     - -139.2
     - -68.9
     -
     - -8.1
     - -0.01
     -
   * - Clock tree
     - -181.0
     -
     - +1.2
     - -36.2
     -
     - +10.0
   * - Global route
     - -201.4
     -
     -
     - -79.6
     -
     -
   * - Final, SS
     - -208.8
     - -173.6
     - +7.0
     - -39.4
     - -20.8
     - +21.0
   * - Final, FF
     - -96.2
     - -38.0
     - +4.3
     - +39.0
     - 0
     - +9.7

The final rows use the routed slice's one extracted SPEF at both
corners, as run 07 did. The worst routed paths are ``fs_out`` and ``er_out`` bits::

    er_in[137] (in)                        495.3
    input333/Y   BUFx12f_ASAP7_75t_SL       520.8
    _18862_/Y    AND2x4_ASAP7_75t_L         546.8
    _18863_/Y    AO21x2_ASAP7_75t_L         577.3
    rebuffer9634/Y BUFx6f_ASAP7_75t_SL      599.9
    output2218/Y BUFx12f_ASAP7_75t_SL       631.6
    er_out[137] (out)                       636.0   slack -39.4

The hop takes 154 ps from pin to pin against the plan's 114 ps, so the
chains still miss by about 5% of the period. At four hops a row that is
40 ps slower per hop does not close, so either the hop or the row budget
has to give at the top.

Hold buffers fell from 4,538 (370.7 um2, 9.2% of the standard-cell area)
to 3,790 (319.7 um2, 7.7% of 4,127.1 um2), counted by
``make slice-hold-share`` on the routed DEF. Most of the saving is the
smaller margin: run 11, on the same RTL with 15 ps, had 5,492 hold
buffers at global routing (10.9%). Of its hold chains about 1,450 ended
on macro write data, 663 on flop D pins and 358 on scan inputs.

After the tree the flops on port paths lie between -4.0 and +31.1 ps of
the mean arrival at SS (``u_ring.request_q[43]`` the latest) and within
+16.8 ps at FF. The header macros are clocked 26 to 38 ps after the mean
at SS.

``make ci-flow`` passed on run 12 in 7 min 6 s. Its early sign-off passed
lock, placement, exceptions, constrained and sdc, and counted 3,800
endpoints under the ``slice_id`` multicycle.

Not checked
-----------

Sign-off's own timing, clocks, electrical and DRC/LVS runs. FF hold on
a fast-corner extraction: the SS SPEF gives longer wires, so the +9.7 ps
may be optimistic by a few picoseconds. The top has not been timed with
the new views, and the slower hop has not been confirmed there, nor the
channel's share of it.
