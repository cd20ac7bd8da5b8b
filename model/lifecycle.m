-- Chunk and header-slot lifecycle between splitter, slices, clusters and rejoiner

const
  SLICES: 2;          -- slice 0 in the north row, slice 1 in the south row
  CHUNKS: 2;          -- chunks per slice
  SLOTS: 2;           -- header slots per slice, one ring entry each
  PACKETS: 2;         -- packets alive at once
  MAX_CHUNKS: 2;      -- chunks of the longest packet, and the reserve
  LISTED: 1;          -- chunk-list entries in the status slot (8 of 64 in the design)
  QUEUE: 2;           -- ingress words between splitter and slice, per row

type
  slice_t: 0..SLICES-1;
  index_t: 0..CHUNKS-1;
  slot_t: 0..SLOTS-1;
  packet_t: scalarset(PACKETS);
  seq_t: 0..MAX_CHUNKS-1;
  count_t: 0..MAX_CHUNKS;

  chunk_id_t: record
    slice: slice_t;
    index: index_t;
  end;

  -- ingress chain word, one field group per word
  ig_kind_t: enum { IG_HEADER, IG_CHUNK, IG_LINK, IG_DESCRIPTOR };

  ig_word_t: record
    kind: ig_kind_t;
    packet: packet_t;
    seq: seq_t;
    index: index_t;
    next: chunk_id_t;
    first: chunk_id_t;
    chunks: count_t;
  end;

  owner_t: enum { FREE, IN_USE };
  entry_state_t: enum { QUEUED, DELIVERED, COMPLETE };

  ring_entry_t: record
    slot: slot_t;
    first: chunk_id_t;
    chunks: count_t;
    packet: packet_t;
    state: entry_state_t;
    transmit: boolean;
  end;

  slice_state_t: record
    -- chunk free list, head at 0, and the chunk tables
    chunk_list: array [0..CHUNKS-1] of index_t;
    chunk_free: 0..CHUNKS;
    chunk_owner: array [index_t] of owner_t;
    chunk_packet: array [index_t] of packet_t;
    chunk_seq: array [index_t] of seq_t;
    link: array [index_t] of chunk_id_t;
    pops_unreported: 0..CHUNKS;

    -- header free list and header store
    slot_list: array [0..SLOTS-1] of slot_t;
    slot_free: 0..SLOTS;
    slot_owner: array [slot_t] of owner_t;
    slot_packet: array [slot_t] of packet_t;
    last_slot: slot_t;
    slots_freed: 0..SLOTS;

    -- descriptor ring, oldest at 0
    ring: array [0..SLOTS-1] of ring_entry_t;
    ring_count: 0..SLOTS;

    -- egress request slot
    requested: boolean;
    request_valid: boolean;
    request_seq: boolean;

    -- chains into and out of the slice
    ig: array [0..QUEUE-1] of ig_word_t;
    ig_count: 0..QUEUE;
    ack_pending: boolean;
  end;

  -- the splitter's view of one slice, from the status chain and its own pops
  view_t: record
    list: array [0..LISTED-1] of index_t;
    count: 0..CHUNKS;
    in_flight: 0..CHUNKS;
    slot_credit: 0..SLOTS;
  end;

  rejoiner_phase_t: enum { RJ_HEADER, RJ_CHUNKS };

var
  slice: array [slice_t] of slice_state_t;
  view: array [slice_t] of view_t;

  -- packet in the splitter
  sp_busy: boolean;
  sp_packet: packet_t;
  sp_dest: slice_t;
  sp_chunks: count_t;
  sp_opened: count_t;
  sp_first: chunk_id_t;
  sp_last: chunk_id_t;

  -- packet in the rejoiner
  rj_busy: boolean;
  rj_slice: slice_t;
  rj_entry: ring_entry_t;
  rj_phase: rejoiner_phase_t;
  rj_done: count_t;
  rj_current: chunk_id_t;
  rj_next: chunk_id_t;
  taken_seq: array [slice_t] of boolean;

  -- checking only: live packets and each cluster's arrival order
  alive: array [packet_t] of boolean;
  arrivals: array [slice_t] of array [0..PACKETS-1] of packet_t;
  arrival_count: array [slice_t] of 0..PACKETS;

-- splitter's arithmetic on a stale status

