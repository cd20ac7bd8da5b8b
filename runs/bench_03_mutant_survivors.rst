Bench cases for the mutant survivors of both draws
==================================================

The sign-off's mutant check on the bench and RTL of 764e8d2 left six
survivors in the top's draw and five in the slice's, where the check runs the
top-level bench with the mutant in all eight slices. Three of them showed
behaviour that the interface demands and that no run reached, and the bench
now has a case for each. The other eight change no output in any input
sequence that the top can produce, or none that Verilator can show, or only
after far more cycles than the bench can run. They are argued below. The RTL
is unchanged, so neither draw moved.

Queue room in the south row
---------------------------

::

   survivor 97 (control): rtl/top/pbuf_splitter.sv:911: 'row_load[1] <= 3'd2'
   stuck at 1, in the logic of u_splitter.queue_ok

With the south row's room check stuck true, admission looks only at the
north row queue. No top run gave a row more words than its chain could take,
so the check never mattered. The drops run now sends 150 pairs at line rate
of a 100-byte packet for cluster 0 and a 4-byte packet for cluster 4, both of
a class with a 4-byte header. The first ends with two payload words for the
south row in one cycle, and the second puts its header and then its
descriptor into that row, so the row gets four words in three cycles while
its chain takes three. Some of the packets must be dropped at ingress for
queue room (the Anhinga-PBUF interface, section Ingress stream), at most half
of them, and all others must leave intact. On the real RTL 84 of the 300 are
dropped in Verilator and 79 in the four-state simulator. With the mutant the
queue overflows, and cluster 0's packets leave with wrong payload bytes.

A reset with a full header list
-------------------------------

::

   survivor 101 (control): rtl/slice/pbuf_slice_free_list.sv:72:
   u_slice7.u_chunk_list.init stuck at 0 in 'if (init) begin', in the logic
   of u_slice7.u_header_list.head_count_q

The header list's head count is a single bit, and it is zero only while all
64 header slots are taken. A reset that skips the count therefore differs
from a real one only when the list is empty as the reset comes. In the resets
run cluster 7 used to hold all but four of its entries when ``rst_n`` came.
It now holds all 64, so with the mutant slice 7 keeps a head count of zero
after the reset and hands out slot 0 for every packet. The first packets for
cluster 7 after the reset then come out dropped with resources free or with
the wrong descriptor.

Header frees out of ring order
------------------------------

