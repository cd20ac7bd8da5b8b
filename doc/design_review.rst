Anhinga-PBUF design review
==========================

The plan was reviewed before design work by working concrete cases through it.
Each row gives the failing case, how serious it is, what changed in the plan
(or why nothing did), and the test or run that shows it. Runs of the top-level
testbench are named by their test name. A case that the bench does not contain
yet is marked planned. Rows 17 to 20 come from a second review of the
corrected plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The free-list status reaches the splitter p + 3 cycles after a pop at
       position p. With one free header slot in slice 3, two 65-byte packets
       for cluster 3 two cycles apart are both admitted and a live header is
       overwritten. With every free chunk in slice 3, the next chunk opens
       while the splitter still sees the old head, and a chunk links to
       itself.
     - serious
     - Free lists are FIFOs and frees join the tail. The splitter keeps its
       own credits per slice, taken at allocation and returned by free
       events. The status slot lists the head of the chunk list and a pop
       count, so each pop in flight has a known index.
     - oneslice, drops and the lifecycle model
   * - 2
     - The rejoiner learns a chunk's slice from a link far away, too late for
       the allocator to keep writes out of that slice. A 9,000-byte packet
       read while a 1,500-byte packet is written meets a write in one stripe
       about once in four chunks, and ingress cannot wait.
     - serious
     - Ingress writes win at every macro. A read that meets a write returns
       ``miss`` in its own return slot and is reissued. The row rule for
       first chunks remains only where the rows' chains need it.
     - mixed, stalls
   * - 3
     - A header write buffer behind reads delays the write after the pop, which
       breaks the pop-to-address rule, and a third conflict in a row overflows
       it.
     - serious
     - No write buffer. Ingress writes win (row 2).
     - assertion that the popped index is at the macro's address in the pop
       cycle, in every run (planned)
   * - 4
     - Following links costs a cycle per chunk, so a 9,000-byte packet runs at
       81% of line rate and a dropped jumbo frees slower than it arrived.
     - serious
     - A read can ask for the chunk's link, returned from flops a cycle ahead
       of the word, so the next chunk's first read follows the last row at
       once. A drop reads links only.
     - mixed (egress rate), drops (jumbo drops at line rate)
   * - 5
     - The kit's simulation views of the macros are unusable, so payload reads
       back unknown and March C- fails at its first read.
     - serious
     - The project writes behavioural models of the three macros.
     - every run on RTL and netlists, mbist
   * - 6
     - With ``m_axis_tready`` low for one cycle inside a 1,500-byte packet,
       about six reads are in flight and beats are lost, and a freed chunk
       cannot be read again.
     - serious
     - A read buffer in the rejoiner. A read is issued only into a free entry,
       and frees follow the last good read.
     - stalls and the read-buffer model
   * - 7
     - A core reset does not reach a slice whose root clock gate is closed,
       which then keeps stale free lists. A late-released slice sees beats in
       the first cycle after the splitter's reset ends.
     - serious
     - Reset forces every clock gate open and is released through a balanced
       pipeline. Ready and the APB answer come from its last stage.
     - resets
   * - 8
     - MBIST is started with 40 packets buffered. Ingress keeps writing
       during the test, and afterwards the flops describe packets whose data
       March C- has overwritten.
     - serious
     - Entry stops admission and drains the block, and exit reinitializes the
       free lists, links and rings and reports that contents were lost.
     - mbist
   * - 9
     - With every signal pin on one macro edge, the slice's macros do not fit
       145 um unless rotated or faced in pairs with too narrow a pin channel.
     - serious
     - Macros stay R0 or MY with each pin edge facing a logic region at least
       14 um wide, arranged as in the Anhinga-PBUF design plan, section
       Floorplan.
     - slice floorplan check and first placement
   * - 10
     - The combinational chains miss the cycle on M4, and the budget had no
       skew term (844 ps before skew).
     - serious
     - The chains run on M6 with x4 LVT or SLVT hop drivers, and the budget
       carries 85 ps of skew (799 ps of 833 at four hops).
     - flat timing over both levels, every mode, SS and FF
   * - 11
     - With VDD and VSS alternating on the 50 um bump grid each rail has half
       the bumps, and the top's drop roughly doubles. The top's share fails
       while the slice's is four times its measured drop.
     - serious
     - Shares set to 2.0% top and 0.4% slice. M8 and M9 are strapped wide and
       each bump is fed over its whole pad.
     - IR sign-off at both levels and the project's IR check at 1.25 times
       peak
   * - 12
     - Hold buffers on the 1,681 macro inputs per slice plus scan give about
       12.9% of cell area against a limit of 10%.
     - serious
     - The macros' clock pins hang on the register tree, clocked slightly
       late. Hold buffers count in the cell estimate.
     - hold-buffer area check on the routed slice
   * - 13
     - A design that drops every packet meets the throughput goals.
     - minor
     - The workload run must have zero drops.
     - workload
   * - 14
     - 65-byte packets need about five read-chain commands a packet against
       four slots in two cycles.
     - minor
     - Each command word has a read field and a separate free field.
     - workload
   * - 15
     - ``tdo`` launches on the falling edge, so a 20 ns budget against a
       rising-edge capture leaves nothing.
     - minor
     - None. The budget counts against the falling edge one period after
       launch, where the chip's TAP network retimes ``tdo``, as the
       Anhinga-PBUF interface, section Test access port, and the
       Anhinga-PBUF design plan, section Clocks and modes, state.
     - functional constraints and sign-off timing
   * - 16
     - The size limits are twice the cell estimates, so a design three times
       the plan would pass.
     - minor
     - None. The limit is a ceiling for synthesis, whose settings alone move
       the count by half. The planned sizes are tracked against the measured
       counts in the README.
     - README size row at every synthesis
   * - 17
     - One row without free chunks. The first input beat yields a header word
       and a payload word in one cycle, and a row's chain takes one word a
       cycle.
     - serious
     - A packet's first chunk goes to the row opposite its header, and a
       packet with payload is dropped when that row has no free chunk. Each
       row has a queue of three words in front of its chain, and admission
       keeps room in each (the Anhinga-PBUF interface, Ingress stream).
     - drops (south row full: north-cluster packets dropped, south-cluster
       packets admitted, nothing admitted lost) and the splitter's unit test
       (queue overrun). From the ports the north drops cannot be told apart
       from header-slot drops, since filling the south row with one-chunk
       packets also takes every north header slot.
   * - 18
     - Three listed status entries are too few. The loop from allocation to
       the status that shows the pop is p + 5 cycles, so 65-byte packets into
       one slice have four or five pops in flight.
     - serious
     - The status slot lists eight entries, and the allocator opens no chunk
       in a slice whose pops in flight would reach the eighth entry or the
       list's length.
     - oneslice and the lifecycle model
   * - 19
     - An eight-entry read buffer cannot hide a refused read. The reissue's
       word lands five cycles late, and eight entries leave two to spare.
     - serious
     - The read buffer has sixteen entries.
     - stalls (refused reads with back-pressure), workload rate
   * - 20
     - A completion left over from before MBIST arrives for an entry that the
       test has destroyed.
     - serious
     - MBIST entry stops admission but keeps the cluster and egress ports open
       until every ring is empty, and only then runs the test.
     - mbist (a completion held for about 6,000 cycles after the start)
   * - 21
     - Found by the lifecycle model. Nothing orders a packet's words across
       the two row queues, so a descriptor can reach the ring while the last
       link or first chunk beat of its packet still waits in the other row's
       queue, and a fast cluster lets the rejoiner read an unwritten link.
     - serious
     - The splitter sends a descriptor at most three cycles ahead of its
       packet's last word in the other row. That word reaches its slice at
       most six cycles after the descriptor, and the shortest path from a
       descriptor push to the first read of the packet is nine cycles.
     - by the bound in the Anhinga-PBUF interface, section Chain word
       formats; no bench run forces the nine-cycle path (planned)
   * - 22
     - Found by the rejoiner's unit test. Three reads refused in a row on one
       row delay a word by more than sixteen entries can cover, and 65-byte
       packets then leave at 2.08 cycles each on that seed.
     - minor
     - None yet. With the unit test's 10% random refusals, 39 of 40 seeds
       stay within 2.05 cycles a packet. Real refusals come from ingress
       writes, and the workload run measures 2.0.
     - egress unit test, seed 24 (fails, listed)
   * - 23
     - Found in the slice layout. A chain hop (a slice and its channel) takes
       about 154 ps at the slow corner against the plan's 114 ps, so a
       four-hop row of the read, return, request and status chains is about
       160 ps short of one cycle at the top.
     - serious
     - Fixed without a change of architecture. Most of the 154 ps came from
       timing views written from the slice's clock-tree database with
       estimated wires, and from a read chain that enabled a clock gate. Each
       chain bit now crosses the slice through four fixed BUFx12f stations on
       M6, the command register runs on the free-running clock, and the top
       reads views from the routed slice: the slow view gives at most 80 to
       113 ps a hop, top placement misses by 4.4 ps, and after routing no
       chain is among the top's failing paths.
     - runs/slice_10, runs/slice_12, runs/top_03, flat timing over both
       levels (runs/checks_02)
