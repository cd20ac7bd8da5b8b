Anhinga-PBUF design plan
========================

Anhinga-PBUF is the header-payload split packet buffer of one 400G port group.
Packets come in on a 512-bit AXI4-Stream, the splitter cuts each one at the
header length H of its class, and the header goes to the slice of its
destination cluster while the payload is striped in 256-byte chunks over all
eight slices. The cluster reads the header, answers with a verdict and possibly
a new header, and the rejoiner puts the packet back together for the traffic
manager. The block runs at 1.2 GHz in ASAP7 and has two levels: the slice
(``pbuf_slice``, placed eight times) and the top (``pbuf``) with the splitter
in its west column and the return path and rejoiner in its east column.

What is seen at the ports, the registers and the chain word formats is given
in the Anhinga-PBUF interface. Figures that rest on the kit's typical-only SRAM
Liberty are marked as estimates.

Data flow
---------

A packet is admitted or dropped at its first beat, so the block never
back-pressures the MAC. The splitter keeps its own credits for every slice
(header slots, which stand for ring entries too, and chunks) and takes them at
admission and allocation. Frees come back to it as events on the status chain,
so a stale status can only make it more careful.

The splitter masks the header, rotates the payload left by H mod 64 bytes so
that each chunk starts on a beat, and writes both rows' ingress chains through
a queue per row. A packet's first chunk goes to the row opposite its header,
and each later chunk to the row opposite the previous chunk. A later chunk
whose preferred row can open none in its cycle goes to the other row. Within a row
the slices are taken in rotation, skipping slices with no openable chunk, and
the allocator predicts the index that the slice's free-list pop will give. It
writes the link of the previous chunk in the same cycle in which it opens the
next one. The descriptor (slot, lengths,
first chunk) follows the packet's last beat into the ring of the header's
slice.

Each slice delivers its ring in arrival order to its cluster, and the cluster
completes entries in any order. A slice offers its ring head to the return path
only when the head is complete, and the eight slices are served round robin.
That is why packets of one cluster leave in arrival order while clusters
interleave freely.

The rejoiner reads the header and then the chunks by following their links,
shifts the payload right by H' mod 64 behind the new header, and frees every
chunk and header slot once all of its reads have returned good data. A drop
walks the links in the same way but reads no data.

Ingress rows and the first chunk
--------------------------------

The first input beat of a packet can hold both header and payload bytes. After
realignment it yields a header word and a payload word in the same cycle, and
a row's chain takes one word a cycle. We therefore require a packet's first
chunk to go to the row opposite its header. If no slice of that row can open
the chunk in time, counting the grants that the allocator's candidates do not
show yet, a packet with payload is dropped at admission, even when the
header's own row has chunks. With H above 64 bytes the first beat does not show yet whether the
packet has payload, so the rule applies to every packet unless its first beat
is also its last and holds at most H bytes.

A row queue of three words sits in front of each row's chain. A header beat
never completes a payload beat, so a row gets at most two words in one cycle,
and only at a packet's last beat, while the chain takes one. A word goes
straight into the chain register when nothing waits. Only a last beat that
completes a payload beat and also leaves a tail adds a word to a row's
backlog, and at most one such beat is in the split and push stages at a time
(the splitter asserts this). The admission rule on queue room (the
Anhinga-PBUF interface, Ingress stream) counts the words waiting and such a
beat in flight against two places, so with its own last beat no backlog
exceeds three words. Words that carry only a descriptor or only a link take a
chain cycle like data words. An assertion in the queue
checks that it never overflows. Every packet that a rule of one waiting word
would admit is admitted. Queues of two words were tried and dropped packets
in the mbist and tap bench runs that must be admitted.

A packet's words can sit in the two row queues for different times, and
without a bound a link or a chunk's first beat could still be queued when the
cluster has already answered and the rejoiner reads or frees that chunk (the
lifecycle model found this, see Protocol models). The deepest backlog of
three words bounds how far a descriptor can run ahead of its packet's last
word in the other row, and the bound is given in the Anhinga-PBUF interface,
section Chain word formats. The shortest path from the descriptor's capture
to the rejoiner's first read in that slice is nine cycles (ring write,
delivery, a cluster that answers at once, and edges 1 to 4 of the egress
latency table), which leaves a margin of three cycles. No bench run forces the
shortest path yet.