function known_free(s: slice_t): 0..CHUNKS;
begin
  if view[s].count >= view[s].in_flight then
    return view[s].count - view[s].in_flight;
  end;
  error "more pops in flight than listed chunks";
  return 0;
end;

function openable(s: slice_t): boolean;
begin
  return view[s].in_flight < LISTED & view[s].in_flight < view[s].count;
end;

function other_row(s: slice_t): slice_t;
begin
  return SLICES - 1 - s;
end;

function queue_has_packet(s: slice_t; p: packet_t): boolean;
begin
  for i: 0..QUEUE-1 do
    if i < slice[s].ig_count then
      if slice[s].ig[i].packet = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function chunks_in_use(s: slice_t): 0..CHUNKS;
var
  n: 0..CHUNKS;
begin
  n := 0;
  for i: index_t do
    if slice[s].chunk_owner[i] = IN_USE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure push_ig(s: slice_t; w: ig_word_t);
begin
  assert slice[s].ig_count < QUEUE "ingress queue overflow";
  slice[s].ig[slice[s].ig_count] := w;
  slice[s].ig_count := slice[s].ig_count + 1;
end;

procedure pop_ig(s: slice_t);
begin
  for i: 0..QUEUE-1 do
    if i + 1 < slice[s].ig_count then
      slice[s].ig[i] := slice[s].ig[i+1];
    end;
  end;
  undefine slice[s].ig[slice[s].ig_count - 1];
  slice[s].ig_count := slice[s].ig_count - 1;
end;

procedure rejoiner_finish();
begin
  assert arrival_count[rj_slice] > 0 & arrivals[rj_slice][0] = rj_entry.packet
    "a cluster's packets left out of arrival order";
  for i: 0..PACKETS-2 do
    if i + 1 < arrival_count[rj_slice] then
      arrivals[rj_slice][i] := arrivals[rj_slice][i+1];
    end;
  end;
  undefine arrivals[rj_slice][arrival_count[rj_slice] - 1];
  arrival_count[rj_slice] := arrival_count[rj_slice] - 1;
  alive[rj_entry.packet] := false;
  rj_busy := false;
  undefine rj_slice;
  undefine rj_entry;
  undefine rj_phase;
  undefine rj_done;
  undefine rj_current;
  undefine rj_next;
end;

-- packet arrival and admission

ruleset p: packet_t; dest: slice_t; chunks: count_t do
  rule "packet arrives"
    !sp_busy & !alive[p] & slice[dest].ig_count < QUEUE
  ==>
  var
    total: 0..SLICES*CHUNKS;
    w: ig_word_t;
  begin
    total := 0;
    for s: slice_t do
      total := total + known_free(s);
    end;

    if view[dest].slot_credit > 0 & total >= MAX_CHUNKS
       & (chunks = 0 | known_free(other_row(dest)) > 0) then
      alive[p] := true;
      arrivals[dest][arrival_count[dest]] := p;
      arrival_count[dest] := arrival_count[dest] + 1;
      view[dest].slot_credit := view[dest].slot_credit - 1;
      sp_busy := true;
      sp_packet := p;
      sp_dest := dest;
      sp_chunks := chunks;
      sp_opened := 0;

      undefine w;
      w.kind := IG_HEADER;
      w.packet := p;
      push_ig(dest, w);
    end;
  end;
end;

-- splitter: header, chunks with links, descriptor

ruleset s: slice_t do
  rule "splitter opens chunk"
    sp_busy & sp_opened < sp_chunks
    & (sp_opened > 0 | s = other_row(sp_dest))
    & openable(s)
    & slice[s].ig_count < QUEUE
    & (sp_opened = 0 | slice[sp_last.slice].ig_count + (sp_last.slice = s ? 1 : 0) < QUEUE)
  ==>
  var
    w: ig_word_t;
    id: chunk_id_t;
  begin
    id.slice := s;
    id.index := view[s].list[view[s].in_flight];

    if sp_opened > 0 then
      undefine w;
      w.kind := IG_LINK;
      w.packet := sp_packet;
      w.index := sp_last.index;
      w.next := id;
      push_ig(sp_last.slice, w);
    else
      sp_first := id;
    end;

    undefine w;
    w.kind := IG_CHUNK;
    w.packet := sp_packet;
    w.seq := sp_opened;
    w.index := id.index;
    push_ig(s, w);

    view[s].in_flight := view[s].in_flight + 1;
    sp_opened := sp_opened + 1;
    sp_last := id;
  end;
