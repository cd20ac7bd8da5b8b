Anhinga-PBUF interface
======================

Anhinga-PBUF takes packets from the MAC on a 512-bit AXI4-Stream, keeps each
packet's header in the slice of its destination cluster and its payload in
256-byte chunks striped over all eight slices, hands the header to the cluster,
takes back the cluster's verdict and rewritten header, and sends the rebuilt
packet to the traffic manager on a second 512-bit stream. This document gives
what can be seen at the ports and registers of the top (``pbuf``) and of the
slice (``pbuf_slice``), with enough detail to verify the block from it. Byte 0
of a 512-bit word is ``data[7:0]``, and byte *k* is ``data[8k+7:8k]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.2 GHz (833.3 ps). Scan shift runs it at 100 MHz.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released
       synchronously to ``clk`` inside the block.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low.
   * - ``tck``
     - in
     - TAP clock, 25 MHz, asynchronous to both other clocks.
   * - ``trst_n``
     - in
     - TAP reset, active low.

Each reset can be asserted alone. Its effect is confined to its own domain:

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What the other domains see
   * - ``rst_n``
     - Every packet in the buffer, the free lists, links and rings, the
       splitter's credits, the APB registers (class header lengths and
       reserve go back to their defaults), the counters and the MBIST status.
       Packets in flight on the ports are lost.
     - APB transfers complete with ``pslverr`` high while the core is in
       reset. The TAP keeps its state, and MBIST_STATUS reads zero. A TAP
       start while the core is in reset is lost.
   * - ``presetn``
     - The APB side of the register bridge. A transfer in progress is
       abandoned; the register it addressed may or may not have been written.
     - Traffic and register contents are unaffected.
   * - ``trst_n``
     - The TAP controller (Test-Logic-Reset, IDCODE selected). A start
       request not yet passed to the core is lost.
     - Traffic and registers are unaffected.

No port accepts a transfer while the logic behind it is in reset. The core
reset reaches the logic through a synchronizer and two more ``clk`` flops,
which take its assertion as well as its release, so every output that a
clocked partner samples changes only after a ``clk`` edge. Counting the first
``clk`` edge after the assertion as edge 1, the stream handshakes
(``s_axis_tready`` and ``m_axis_tvalid``) fall at edge 3 and the logic behind
them takes the reset at edge 4, so a beat that they accept until then goes
into logic that is not yet in reset and is lost with it. An assertion within
the setup and hold window of edge 1 moves every edge one later. Each slice
closes its own cluster port when the reset reaches it, so ``clN_rx_ready``
falls at edge 4 and ``clN_tx_valid`` at edge 5 (5 and 6 with the window), and
until then the slice works normally.
``s_axis_tready`` rises again at the fifth ``clk`` edge after the release,
and from then on every port works normally, so the first transfer is
accepted as any other. The APB side learns of the core reset through a
synchronizer, so an access answers with ``pslverr`` from at most three ``pclk`` edges after the
assertion until at most three ``pclk`` edges after ``s_axis_tready`` rises,
and normally after that. This holds when ``rst_n`` stays low for at least
three ``pclk`` periods, because a shorter pulse can let the core execute,
after its release, a request that the bridge then answers with ``pslverr``.
The register bridge expects ``clk`` to run at least
four times faster than ``pclk``, and to keep running while the core is in
reset.

Ingress stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``s_axis_tdata``
     - 512
     - Packet bytes, byte 0 first.
   * - ``s_axis_tkeep``
     - 64
     - Byte enables. All ones except on the last beat, where they are
       contiguous from byte 0.
   * - ``s_axis_tlast``
     - 1
     - Last beat of the packet.
   * - ``s_axis_tuser``
     - 4
     - Class, read on the first beat.
   * - ``s_axis_tdest``
     - 3
     - Destination cluster, read on the first beat.
   * - ``s_axis_tvalid``
     - 1
     - Beat present.
   * - ``s_axis_tready``
     - 1
     - High whenever the core is out of reset. The block never
       back-pressures the MAC.

A packet has length L bytes (1 to 16,383). Its class selects a header length
H from the CLASS_HLEN registers. The first min(L, H) bytes are the header and
the rest is the payload, P = L − H bytes when L > H and none otherwise.

Each packet is admitted or dropped at its first beat. A dropped packet is
consumed at line rate and counted in DROP_CNT of its cluster. A packet is
dropped when any of these holds at its first beat:

* the destination slice has no header slot left (64 per slice; a slot and a
  ring entry are taken and returned together);