Allocation and the status loop
------------------------------

Free lists are FIFOs and frees join the tail, so the entries at the head do
not change until they are popped. Each slice's status slot carries the first
eight entries of its chunk list, the list's length and a pop count modulo 16.
The allocator predicts the index of a new pop as entry n of the last status,
where n is the number of its own pops that the status does not yet show.

The loop from an allocation to the status that shows its pop, for the slice at
position p (0 to 3 from the west) with an empty row queue, is as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - a
     - allocator decision, word written into the row queue
   * - a + 1
     - row chain launch register
   * - a + 2 + p
     - slice capture register, and the pop drives the SRAM write address
       in this cycle
   * - a + 3 + p
     - slice status register shows the pop
   * - a + 4 + p
     - splitter status capture register
   * - a + 5 + p
     - allocator candidate register
   * - a + 6 + p
     - first allocator decision that sees the pop

The pop reaches the splitter two cycles after it happens, and the whole loop is
p + 6 cycles, nine at the east end. Queue wait adds to it cycle for cycle.
Chunks open at most once a cycle. With 65-byte packets at line rate and every
free chunk in one slice, a chunk opens every two cycles, so up to four pops
are in flight at the east end and five with two cycles of queue wait. Three
listed entries are too few for that case, and the allocator would have to
skip the only slice that has free chunks. Eight cover it. One-beat packets
that open a chunk every cycle in one slice need nine entries at the east end,
so admission drops those whose first chunk that slice could not open in time
(eight of every ten are admitted). Beyond that the allocator opens no chunk in
a slice whose pops in flight would reach the eighth listed entry or the listed
length, and takes another slice, for a later chunk only. Eight pops in flight also
keep the 4-bit pop count unambiguous.

Egress path and the read buffer
-------------------------------

The egress latency is counted from the edge that accepts the last completion
beat of a ring-head entry, with the egress idle and ``m_axis_tready`` high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 1
     - slice request register (ring-head match)
   * - 2
     - top request register after the request chain
   * - 3
     - rejoiner command register (arbitration, header read, and the first
       chunk read when it is on the other row)
   * - 4
     - slice command register, and the first chunk read leaves the rejoiner
       when it is on the header's row
   * - 5
     - header macro captures the address
   * - 6
     - slice return register holds the header word
   * - 7
     - read buffer holds the header word
   * - 8
     - carry holds the header, the chunk word is in the read buffer
   * - 9
     - egress output register, the chunk word shifted by H' mod 64 behind
       the header, ``m_axis_tvalid`` high
   * - 10
     - first beat taken by the traffic manager

Edge 0 is the edge that takes the last completion beat. ``m_axis_tvalid``
rises after edge 9 and the first beat is taken at edge 10, against the limit
of 11, and no stage can be added on this path without removing another. An
RTL simulation of a8fce5a, in a scenario outside the bench, gave these edges
for lone packets of 40, 65 and 300 bytes (H 64 and 128) on every cluster.

A read leaves in the command register at edge e, its link is back in the
rejoiner at e + 3 and its word at e + 4. The first read of a chunk asks for
the link, so with four rows a chunk the next chunk's first read leaves at
e + 4, right after the current chunk's last row. An entry is taken at issue
and given back when the drain side passes it to the shifter, at e + 5 at the
earliest. The read buffer size follows from that timing.

.. list-table::
   :header-rows: 1

   * - Need
     - Entries
   * - round trip at one beat a cycle (issue to drain)
     - 5
   * - shifter holding the previous word for the realignment
     - 1
   * - one refused read (seen at e + 4, reissued at e + 5, data at e + 9)
     - 5
   * - reads still landing after ``m_axis_tready`` falls
     - 4
   * - spare, and the power of two that the 4-bit tag gives
     - 1
   * - total
     - 16

With eight entries a single refused read stops the output for about three
cycles, because the missing word is due at the output before its reissue can
return. Sixteen entries let the rejoiner run ten reads ahead of the output, so
one refused read costs no output cycle. Reissues go before any new read, and
the free field of the command word carries one free a row a cycle, oldest
first.