end;

-- The descriptor waits until the packet's earlier words have left the other
-- row's queue, because a link or chunk still queued there could otherwise be
-- read by the rejoiner before it is written.
rule "splitter pushes descriptor"
  sp_busy & sp_opened = sp_chunks
  & slice[sp_dest].ig_count < QUEUE
  & !queue_has_packet(other_row(sp_dest), sp_packet)
==>
var
  w: ig_word_t;
begin
  undefine w;
  w.kind := IG_DESCRIPTOR;
  w.packet := sp_packet;
  w.chunks := sp_chunks;
  if sp_chunks > 0 then
    w.first := sp_first;
  end;
  push_ig(sp_dest, w);

  sp_busy := false;
  undefine sp_packet;
  undefine sp_dest;
  undefine sp_chunks;
  undefine sp_opened;
  undefine sp_first;
  undefine sp_last;
end;

-- status chain: a consistent snapshot, used by the splitter at any later time

ruleset s: slice_t do
  rule "status reaches splitter"
    view[s].count != slice[s].chunk_free
    | slice[s].pops_unreported > 0
    | slice[s].slots_freed > 0
    | exists i: 0..LISTED-1 do
        i < slice[s].chunk_free & (isundefined(view[s].list[i]) | view[s].list[i] != slice[s].chunk_list[i])
      endexists
  ==>
  begin
    for i: 0..LISTED-1 do
      if i < slice[s].chunk_free then
        view[s].list[i] := slice[s].chunk_list[i];
      else
        undefine view[s].list[i];
      end;
    end;
    view[s].count := slice[s].chunk_free;
    view[s].in_flight := view[s].in_flight - slice[s].pops_unreported;
    slice[s].pops_unreported := 0;
    view[s].slot_credit := view[s].slot_credit + slice[s].slots_freed;
    slice[s].slots_freed := 0;
  end;
end;

-- slice: ingress words

ruleset s: slice_t do
  rule "slice takes ingress word"
    slice[s].ig_count > 0
  ==>
  var
    w: ig_word_t;
    slot: slot_t;
    index: index_t;
  begin
    w := slice[s].ig[0];
    pop_ig(s);
    alias sl: slice[s] do

    switch w.kind
    case IG_HEADER:
      if sl.slot_free = 0 then
        error "header slot popped from an empty list";
      end;
      slot := sl.slot_list[0];
      for i: 0..SLOTS-2 do
        if i + 1 < sl.slot_free then
          sl.slot_list[i] := sl.slot_list[i+1];
        end;
      end;
      undefine sl.slot_list[sl.slot_free - 1];
      sl.slot_free := sl.slot_free - 1;
      assert sl.slot_owner[slot] = FREE "header slot allocated while in use";
      sl.slot_owner[slot] := IN_USE;
      sl.slot_packet[slot] := w.packet;
      sl.last_slot := slot;

    case IG_CHUNK:
      if sl.chunk_free = 0 then
        error "chunk popped from an empty list";
      end;
      index := sl.chunk_list[0];
      for i: 0..CHUNKS-2 do
        if i + 1 < sl.chunk_free then
          sl.chunk_list[i] := sl.chunk_list[i+1];
        end;
      end;
      undefine sl.chunk_list[sl.chunk_free - 1];
      sl.chunk_free := sl.chunk_free - 1;
      assert index = w.index "allocator predicted the wrong chunk index";
      assert sl.chunk_owner[index] = FREE "chunk allocated while in use";
      sl.chunk_owner[index] := IN_USE;
      sl.chunk_packet[index] := w.packet;
      sl.chunk_seq[index] := w.seq;
      undefine sl.link[index];
      sl.pops_unreported := sl.pops_unreported + 1;

    case IG_LINK:
      assert sl.chunk_owner[w.index] = IN_USE "link written into a free chunk";
      sl.link[w.index] := w.next;

    case IG_DESCRIPTOR:
      assert !isundefined(sl.last_slot) "descriptor without a header slot";
      assert sl.ring_count < SLOTS "descriptor ring overflow";
      alias e: sl.ring[sl.ring_count] do
        e.slot := sl.last_slot;
        e.chunks := w.chunks;
        if w.chunks > 0 then
          e.first := w.first;
        end;
        e.packet := w.packet;
        e.state := QUEUED;
      end;
      sl.ring_count := sl.ring_count + 1;
      undefine sl.last_slot;
    end;

    end;
  end;