::

   survivor 14 (all): rtl/slice/pbuf_slice_ring.sv:207: u_ring.slot_table_q[63]
   stuck at 1 (a flop's Q, bit 3 of 6)

The slot table is read only to write back a rewritten header, and bit 3 of
entry 10 matters only when that entry holds a slot with bit 3 clear. Slots and
ring entries are taken in index order after reset and come back together, so
the two stay equal unless a slice's header frees come back out of ring order.
A drop frees its slot as its request is taken. A transmitted packet frees it
only once the read buffer's row has returned good data for every entry up to
its header read.

The oneslice run now has a step that uses this. The north clusters hold all
south chunks, and cluster 0 gives back its own, which are those of slice 4.
A packet for cluster 0 then has its payload row in slice 4, and 60 four-beat
packets for cluster 0 behind it write that stripe in every cycle, so its read
is refused until they stop. Meanwhile cluster 5 answers six header-only
packets, whose slots wait behind that read in the south row, and drops ten,
whose slots are freed as their requests are taken. Slots 0 to 5 join the free
list behind some of the dropped ones, and one lap later, with each completion
rewritten, the packet at ring index 10 holds one of them. The step fails if
that packet shows another ring index. With the mutant its rewritten header is
written to another slot and it leaves with the stored one.

The step relies on cluster 0's one-chunk packets having their chunks in
slice 4, as the rest of the oneslice run does. A probe in a copy of the bench
outside the repository saw slice 5 free slots 6 to 15 and then, about 90
cycles later, slots 0 to 5, and ring entry 10 take slot 0 in the next lap.

Survivors left
--------------

Survivors 1 and 95 of the top's draw and 8 and 27 of the slice's act on the
slice's root clock gate. Survivor 8 holds the gate's test pin high and 27
holds the transmit side's busy term high, so the gate is always open.
Survivor 95 keeps the ring busy while a request waits for its acknowledge,
which adds edges. Survivor 1 leaves slice 2's gate following its enable when
``test_mode`` is high, and ``test_mode`` does nothing else in the slice's
RTL. None of them changes a register, because each register behind the gate
already holds its next value while the enable is low.

With ``root_enable`` low (rtl/slice/pbuf_slice.sv:120 and 665), ``reset_q``
and the hit flags are low, and so are the busy terms of the ring, the
transmit and receive sides and the MBIST (pbuf_slice_ring.sv:318,
pbuf_slice_cluster_tx.sv:257, pbuf_slice_cluster_rx.sv:169,
pbuf_slice_mbist.sv:177), ``hdr_freed_q``, ``stage_valid_q`` and the return
register's valid flags. ``init`` is low too, since ``mbist_finish`` needs the
MBIST's ``seen_q``, which is part of its busy term. No list pops or pushes,
and no link, descriptor, acknowledge or free acts. No macro is enabled,
because a header write-back needs ``write_valid_q``, a transmit read needs the
header state and the ring's prefetch reads need the head state that makes the
ring busy. The registers that load on each edge load what they hold. The
return register's tag, link and data were loaded with its valid flags and are
zero, ``read_owner_q`` is ``READ_NONE``, the transmit buffer is empty, and the
MBIST compare registers were cleared by the finish and cannot rise without
``running_q``. The receive side's slot register loads the table on each edge,
but it is used only in a rewrite's header phase, when ``header_phase_q`` holds
the gate open. Extra edges therefore change only power. ``test_mode`` is not
among the inputs that [[inserted]] holds, so the check does not set
survivors 1 and 8 aside.

Survivor 5 holds bit 25 of ``prdata`` at 0 on the path that keeps it between
answers. The read word is the ID (0x50B0_0001, bit 25 clear), RESERVE,
MBIST_STATUS, a class header length or a counter (the Anhinga-PBUF interface,
section APB registers), so bit 25 is set only in a counter of at least 2^25.
A counter counts at most one event a cycle, and 33,554,432 cycles are
28.0 ms. The idle run simulates about 29 us a second in Verilator, so that
count alone would take over 15 minutes, against 40 seconds for all twelve
runs. It is a long counter that no short test reaches.

Survivor 11 sets bit 6 of the 7-bit offset of
``head_next[6*in_flight[s][2:0] +: 6]`` for slice 5, which puts the select
past the 48-bit word, so by the language standard the result is X. Verilator
5.046 cuts the offset to the six bits that address 48 bits and returns the
same bits as without the mutant, which a test of that one expression showed.
The check runs the bench in Verilator, where no test can tell the mutant
apart. In the four-state simulator the oneslice run fails with the mutant and
passes without it. The failing packets are cluster 1's one-beat packets,
whose chunks open in slice 5 in consecutive cycles, a part of the run older
than these changes.

Survivor 10 holds bit 6 of the chunk list's backing count at 0 in its adder.
The backing buffer holds entries only while the eight head registers are
full (the list's own check), and the list never holds more than 64, because a
chunk is freed once and after its pop (the Anhinga-PBUF design plan, section
Protocol models). The count therefore stays at 56 or below, and bit 6 never
rises.

Survivor 108 ties the slice's ``active`` high while MBIST holds the slice.
The macros take their controls from the MBIST multiplexers while
``mbist_hold`` is high, whatever ``active`` is, and the ring's transmit read
is blocked by ``hold`` itself. ``mbist_run`` rises only when all header
credits are back (the Anhinga-PBUF design plan, section MBIST), so each entry
has been delivered and answered and the transmit side is idle with an empty
buffer. It has nothing to read while ``active`` would be low.

Results
-------

The counts before are those of the check on the bench and RTL of 764e8d2.
The top's draw also ran on 56b6eec, with the first two cases in, and gave
27 of 30 and 19 of 20 with survivors 1, 5, 11 and 95.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (764e8d2)
     - After
   * - Top mutants, all
     - 27 of 30 (survivors 1, 5, 11)
     - 27 of 30 on 3d3f35f (survivors 1, 5, 11)
   * - Top mutants, control
     - 17 of 20 (survivors 95, 97, 101)
     - 19 of 20 on 3d3f35f (survivor 95)
   * - Slice mutants, all
     - 26 of 30 (survivors 8, 10, 14, 27)
     - 27 of 30 on 3d3f35f (survivors 8, 10, 27)
   * - Slice mutants, control
     - 19 of 20 (survivor 108)
     - 19 of 20 on 3d3f35f (survivor 108)
   * - drops, oneslice and resets runs, simulated
     - 13, 11 and 6 us
     - 14, 13 and 6 us
   * - All twelve runs, sign-off's bench check
     - 14.0 s
     - 12.0 s and 10.9 s (top and slice checks on 3d3f35f)
   * - All twelve runs in turn, median CPU time of seven pairs
     - 11.1 s
     - 11.6 s

A long job shared the machine through all of these runs, and a single timing
of the twelve runs moved by more than 40% between repeats, so the sign-off's
figures say little about the change. The pairs ran the benches of 764e8d2 and
3d3f35f one after the other, each run alone, and the new steps cost about
half a second, in line with the 3 us they add to 151 us of simulated time.
The workload figures are unchanged: ingress and egress 2.000 cycles a
packet, no drops, and an egress latency of 9 cycles.

In the four-state simulator the drops, resets and oneslice runs pass on
3d3f35f. The coverage check on df0e9c1, whose bench and RTL are those of
3d3f35f, gives the same figures as before: 99.79% of lines and 99.05% of
branches at the top, 99.62% and 99.25% in the slice. The sign-off's
gate-level check was not run, and the new steps have not been run on a
netlist.