The sixteen entries are split by row, eight for each, and tag bit 3 names the
row. Each entry is then written only from its own row's return chain, which
removes a two-way select on every one of the 8,192 bits. A queue of row bits
keeps the drain in the order of issue, and frees walk each row on its own. A
65-byte packet has its header and its first chunk on opposite rows, so its
reads alternate between the rows and each row holds about half of the reads in
flight. The egress unit bench gives 2.000 to 2.016 cycles a packet with 10% of
reads refused (seeds 1 to 4). If both rows were drawn at random, which the
splitter never does for a first chunk, the split buffer would give 2.125. The
read-buffer model was checked on the shared buffer and has not been run on the
split one.

Memory bandwidth and priorities
-------------------------------

Every macro is single port. Ingress cannot wait, so its writes win everywhere,
and the pop drives the write address in its own cycle. Everything else works
around it.

.. list-table::
   :header-rows: 1

   * - Macro group
     - Order of priority
     - Load per slice at line rate (65-byte packets to every cluster)
   * - payload stripe (four 256x128)
     - ingress write, rejoiner read (refused reads return ``miss``), MBIST in
       test only
     - one write and one read in 16 cycles, each row 512 bits
   * - header store (two banks of two 64x256)
     - ingress write, rejoiner read, cluster write-back, cluster read
     - one row written, read for the cluster, written back and read for
       egress in 16 cycles, on two banks
   * - descriptor ring (one 128x64)
     - descriptor push, completion write, the head's reads for the request
       (bypassed when the completion is for the head), cluster read
     - four accesses in 16 cycles

The rejoiner has one read per row per cycle against one output beat a cycle,
which leaves room for a split header and the retries. A cluster read that
loses waits through the cluster port's valid, and a ring access that loses
waits a cycle. A rewritten header beat goes from the port into a one-beat
write register, which writes its macro in the next cycle that neither ingress
nor the rejoiner takes the bank; while a beat waits there, the port's ready is
low. The register keeps the port's 417 ps input budget away from the macros'
write data (the top found 122 ps too little for both when the port wrote the
macros directly), and the completion goes to the ring in the cycle that writes
the message's last beat, so the egress latency does not change. The worst case for the rejoiner is every
free chunk in one slice. Then ingress writes that stripe on most cycles and
the rejoiner's reads there are refused until ingress pauses. The oneslice
bench run measures the egress rate for it.

With free slots and chunks no packet is dropped at the 400GbE line rate, of
any length, and the slower cases are those below. The figures come from RTL
simulations of a8fce5a in scenarios outside the bench, with clusters that
answer at once. Line rate means a packet every (max(L, 64) + 20) x 8 / 400 ns.

.. list-table::
   :header-rows: 1

   * - Case
     - Measured
   * - line rate, 25 lengths from 1 to 16,383 bytes, H of 4, 64, 68 and 128,
       random destinations
     - no packet dropped
   * - 65-byte packets at line rate to 4, 3 and 2 clusters in turn
     - 2.04 cycles a packet out with none dropped; 2.78 out, falling behind;
       179 of 600 dropped
   * - one cluster's packets back to back (40 and 65 bytes)
     - one every 8.1 and 8.4 cycles
   * - one-beat packets back to back, one a cycle, to the clusters in turn
     - 1.00 cycles each without payload; 2.00 with payload (H 4), and 335 of
       1,600 dropped at admission; 1.49 for 1 to 64 bytes at H 4 or 64, and
       80 of 1,600 dropped
   * - 9,000-byte packets whose chunks are all in one row
     - 1.00 beats a cycle alone, 0.71 to 1.00 while later packets are written
       into that row (0.95 to 1.00 with chunks in both rows)

A slice therefore takes a packet at most once every eight cycles, and
line-rate 65-byte packets need their destinations spread over at least four
clusters.

Floorplan
---------