end;

-- cluster port: delivery in ring order, completion in any order

ruleset s: slice_t do
  rule "slice delivers entry to cluster"
    exists i: 0..SLOTS-1 do i < slice[s].ring_count & slice[s].ring[i].state = QUEUED endexists
  ==>
  var
    done: boolean;
  begin
    done := false;
    for i: 0..SLOTS-1 do
      if !done & i < slice[s].ring_count then
        if slice[s].ring[i].state = QUEUED then
          slice[s].ring[i].state := DELIVERED;
          done := true;
        end;
      end;
    end;
  end;
end;

ruleset s: slice_t; i: 0..SLOTS-1; transmit: boolean do
  rule "cluster completes entry"
    i < slice[s].ring_count & slice[s].ring[i].state = DELIVERED
  ==>
  begin
    slice[s].ring[i].state := COMPLETE;
    slice[s].ring[i].transmit := transmit;
  end;
end;

-- egress request in ring order

ruleset s: slice_t do
  rule "slice offers ring head"
    slice[s].ring_count > 0 & slice[s].ring[0].state = COMPLETE & !slice[s].requested
  ==>
  begin
    slice[s].requested := true;
    slice[s].request_valid := true;
    slice[s].request_seq := !slice[s].request_seq;
  end;
end;

-- The read chain is in order and has no queue, so a command acts on its
-- slice at once. Only the acknowledge is kept in flight, because the request
-- slot that it clears is still seen by the rejoiner until it lands.

procedure land_ack(s: slice_t);
begin
  if slice[s].ack_pending then
    assert slice[s].request_valid "acknowledge without a request";
    slice[s].request_valid := false;
    slice[s].ack_pending := false;
  end;
end;

procedure free_header(s: slice_t; slot: slot_t);
begin
  land_ack(s);
  alias sl: slice[s] do
    assert sl.ring_count > 0 "header free with an empty ring";
    assert sl.ring[0].slot = slot "header free does not match the ring head";
    assert sl.slot_owner[slot] = IN_USE "header slot freed twice";
    for i: 0..SLOTS-2 do
      if i + 1 < sl.ring_count then
        sl.ring[i] := sl.ring[i+1];
      end;
    end;
    undefine sl.ring[sl.ring_count - 1];
    sl.ring_count := sl.ring_count - 1;
    sl.slot_owner[slot] := FREE;
    undefine sl.slot_packet[slot];
    sl.slot_list[sl.slot_free] := slot;
    sl.slot_free := sl.slot_free + 1;
    sl.slots_freed := sl.slots_freed + 1;
    sl.requested := false;
  end;
end;

procedure free_chunk(id: chunk_id_t);
begin
  land_ack(id.slice);
  alias sl: slice[id.slice] do
    assert sl.chunk_owner[id.index] = IN_USE "chunk freed twice";
    sl.chunk_owner[id.index] := FREE;
    undefine sl.chunk_packet[id.index];
    undefine sl.chunk_seq[id.index];
    undefine sl.link[id.index];
    sl.chunk_list[sl.chunk_free] := id.index;
    sl.chunk_free := sl.chunk_free + 1;
  end;
end;

ruleset s: slice_t do
  rule "acknowledge lands in slice"
    slice[s].ack_pending
  ==>
  begin
    land_ack(s);
  end;
end;

-- A request stays valid until the acknowledge lands, so the rejoiner takes
-- it only when its sequence bit differs from the last one taken.
ruleset s: slice_t do
  rule "rejoiner takes request"
    !rj_busy & slice[s].request_valid & slice[s].request_seq != taken_seq[s]
  ==>
  begin
    taken_seq[s] := slice[s].request_seq;
    rj_busy := true;
    rj_slice := s;
    rj_entry := slice[s].ring[0];
    rj_done := 0;
    slice[s].ack_pending := true;

    -- a drop reads no header, so its slot is freed with the acknowledge
    if rj_entry.transmit then
      rj_phase := RJ_HEADER;
    else
      free_header(s, rj_entry.slot);
      rj_phase := RJ_CHUNKS;
      if rj_entry.chunks = 0 then
        rejoiner_finish();
      else
        rj_current := rj_entry.first;
      end;
    end;
  end;
end;