* the free chunks of all slices, less the chunks that admitted packets may
  still open, are fewer than RESERVE (an admitted packet that may have
  payload counts RESERVE chunks, or one if its first beat is also its last,
  less the chunks it has opened, from its first beat until two cycles after
  its last beat; a packet without payload counts none);
* the packet may have payload (anything but a first beat that is also the
  last and holds at most H bytes) and no slice of the row opposite its
  header's row can still open its first chunk, because every slice of that
  row has no free chunk left or has all eight listed entries in flight once
  the chunks that earlier packets open up to the cycle after its first beat
  are counted (a packet's first chunk always goes to that row; later chunks
  may be in either row);
* the packet may need a second chunk (its first beat is not its last) and a
  slice would have seven chunks in flight;
* a row queue (three words in front of each row's ingress chain) holds
  more than two words when counted as the words waiting in it, plus one if
  the beat just before the first beat is a last beat that puts two words
  into either row, plus one if the beat before that is a last beat that puts
  two words into this row;
* MBIST is active or draining.

Each cycle a row's chain takes one word, and a word that carries only a
descriptor or only a link takes its cycle like a data word.

A packet whose payload exceeds RESERVE chunks keeps its first RESERVE x 256
payload bytes, is flagged truncated, and counts in TRUNC_CNT. The rest of its
bytes are consumed and discarded.

A transmitted packet's header slot counts as free for every packet whose first
beat is taken three or more cycles after the clk edge that takes its last
egress beat, and its chunks from five cycles, plus one when H' exceeds 64 and
plus one when the packet leaves in one beat fewer than ceil(H' / 64) +
ceil(P / 64), whatever the slices that hold them; later still when other frees
are queued ahead of them (each row sends one free a cycle).
An entry that its cluster drops is walked in its ring's round-robin turn at
about four cycles a chunk, with no output. Its header slot is freed as the
walk starts and each chunk as the walk passes it.

Egress stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``m_axis_tdata``
     - 512
     - Rebuilt packet bytes, byte 0 first.
   * - ``m_axis_tkeep``
     - 64
     - All ones except on the last beat, contiguous from byte 0.
   * - ``m_axis_tlast``
     - 1
     - Last beat.
   * - ``m_axis_tuser``
     - 17
     - Bits 15:0 the cluster's egress metadata, bit 16 the truncated flag.
       Valid on every beat of the packet.
   * - ``m_axis_tdest``
     - 3
     - The cluster that handled the packet, on every beat.
   * - ``m_axis_tvalid``
     - 1
     - Beat present.
   * - ``m_axis_tready``
     - 1
     - Traffic-manager back-pressure, honoured on every beat.

A transmitted packet is the cluster's header (H' bytes) followed by the stored
payload (P bytes). A packet that the cluster drops never appears. Packets of
one cluster leave in their arrival order; packets of different clusters leave
in any order (the slices are served round robin). With ``m_axis_tready`` high
and no other packet in the rejoiner, the first beat leaves at most 11 cycles
after the cycle in which the slice accepts the last beat of the completion of
a ring-head entry.

Cluster ports
-------------

Each cluster *N* (0 to 7) has one port pair, ``clN_tx_`` from the buffer and
``clN_rx_`` to it, 256 bits wide with AXI4-Stream handshakes.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``clN_tx_data``
     - 256
     - Descriptor or header beat.
   * - ``clN_tx_last``
     - 1
     - Last beat of one entry's message.
   * - ``clN_tx_valid`` / ``clN_tx_ready``
     - 1 / 1
     - Handshake; a beat moves when both are high.
   * - ``clN_rx_data``
     - 256
     - Completion or rewritten header beat.
   * - ``clN_rx_last``
     - 1
     - Last beat of one completion message.
   * - ``clN_rx_valid`` / ``clN_rx_ready``
     - 1 / 1
     - Handshake.

The slice sends every ring entry to its cluster in arrival order as one
message: a descriptor beat, then ceil(h / 32) header beats of 32 bytes, where
h is the stored header length. Bytes past h in the last beat are zero. An
entry is delivered once the last beat of its message has been taken.

.. list-table:: Descriptor beat (``clN_tx_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - Ring index
   * - 13:6
     - Stored header length h in bytes, min(L, H)
   * - 27:14
     - Stored payload length in bytes
   * - 28
     - Truncated
   * - 32:29
     - Class
   * - 255:33
     - Zero

The cluster answers each entry once, in any order, with a completion message:
a completion beat, followed by ceil(H' / 32) rewritten header beats when the
rewrite bit is set. ``clN_rx_last`` marks the message's final beat.

.. list-table:: Completion beat (``clN_rx_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - Ring index
   * - 6
     - Transmit (1) or drop (0)
   * - 7
     - Rewrite: header beats follow
   * - 15:8
     - H', the new header length in bytes, 1 to 128; used only with rewrite
   * - 31:16
     - Egress metadata
   * - 255:32
     - Ignored

Without rewrite the stored header is sent unchanged, with H' = h. Bytes
past H' in the last rewritten header beat are ignored. A
completion for an entry that was not delivered, or a second completion for
one entry, is a protocol error of the cluster; its effect is undefined.
The slice may hold ``clN_rx_ready`` low while its header store is busy. It
raises ready one cycle after ``clN_rx_valid`` rises, keeps it low for at
least one cycle between messages, and may keep it low for one cycle after a
completion beat with the rewrite bit.

APB registers
-------------

APB3 on ``pclk``: ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``. The registers are
in the core domain behind a request and acknowledge bridge, so every access
takes several ``pclk`` cycles. An access to an unlisted address, a write to a
read-only register, an illegal value, or any access while the core is in reset
completes with ``pslverr`` high and changes nothing.

A CLASS_HLEN or RESERVE write applies to every packet whose first beat
follows the write's APB answer, and a packet whose first beat falls within
the transfer may use either value. A packet keeps the H and RESERVE of its
first beat to its end, truncation included.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x50B0_0001
     - Block identifier.
   * - 0x004
     - RESERVE
     - RW
     - 36
     - Bits 5:0: chunks kept free for one maximum packet, 1 to 63. A value
       outside 1 to 63 (bits 31:6 included) is illegal.
   * - 0x008
     - MBIST_CTRL
     - WO
     - 0
     - Bit 0: write 1 to start MBIST. Reads return 0. Bits 31:1 are
       ignored.
   * - 0x00C
     - MBIST_STATUS
     - RO
     - 0
     - Bits 7:0 done per slice, 15:8 fail per slice, 16 busy (from a start
       through the drain and the test until bit 17 is set), 17 contents
       reinitialized.
   * - 0x010
     - TRUNC_CNT
     - RC
     - 0
     - Truncated packets, counted six cycles after the packet's last beat.
   * - 0x014
     - EGRESS_CNT
     - RC
     - 0
     - Packets transmitted on the egress stream, counted two cycles after
       the last beat.
   * - 0x018
     - CL_DROP_CNT
     - RC
     - 0
     - Packets dropped by a cluster's verdict, counted two cycles after the
       rejoiner takes the entry for its walk (five cycles after the last
       completion beat when the rejoiner is idle).
   * - 0x040 + 4c
     - CLASS_HLEN[c]
     - RW
     - 64
     - Header length of class c (0 to 15) in bytes, 4 to 128 in steps of 4.
   * - 0x080 + 4n
     - ADMIT_CNT[n]
     - RC
     - 0
     - Packets admitted for cluster n, counted five cycles after the
       packet's first beat.
   * - 0x0C0 + 4n
     - DROP_CNT[n]
     - RC
     - 0
     - Packets for cluster n dropped at ingress, counted five cycles after
       the packet's first beat.

RC counters read their value and are cleared by a write of any value. Counters
saturate at 0xFFFF_FFFF. A counter changes at the given number of ``clk``
edges after the edge that takes its event's beat (or the request). A
clearing write in the cycle of an event leaves the count at one.

Test access port
----------------

IEEE 1149.1 TAP on ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``, with a
4-bit instruction register that captures 0101. ``tdo`` changes on the falling
edge of ``tck``. Its output budget counts against the falling edge one period
after launch, where the chip's TAP network retimes it.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE (after reset)
     - 32 bits, the IDCODE value below
   * - 0010
     - MBIST_START
     - 1 bit; Update-DR with a 1 shifted in sends a one-cycle start pulse
       to the core. The pulse rises at the ``tck`` rising edge that leaves
       Update-DR, so with ``tck`` stopped at 0 in Update-DR the start waits
       for the next edge.
   * - 0011
     - MBIST_STATUS
     - 18 bits, a copy of MBIST_STATUS taken whole. A capture shows the
       status as it was at most nine ``tck`` cycles earlier, counted from a
       change, from a ``tck`` restart or from the release of ``trst_n``.
   * - 1111
     - BYPASS
     - 1 bit, captures 0

Every other code selects BYPASS. The IDCODE value is 0x0A5B_0C4D (version 0,
part 0xA5B0, manufacturer 0x626, bit 0 set).

MBIST
-----

A start from APB or the TAP first stops admission (new packets are dropped and
counted), keeps the cluster and egress ports open until every ring is empty,
then closes them and runs March C- on all 72 macros at once. When every slice
is done, the free lists, links and rings are reinitialized, status bit 17 is
set, and the block accepts traffic again. A start while MBIST is busy is
ignored. A start clears bit 17, and the done and fail bits then show each
slice's progress in the new test and hold its result until the next start or
core reset. Every slice runs the same sequence from the same ``mbist_run``
edge, so all eight done bits rise in the same cycle: a read shows none or all
of them, and a fail bit is never set without its done bit. The TAP takes
the status word whole, so the changes at a start, at the end and at the exit
each appear in a TAP read entirely or not at all. MBIST waits for the
clusters to answer every outstanding entry.
Registers and counters keep their values across MBIST.

Test ports
----------

``scan_in[31:0]``, ``scan_out[31:0]``, ``scan_en`` and ``test_mode`` serve
the 32 scan chains; they are low in functional use. ``test_mode`` also holds
every clock gate open.

Shift runs ``clk`` at 100 MHz. Times below count from a rising edge of
``clk`` at its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Tester timing in shift
   * - ``scan_in[31:0]``
     - Driven from 1 ns to 4 ns after the edge, held until 1 ns after the
       next one.
   * - ``scan_out[31:0]``
     - Valid from 6 ns after the edge, held until 0.2 ns after the next
       one. Strobe within that window.

Slice ports
-----------

The slice ``pbuf_slice`` is placed eight times. ``slice_id[2:0]`` is tied at
the top: bit 2 is the row (0 north, 1 south) and bits 1:0 the position from
the west. Slice *s* serves cluster *s*.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - Clock; synchronous reset from the top's balanced pipeline.
   * - ``slice_id``
     - 3
     - Position, tied.
   * - ``ig_in`` / ``ig_out``
     - 585
     - Ingress chain, west to east; ``ig_out`` is ``ig_in`` delayed one cycle.
   * - ``rd_in`` / ``rd_out``
     - 34
     - Read and free commands, east to west; ``rd_out`` is ``rd_in`` buffered.
   * - ``rt_in`` / ``rt_out``
     - 532
     - Read return, west to east; ``rt_out`` is ``rt_in`` OR the slice's own
       return register.
   * - ``er_in`` / ``er_out``
     - 228
     - Egress requests, west to east; four 57-bit slots, the slice replaces
       slot ``slice_id[1:0]`` with its own request register.
   * - ``fs_in`` / ``fs_out``
     - 240
     - Free-list status, east to west; four 60-bit slots, the slice replaces
       its own slot with its status register.
   * - ``cl_tx_*`` / ``cl_rx_*``
     - 256 + 3 each
     - The cluster port above.
   * - ``mbist_run``
     - 1
     - High for the whole test; the slice's controller starts on its rise.
   * - ``mbist_done`` / ``mbist_fail``
     - 1 / 1
     - Held from the end of the test until ``mbist_run`` falls.
   * - ``scan_en``, ``test_mode``
     - 1
     - Test controls.
   * - ``scan_in`` / ``scan_out``
     - 4
     - The slice's four scan segments.

Chain word formats
~~~~~~~~~~~~~~~~~~

Each format is a packed word, its first field in the most significant bits.
``index`` is a chunk index within a slice, 0 to CHUNKS − 1, and a chunk
identifier is {slice[2:0], index[5:0]}.

.. list-table:: Ingress word (``ig_``), 585 bits
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``dsc_valid``, ``dsc_slice``
     - 1, 3
     - Descriptor push for the named slice
   * - ``dsc_truncated``, ``dsc_class``
     - 1, 4
     - Descriptor flags
   * - ``dsc_hdr_len``, ``dsc_pay_len``
     - 8, 14
     - Stored header and payload lengths in bytes
   * - ``dsc_first_chunk``
     - 9
     - First chunk identifier (undefined with no payload)
   * - ``lnk_valid``, ``lnk_slice``, ``lnk_index``
     - 1, 3, 6
     - Link write: the chunk whose link is written
   * - ``lnk_next``
     - 9
     - The identifier of the chunk that follows it
   * - ``valid``, ``slice``
     - 1, 3
     - A data beat for the named slice
   * - ``payload``
     - 1
     - 0 header beat, 1 payload beat
   * - ``first``
     - 1
     - First beat of a header or chunk: the slice pops its free list
   * - ``beat``
     - 2
     - Row within the header slot (0, 1) or chunk (0 to 3)
   * - ``index``
     - 6
     - The chunk index that the splitter expects the pop to give
   * - ``data``
     - 512
     - The beat

A descriptor refers to the header slot popped most recently before its word,
never to one popped in the same word. A packet's descriptor leaves the
splitter at most three cycles ahead of the last word of that packet (a beat or
a link write) in the other row, which is the deepest row queue's backlog.
With four registered hops that word reaches its slice at most six cycles
after the descriptor reaches its own, while the
shortest path from a descriptor push to the rejoiner's first read of that
packet takes nine cycles (ring write, cluster delivery, completion, request,
arbitration and read command), so no read can overtake a queued write. A slice acts on the beat, link and
descriptor fields that name it, each independently. The fields of a group
whose valid bit is low carry undefined data.

.. list-table:: Read command (``rd_``), 34 bits
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``ack_valid``, ``ack_slice``
     - 1, 3
     - The slice's egress request has been taken
   * - ``fr_valid``, ``fr_slice``
     - 1, 3
     - Free command for the named slice
   * - ``fr_header``, ``fr_index``
     - 1, 6
     - 1: header slot ``fr_index`` and the oldest ring entry; 0: chunk
   * - ``rd_valid``, ``rd_slice``
     - 1, 3
     - Read command for the named slice
   * - ``rd_payload``
     - 1
     - 0 header store, 1 payload stripe
   * - ``rd_data``
     - 1
     - Read the macro and return the word
   * - ``rd_link``
     - 1
     - Return the chunk's link one cycle ahead of the word
   * - ``rd_tag``
     - 4
     - Read-buffer entry, returned with the word and the link
   * - ``rd_addr``
     - 8
     - Payload: {index, row}; header: {0, slot, row}

.. list-table:: Read return (``rt_``), 532 bits
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``lnk_valid``, ``lnk_tag``, ``lnk``
     - 1, 4, 9
     - The link asked for, one cycle before the word
   * - ``valid``, ``miss``, ``tag``
     - 1, 1, 4
     - A returned word, or a refused read (``miss``)
   * - ``data``
     - 512
     - The word

A command captured by the addressed slice at edge *c* returns its link at
edge *c* + 1 and its word or miss at edge *c* + 2, in the slice's return
register. A read refused because an ingress write holds the macro returns
``miss`` in the same slot.

.. list-table:: Egress request slot (``er_``), 57 bits
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``valid``, ``seq``
     - 1, 1
     - Request present; ``seq`` is 0 on the first request after reset
       and toggles with every new request
   * - ``slot``, ``hdr_len``
     - 6, 8
     - Header slot and H'
   * - ``transmit``, ``meta``
     - 1, 16
     - Verdict and metadata
   * - ``first_chunk``, ``pay_len``, ``truncated``
     - 9, 14, 1
     - From the descriptor

A slice offers its ring head once the head is complete, and holds the request
until an ``ack`` names it.

.. list-table:: Free-list status slot (``fs_``), 60 bits
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``hdr_freed``
     - 1
     - A header slot and ring entry were freed in this cycle
   * - ``chunk_count``
     - 7
     - Entries on the chunk free list
   * - ``pop_count``
     - 4
     - Chunk pops so far, modulo 16
   * - ``chunk_head``
     - 48
     - The first eight entries of the chunk free list, entry 0 in bits 5:0

Free lists are FIFOs, and frees join the tail. The splitter predicts the index
of each of its pops still in flight from the last status and its own pop
count, and opens no chunk in a slice whose in-flight pops would reach the
eighth listed entry or the listed count.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ingress write and rejoiner read on one macro group in one cycle
     - The write wins; the read returns ``miss`` and the rejoiner reissues it.
   * - Ingress write and cluster read or write-back on one header bank
     - The write wins; the cluster port waits (``clN_tx_valid`` or
       ``clN_rx_ready`` may drop).
   * - Descriptor push against a ring read or completion write
     - The push wins; the other waits a cycle.
   * - Two frees to one slice in one cycle
     - Impossible: one free field per row per cycle.
   * - Completion for the ring head against the head's request read
     - The completion is bypassed into the request; no ring read.
   * - MBIST start against traffic
     - See MBIST: admission stops, rings drain, then the test runs.
   * - Cluster completions in any order
     - Each marks its own entry; requests still leave in ring order.