The slice outline comes from its macros and an estimated cell area at the
starting utilization of 54%.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (um2)
   * - 4 x fakeram7_64x256
     - 33.25 x 46.80
     - 6,224
   * - 4 x fakeram_256x128
     - 16.72 x 84.00
     - 5,618
   * - 1 x fakeram7_128x64
     - 16.72 x 21.60
     - 361
   * - standard cells (2,356 at first synthesis, about 300 for scan and
       1,000 for hold buffers)
     -
     - 3,800
   * - total / 0.54
     -
     - 29,637
   * - slice outline
     - 145 x 205
     - 29,725

Macros stay R0 or MY, and each macro's pin edge faces a logic region at least
14 um wide. The header store is a column on the west side facing east, the
payload stripe two back-to-back columns two macros high with logic on both
sides, and the ring sits above the payload. The cluster port enters the logic
regions from the slice's outer edge.

The north row holds slices 0 to 3 (R0) and the south row slices 4 to 7 (MX),
west to east, with at most 12 um between slices. Four slices and three
channels make 616 um, and two rows and a channel 422 um. The columns' widths
follow from placement. The first top placement filled columns of about 43 um,
so they were widened to 60 um, which gives a die of 732 x 440 um (1.66:1).
Ingress, APB, TAP, test and clock pins sit on the west edge, egress pins on
the east edge, and the cluster ports on the north and south edges in cluster
order.

Top-to-slice chains
-------------------

The channels have room for about 500 horizontal tracks, too few for the wide
buses, so every chain runs through the slices on M6 and crosses a channel as
a straight 12 um hop between abutting M6 pins. The ingress
chain is registered in every slice. The read, return, request and status
chains are combinational through the slices, on M6 over the macros, so one
cycle covers the launching register, up to four slices and the capturing
register. Each chain bit crosses a slice as an entry buffer, its logic (the OR
of the return chain, the slot select of the request and status chains), a
repeater and an exit buffer, all BUFx12f or cells of that drive, fixed in
place on the line between the pins. A 157 um hop (slice and channel) was
planned at about 114 ps at SS. The routed slice's slow view gives at most
106 ps (return), 80 ps (read), 111 ps (request) and 113 ps (status) from pin
to pin (runs/slice_12).

The slice's timing views carry its clock insertion as a negative latency at
its clock pin, so at the top the slice's registers line up with top registers
whose clock is ideal, and a top tree balanced to the slices keeps that. Views
written from the slice's clock-tree database with estimated wires gave hops of
157 to 245 ps, and views from the routed database with its extracted
parasitics gave the figures above, so the top is timed with the routed views.
A slice input that enables a clock gate must settle one gate insertion before
its leaves' edge, which cost the read chain a third of the cycle until the
command register moved to the free-running clock.

.. list-table:: Chain budget at SS, 833 ps period
   :header-rows: 1

   * - Hops
     - Wire (ps)
     - Launch, column wire, setup (ps)
     - OCV 5% (ps)
     - Uncertainty and skew (ps)
     - Total (ps)
     - Slack (ps)
   * - 1
     - 114
     - 200
     - 16
     - 25 + 85
     - 440
     - 394
   * - 2
     - 228
     - 200
     - 21
     - 25 + 85
     - 559
     - 274
   * - 3
     - 342
     - 200
     - 27
     - 25 + 85
     - 679
     - 154
   * - 4
     - 456
     - 200
     - 33
     - 25 + 85
     - 799
     - 34

The 85 ps term is the skew between the slice's leaves and the top's. The hop
count depends on the slice's position p and the chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Hops for the slice at position p
     - Worst position
   * - read (rejoiner to slice)
     - 4 - p
     - p = 0
   * - return (slice to rejoiner)
     - 4 - p
     - p = 0
   * - egress request (slice to rejoiner)
     - 4 - p
     - p = 0
   * - free status (slice to splitter)
     - p + 1
     - p = 3

Every slice is the same netlist, so its port budgets are set for the worst
position of each chain and then hold in all eight.