-- A refused read changes nothing but the link it may bring, so only the
-- good header read is a rule.
rule "rejoiner reads header"
  rj_busy & rj_phase = RJ_HEADER
==>
begin
  land_ack(rj_slice);
  assert slice[rj_slice].slot_owner[rj_entry.slot] = IN_USE "read of a free header slot";
  assert slice[rj_slice].slot_packet[rj_entry.slot] = rj_entry.packet
    "header read returned another packet's header";
  free_header(rj_slice, rj_entry.slot);
  rj_phase := RJ_CHUNKS;
  if rj_entry.chunks = 0 then
    rejoiner_finish();
  else
    rj_current := rj_entry.first;
  end;
end;

ruleset miss: boolean do
  rule "rejoiner reads chunk"
    rj_busy & rj_phase = RJ_CHUNKS
    & (rj_entry.transmit | rj_done + 1 < rj_entry.chunks)
    & (miss -> (rj_entry.transmit & rj_done + 1 < rj_entry.chunks & isundefined(rj_next.slice)))
  ==>
  begin
    land_ack(rj_current.slice);
    alias sl: slice[rj_current.slice] do
      assert sl.chunk_owner[rj_current.index] = IN_USE "read of a free chunk";

      -- the link comes from flops, so it is good even when the word missed
      if rj_done + 1 < rj_entry.chunks & isundefined(rj_next.slice) then
        assert !isundefined(sl.link[rj_current.index].slice) "link read before it was written";
        rj_next := sl.link[rj_current.index];
      end;

      if !miss & rj_entry.transmit then
        assert !isundefined(sl.chunk_packet[rj_current.index])
          & sl.chunk_packet[rj_current.index] = rj_entry.packet
          & sl.chunk_seq[rj_current.index] = rj_done
          "chunk read returned data the packet did not write";
      end;
    end;

    if !miss then
      free_chunk(rj_current);
      rj_done := rj_done + 1;
      if rj_done = rj_entry.chunks then
        rejoiner_finish();
      else
        rj_current := rj_next;
        undefine rj_next;
      end;
    end;
  end;
end;

rule "rejoiner frees last chunk of a drop"
  rj_busy & rj_phase = RJ_CHUNKS & !rj_entry.transmit
  & rj_done + 1 = rj_entry.chunks
==>
begin
  free_chunk(rj_current);
  rejoiner_finish();
end;

-- start: every list full and in index order

startstate
begin
  undefine slice;
  undefine view;
  for s: slice_t do
    alias sl: slice[s] do
      for i: index_t do
        sl.chunk_list[i] := i;
        sl.chunk_owner[i] := FREE;
      end;
      sl.chunk_free := CHUNKS;
      sl.pops_unreported := 0;
      for i: slot_t do
        sl.slot_list[i] := i;
        sl.slot_owner[i] := FREE;
      end;
      sl.slot_free := SLOTS;
      sl.slots_freed := 0;
      sl.ring_count := 0;
      sl.requested := false;
      sl.request_valid := false;
      sl.request_seq := false;
      sl.ig_count := 0;
      sl.ack_pending := false;
    end;
    for i: 0..LISTED-1 do
      view[s].list[i] := i;
    end;
    view[s].count := CHUNKS;
    view[s].in_flight := 0;
    view[s].slot_credit := SLOTS;
    taken_seq[s] := false;
    arrival_count[s] := 0;
  end;

  sp_busy := false;
  rj_busy := false;
  for p: packet_t do
    alive[p] := false;
  end;
end;

-- properties

invariant "every chunk is either listed free or in use"
  forall s: slice_t do
    slice[s].chunk_free + chunks_in_use(s) = CHUNKS
  endforall;

invariant "free chunk lists hold free chunks only"
  forall s: slice_t do
    forall i: 0..CHUNKS-1 do
      i < slice[s].chunk_free -> slice[s].chunk_owner[slice[s].chunk_list[i]] = FREE
    endforall
  endforall;

invariant "free header lists hold free slots only"
  forall s: slice_t do
    forall i: 0..SLOTS-1 do
      i < slice[s].slot_free -> slice[s].slot_owner[slice[s].slot_list[i]] = FREE
    endforall
  endforall;

liveness "the buffer can always drain"
  !sp_busy & !rj_busy
  & forall s: slice_t do
      slice[s].ig_count = 0 & slice[s].ring_count = 0 & !slice[s].ack_pending
    endforall;