The cluster ports have 417 ps outside the top, counted from the top's mean
register arrival. The slice takes them at 547 ps and leaves 130 ps to the
top: the top's clock reaches its registers about 850 ps after the pin at SS,
of which a slice's clock pin shares only the trunk, and the 5% derate on
both sides of the rest costs about 80 ps before any wire is counted.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``tck``
     - Case values
   * - func
     - 0.8333 ns
     - 10 ns
     - 40 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - shift
     - 10 ns
     - 10 ns, in phase with ``clk``
     - 40 ns
     - ``scan_en`` 1, ``test_mode`` 1
   * - capture
     - 0.8333 ns
     - 10 ns
     - 40 ns
     - ``scan_en`` 0, ``test_mode`` 1
   * - mbist
     - 0.8333 ns
     - 10 ns
     - 40 ns
     - ``scan_en`` 0, ``test_mode`` 0, MBIST select 1 in every wrapper

The three clocks are asynchronous. The crossings are the APB bridge (request
and acknowledge synchronized, data held, a transfer taken in its access phase
with ``psel`` and ``penable``), the TAP's MBIST start pulse and
status, and the three resets. ``tdo`` launches on the falling edge of ``tck``,
and its 20 ns output budget counts against the falling edge one period later.

``clk`` enters at the middle of the west edge, runs to the die centre and
feeds an H-tree to the eight slice clock pins (each in the middle of the
slice's inner edge) and the two columns. Each slice builds its own tree from
its root gate. The skew target of 100 ps is measured flat over both levels.
The macros' clock pins hang on the register tree, clocked slightly late,
because they need about 50 ps of hold at every corner.

At the top, each column's free-running registers hang on four bands rooted
at the column's tap, and the registers between the slices (the reset
controller, the scan lockups) on the nearest slice position net. Each clock
gate is copied by location, so that no copy drives more than 128 registers,
and every group is delayed to the latest group's arrival at SS. The
latency this leaves, about 700 ps at SS, costs the port paths 5% derate on
the part of the tree that a port's reference and a slice's pin do not
share; hold buffers left surplus by earlier repair are therefore taken out
after global routing, and the slices pad their own cluster inputs' short
paths (the run record of the top's clock tree by place).

Idle power and clock gating
---------------------------

Line cards keep most ports down, so standard-cell power with clocks on and no
traffic may be at most 14% of full load. The clock tree alone breaks that
unless it is gated near the root. Each slice has a root gate at its clock pin
and unit gates below it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Opens for
     - Enable from
   * - slice root
     - any unit below, reset, ``test_mode``
     - OR of the unit enables
   * - ingress capture and pass-through
     - a valid beat, link or descriptor on ``ig_in``
     - the west neighbour's chain register
   * - macro access and return register
     - a read or free command for this slice
     - the slice command register
   * - cluster port
     - ``cl_rx_valid``, a ring entry to deliver
     - the port's input register, ring state
   * - ring, free lists and request
     - any of the above, a request awaiting its acknowledge
     - slice state registers
   * - MBIST controller
     - ``mbist_run``
     - the synchronized test signal

A gate near the root sees its clock early, so its enable must settle about one
insertion delay before the edge. Every enable above comes straight from a
register, which leaves most of the cycle. The read chain is too late to gate
the root directly, so the slice command register stays in a small ungated
front end together with the cluster port's valid capture and the reset
pipeline, about 40 flops a slice. Reset and ``test_mode`` force every gate
open. The idle bench run with power analysis gives the measured share.

The top's wide register groups sit behind gates of their own, so that with no
traffic only about 2,250 of its 21,227 flops still see a clock: the free-list
status capture and the allocator that follows it, the egress request
registers, the credits and totals, a few small control registers in the
rejoiner, and the ``pclk`` and ``tck`` domains. The egress request registers
(8 x 55 flops) take a plain enable. Their enable is the slot's valid bit at
the end of the request chain, which arrives late in the cycle, and behind a
gate it missed setup by 52.6 ps at SS. Each gate drives a whole group and its enable is a register or an OR
of a few, except the splitter's arrival register, which takes
``s_axis_tvalid`` from the port, and the rejoiner's output register, which
follows ``m_axis_tready``. The figures are from a synthesis netlist.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gates
     - Enable
   * - splitter arrival register
     - 534
     - 1
     - ``s_axis_tvalid``
   * - splitter input register
     - 534
     - 1
     - arrival valid
   * - split stage, framing and held attributes
     - 598
     - 1
     - input valid, reset
   * - push stage and packet state
     - 1,250
     - 1
     - split valid, reset
   * - previous beat and waiting descriptor
     - 552
     - 1
     - push valid
   * - row queue entries
     - 2 x 1,755
     - 2
     - push valid or a waiting descriptor, a backlog
   * - ingress chain registers
     - 2 x 582
     - 2
     - as the row queue
   * - free queue entries
     - 2 x 80
     - 2
     - a push
   * - read buffer entries, entry descriptions, packet store
     - 8,192, 192, 352
     - 16, 16, 8
     - the entry's fill, description or packet write
   * - rejoiner carry and output register
     - 512, 597
     - 2
     - a read, ``m_axis_tready`` while a packet drains
   * - register decode
     - 49
     - 1
     - an APB request, reset
   * - register answer
     - 33
     - 1
     - the access stage
   * - class header lengths and reserve
     - 134
     - 1
     - an APB access, reset
   * - event counters
     - 19 x 32
     - 19
     - the counter's event, an APB access, reset

Fields behind a low valid bit keep their old value when a gate stays closed,
and nothing reads them. This includes ``m_axis_tdata`` while
``m_axis_tvalid`` is low. To keep the enables off the reset's buffer tree,
the splitter and the register file open their gates for reset through a local
register, one edge after the reset arrives. The core reset lasts at least five
edges, so every register it clears still sees it. The unit benches of the
splitter, the egress and the registers fail if any of these gates is open once
the block has drained.

Power grid and IR drop
----------------------

The target is under 3% per rail at 1.25 times peak draw, which is 2.4% at peak.
Since the two levels' drops add, we share it as 2.0% for the top and 0.4% for
the slice, 14.0 mV and 2.8 mV at 0.7 V.

Peak draw is the greater of line-rate minimum packets to every cluster and
MBIST on all 72 macros. The macros alone draw 38 mW a slice at their IR
figures (four 5 mW, four 4 mW and one 2 mW), 304 mW for the block, which is
1.28 W/mm2 over a slice (estimate). Sign-off power takes the workload run's
cells plus every macro at its IR figure, which is at least either peak load,
so its drop bounds the real one.

M1 to M6 carry the slice grid (rails, M5 and M6 straps, macro pins on M4 joined
from M5), and the slice's supply pins are its M6 straps. Most of the slice's
drop is in the path from M6 down to the rails, so the M5 straps are dense:
0.216 um wide every 3.6 um, which takes 16% of the M5 tracks. With straps of
0.12 um every 10.8 um the slice dropped 2.0%, and with the dense ones 0.32%
(runs/slice_10). A pitch of 2.7 um would give 0.25%; wider or denser M6
straps gained little and would cost the chains their tracks. The top adds M8 and M9
straps over the whole die, joined to the slices through M7, and its own lower
grid in the columns and channels. Bumps sit on a 50 um grid with VDD and VSS
alternating, so each rail has a bump every 70.7 um on the diagonal. M8 and M9
are therefore strapped wide and each bump is fed over its whole pad.

Reset
-----

Each reset is asserted asynchronously at its pin and released through a
synchronizer in its own domain. Core flops reset synchronously, because the
ASAP7 scan flops have no reset pin. The core reset forces every clock gate in
front of a register that it clears open, so gated slices see it, and is
released through a balanced pipeline to all eight slices. The gates of the
rejoiner's read buffer stay as they are, because the buffer holds only data.
The core reset's assertion is also taken through clk flops before it fans
out, because ``s_axis_tready`` and ``m_axis_tvalid`` are sampled by a MAC and
a traffic manager that the reset does not reach. Both fall from flops one edge
ahead of the logic behind them and reopen with the pipeline's last stage,
each slice closes its cluster port when the reset reaches it, and the APB
answer follows the synchronizer through a synchronizer of its own. The timing at the ports is given in the Anhinga-PBUF
interface, section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Inside the block
     - Seen by the other domains
   * - ``rst_n``
     - packets, free lists, links, rings, credits, registers, counters and
       MBIST status are cleared, the free lists reload full in index order
     - APB answers with ``pslverr`` high, the TAP keeps its state and reads
       zero status
   * - ``presetn``
     - the APB side of the bridge, a transfer in progress is abandoned
     - none
   * - ``trst_n``
     - the TAP controller goes to Test-Logic-Reset, a start not yet passed to
       the core is lost
     - none

A core reset in mid-traffic loses every buffered packet. Nothing from before
the reset can reach a port afterwards, because the splitter's credits, the
rings and the rejoiner all restart together.

Scan
----

Scan uses 32 chains at the block's ports. Chain k is top segment k followed by
segment k mod 4 of slice k div 4, with a lockup latch at each crossing between
top and slice and at each clock-domain change. Each slice has four
segments stitched by placement, and the top's flops are shared out among the
32 top segments. Flops with an asynchronous set or reset stay off the chains,
because the ASAP7 scan flop has neither.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - slice registers (first synthesis)
     - 4,100, four segments of 1,025
   * - top registers (first synthesis)
     - 30,035, 32 segments of about 940
   * - chain length
     - about 1,965 flops, so 3% of the mean is about 59
   * - measured on the routed top (RTL bf2630f)
     - 1,675 to 1,702 flops, the longest 0.9% over the mean
   * - shift time
     - about 20 us a load at 100 MHz

Flops are swapped for scan flops after the floorplan and stitched by location
after global placement, one clock group after another: within each half of
the die a chain takes all the flops of one clock gate (or the free-running
ones) in serpentine order before it moves to the next group, because a hop
between two gates' trees crosses their skew and needs hold buffers. The ASAP7 scan flop has only QN, so a chain inverts
once per flop and the shift simulation expects that. The TAP's flops stay off
the chains, and no chain ends on a synchronizer's first stage.

MBIST
-----

Each slice has one March C- controller that tests its nine macros in parallel,
started from MBIST_CTRL or the TAP's MBIST_START. March C- takes 10 operations
per address, so the 256-row payload macros need 2,560 cycles (2.1 us) and set
the test time. The smaller macros finish earlier and wait. Done and fail per
slice read back through MBIST_STATUS and the TAP.

A completion can still be on its way from a cluster when MBIST starts. Entry
therefore stops admission but keeps the cluster and egress ports open until
every ring is empty, that is until every header credit is back, the splitter
is idle and the rejoiner has sent its last packet. Only then does
``mbist_run`` rise. No completion can arrive during or after the test for an
entry that the test destroyed, and a cluster that never answers keeps MBIST
waiting. At the end the free lists, links and rings are reinitialized as at
reset and status bit 17 is set, while registers and counters keep their
values.

Protocol models
---------------

Two Murphi models check the protocol before the RTL relies on it. ``make
model`` generates each verifier with rumur, compiles it and runs it on two
threads. It runs outside CI.

.. list-table:: Results
   :header-rows: 1

   * - Model
     - Size checked
     - States
     - Time
     - Result
   * - lifecycle (messages)
     - 2 slices (one a row), 2 chunks and 2 header slots each, 2 live
       packets of up to 2 chunks, 1 listed status entry, row queues of 2
     - 2,646,640
     - 87 s
     - no error, always drains
   * - read buffer (cycles)
     - 3 entries, 2 rows a chunk, 3 chunks, packets of up to 2 chunks
     - 3,065,472
     - 166 s
     - no error, always drains

The lifecycle model has one rule per message: packet arrival and admission,
chunk opening with the allocator's prediction from a stale status, link,
descriptor push, status update, delivery to the cluster, completion in any
order, request in ring order, acknowledge, reads that can be refused and
reissued, and frees that join the list's tail. A word that the receiving state
does not expect is an error. It checks that no chunk or slot is allocated while
in use or freed twice, that every read returns what its packet wrote, that a
cluster's packets leave in arrival order, and that every state can drain.

The read-buffer model fires one rule per clock edge. It holds the entry table,
the command, capture, access and return registers, the link table, the free
list and the free queue, with refused reads, early links and output
back-pressure as free inputs. It checks that no read reaches a freed or reused
chunk, that every return finds its entry waiting, that the output follows the
packets' order, and that the buffer can always drain.

Of the second review's cases, the lifecycle model covers the first chunk in
the opposite row and the limit on pops in flight (one listed entry of two
chunks, so the allocator reaches the limit), and the read-buffer model covers
reissues with frees behind them. The read buffer's size and the MBIST drain
are rate and mode questions that the models do not reach.

What we had to decide, and what the models found:

* A drop's free, or a read, can reach a chunk before the chunk's first beat has
  left the other row's queue (lifecycle model, "chunk freed twice"). This led
  to the descriptor rule in Ingress rows and the first chunk.
* Without the limit on pops in flight, a packet's second chunk in the same
  slice, opened before the status shows the first, needs an entry that the
  status does not list. The allocator must then take another slice.
* Frees joining the head of the list break the allocator's prediction at once
  ("allocator predicted the wrong chunk index"), so frees join the tail.
* Freeing a chunk when its last row returns good is wrong when an earlier row
  was refused (read-buffer model, "read of a free chunk"). A chunk is freed when
  none of its reads is in flight or refused and all its rows have been issued.
* A refused read still returns its link, which comes from flops, so the
  rejoiner keeps it and reissues only the data read.
* A drop frees its header slot and ring entry with the acknowledge, since it
  reads no header.

The models leave out the following. Three live packets made the lifecycle
model run past five minutes (over 13 million states), so it keeps two. It takes
one request at a time and lets the read chain act at once, so it does not
exercise the request's ``seq`` bit, which matters only when the rejoiner takes
a request before the previous acknowledge has landed. It has no header
lengths, truncation or reserve beyond one packet. The read-buffer model has
three entries and two rows a chunk instead of 16 and four (four entries took
about four minutes, too close to the limit), one row, no header
reads and no drops, and it checks order and ownership but not the rate.

Test cases from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample becomes a directed case for the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - early drop of a queued chunk
     - fill the south row queue, then a one-chunk packet for cluster 0 whose
       cluster drops it on the first cycle its port allows
     - the chunk is freed once, after its pop, and the free lists match the
       reference model
   * - early read of a queued link
     - as above with a two-chunk packet whose second chunk lands in the north
       row, transmitted at once
     - the packet leaves intact
   * - refused first row
     - one-chunk packet read while ingress writes the same stripe on the
       cycles of its first row read and its reissue, later rows good
     - the chunk is freed only after the first row returns good, and a packet
       that reuses it next leaves intact
   * - stale status with frees
     - every free chunk in one slice, 65-byte packets at line rate, with
       frees of that slice's chunks arriving during the allocations
     - no misprediction assertion, link table and free lists match the
       reference model
   * - completions out of order
     - two packets for one cluster completed in reverse order, one dropped
     - the other leaves, in arrival order with the rest of that cluster

Verification plan
-----------------

The self-checking top-level testbench runs against a reference model of the
buffer. Every run compares each egress packet with the expected one, checks
the counters, and at the end compares the free lists, link table and rings
with the model. Assertions in the RTL cover the allocator's prediction at
every pop, free-list and row-queue overflow and the ring pointers. An assertion
that the popped index is at the macro's address in the pop cycle is still to
be added.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - workload
     - minimum packets to every cluster at line rate, measures cycles per
       packet in and out (at most 2.0) with no drop, gives activity for power
   * - idle
     - clocks on, no traffic, gives activity for the idle share
   * - mixed
     - mixed sizes at line rate, every header length from 4 to 128, reads and
       writes forced onto one slice
   * - drops
     - admission limits (header slots, chunks, reserve), one slot given back
       with two packets back to back, truncation at a lowered reserve, and
       (planned) drops for a full opposite row and for queue room
   * - oneslice
     - free chunks crowded into one row while one cluster keeps cycling
       through the last chunks, with the five directed cases of the models
       above (planned)
   * - stalls
     - random ``m_axis_tready``, long stalls, stalls on the first and last
       beat, refused reads
   * - resets
     - each reset alone in mid-traffic with idle slices gated, an access in
       the first cycle after each reset ends
   * - mbist
     - MBIST from APB and from the TAP in mid-traffic, a planted fault, then
       traffic, on RTL and on the final netlists, and (planned) a start with
       a completion still outstanding
   * - tap
     - IDCODE, BYPASS, MBIST_START and MBIST_STATUS through the TAP
   * - random
     - random sizes, classes, destinations, verdicts, rewrites and port
       timing
