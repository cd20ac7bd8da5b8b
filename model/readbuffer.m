-- Rejoiner read buffer and free pipeline, one rule firing per clock cycle

const
  ENTRIES: 3;         -- read-buffer entries (16 in the design)
  ROWS: 2;            -- rows a chunk (4 in the design)
  CHUNKS: 3;          -- chunks in the payload stripe
  MAX_CHUNKS: 2;      -- chunks of the longest packet
  WAITING: 1;         -- packets waiting for egress
  OUTSTANDING: 4;     -- packets admitted and not yet sent

type
  tag_t: 0..ENTRIES-1;
  chunk_t: 0..CHUNKS-1;
  row_t: 0..ROWS-1;
  count_t: 0..MAX_CHUNKS;

  entry_state_t: enum { E_FREE, E_ISSUED, E_GOOD, E_MISSED };

  entry_t: record
    state: entry_state_t;
    chunk: chunk_t;
    row: row_t;
    generation: boolean;    -- checking only: the chunk's allocation when read
  end;

  -- read chain word: a read field and a separate free field
  command_t: record
    read: boolean;
    tag: tag_t;
    chunk: chunk_t;
    row: row_t;
    link: boolean;
    free: boolean;
    free_chunk: chunk_t;
  end;

  -- the slice's return register, link one cycle ahead of the word
  link_return_t: record
    valid: boolean;
    chunk: chunk_t;
  end;

  word_return_t: record
    valid: boolean;
    tag: tag_t;
    miss: boolean;
  end;

  packet_t: record
    chunks: count_t;
    chunk: array [0..MAX_CHUNKS-1] of chunk_t;
  end;

var
  -- slice: free list, ownership and link table
  free_list: array [0..CHUNKS-1] of chunk_t;
  free_count: 0..CHUNKS;
  owned: array [chunk_t] of boolean;
  generation: array [chunk_t] of boolean;
  link: array [chunk_t] of chunk_t;

  -- slice pipeline: command capture, macro access, return register
  slice_command: command_t;
  access: command_t;
  access_miss: boolean;
  link_return: link_return_t;
  word_return: word_return_t;

  -- packets waiting for the rejoiner, in ring order
  waiting: array [0..WAITING-1] of packet_t;
  waiting_count: 0..WAITING;

  -- rejoiner: read side
  command: command_t;
  buffer: array [tag_t] of entry_t;
  allocate_ptr: tag_t;
  drain_ptr: tag_t;
  read_active: boolean;
  read_need_link: boolean;
  read_chunk: chunk_t;
  read_row: row_t;
  read_left: 0..MAX_CHUNKS-1;
  next_link: link_return_t;

  -- rejoiner: frees waiting for a free field
  frees: array [0..CHUNKS-1] of chunk_t;
  free_pending: 0..CHUNKS;

  -- rejoiner: output register and the order it must follow
  out_valid: boolean;
  expected: array [0..OUTSTANDING-1] of packet_t;
  expected_count: 0..OUTSTANDING;
  out_chunk_pos: 0..MAX_CHUNKS-1;
  out_row: row_t;

function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % ENTRIES;
end;

function chunk_busy(c: chunk_t): boolean;
begin
  return exists t: tag_t do
    (buffer[t].state = E_ISSUED | buffer[t].state = E_MISSED) & buffer[t].chunk = c
  endexists;
end;

function oldest_miss_exists(): boolean;
begin
  return exists t: tag_t do buffer[t].state = E_MISSED endexists;
end;

function oldest_miss(): tag_t;
var
  t: tag_t;
begin
  t := drain_ptr;
  for i: tag_t do
    if buffer[t].state = E_MISSED then
      return t;
    end;
    t := next_tag(t);
  end;
  error "no refused read to reissue";
  return 0;
end;

procedure push_free(c: chunk_t);
begin
  assert free_pending < CHUNKS "free queue overflow";
  frees[free_pending] := c;
  free_pending := free_pending + 1;
end;

-- One firing is one clock edge. Each step reads registers before the step
-- that loads them, so every value moves exactly one stage an edge.
ruleset new_chunks: count_t; miss: boolean; tready: boolean do
  rule "clock"
    (new_chunks > 0 -> (free_count >= new_chunks & waiting_count < WAITING
                        & expected_count < OUTSTANDING))
  ==>
  var
    next_command: command_t;
    tag: tag_t;
    packet: packet_t;
  begin
    -- rejoiner: next command, a reissue before any new read
    undefine next_command;
    next_command.read := false;
    next_command.free := false;

    if read_need_link & next_link.valid then
      read_chunk := next_link.chunk;
      read_left := read_left - 1;
      read_need_link := false;
      undefine next_link;
      next_link.valid := false;
    end;

    if oldest_miss_exists() then
      tag := oldest_miss();
      next_command.read := true;
      next_command.tag := tag;
      next_command.chunk := buffer[tag].chunk;
      next_command.row := buffer[tag].row;
      next_command.link := false;
      buffer[tag].state := E_ISSUED;
    elsif buffer[allocate_ptr].state = E_FREE then
      if !read_active & waiting_count > 0 then
        read_active := true;
        read_need_link := false;
        read_chunk := waiting[0].chunk[0];
        read_row := 0;
        read_left := waiting[0].chunks - 1;
        for i: 0..WAITING-1 do
          if i + 1 < waiting_count then
            waiting[i] := waiting[i+1];
          end;
        end;
        undefine waiting[waiting_count - 1];
        waiting_count := waiting_count - 1;
      end;

      if read_active & !read_need_link then
        tag := allocate_ptr;
        next_command.read := true;
        next_command.tag := tag;
        next_command.chunk := read_chunk;
        next_command.row := read_row;
        next_command.link := read_row = 0 & read_left > 0;
        buffer[tag].state := E_ISSUED;
        buffer[tag].chunk := read_chunk;
        buffer[tag].row := read_row;
        buffer[tag].generation := generation[read_chunk];
        allocate_ptr := next_tag(allocate_ptr);

        if read_row < ROWS - 1 then
          read_row := read_row + 1;
        elsif read_left = 0 then
          read_active := false;
          undefine read_chunk;
          undefine read_row;
          undefine read_left;
        else
          read_need_link := true;
          undefine read_chunk;
          read_row := 0;
        end;
      end;
    end;

    -- free field: one free a cycle, oldest first
    if free_pending > 0 then
      next_command.free := true;
      next_command.free_chunk := frees[0];
      for i: 0..CHUNKS-2 do
        if i + 1 < free_pending then
          frees[i] := frees[i+1];
        end;
      end;
      undefine frees[free_pending - 1];
      free_pending := free_pending - 1;
    end;

    -- output register and in-order drain
    if out_valid & tready then
      out_valid := false;
    end;
    if !out_valid & buffer[drain_ptr].state = E_GOOD then
      alias e: buffer[drain_ptr] do
        assert expected_count > 0 "output beat with no packet";
        assert e.chunk = expected[0].chunk[out_chunk_pos] & e.row = out_row
          "output beat out of order";
        out_valid := true;
        if out_row = ROWS - 1 then
          out_row := 0;
          if out_chunk_pos + 1 = expected[0].chunks then
            out_chunk_pos := 0;
            for i: 0..OUTSTANDING-2 do
              if i + 1 < expected_count then
                expected[i] := expected[i+1];
              end;
            end;
            undefine expected[expected_count - 1];
            expected_count := expected_count - 1;
          else
            out_chunk_pos := out_chunk_pos + 1;
          end;
        else
          out_row := out_row + 1;
        end;
        undefine e;
        e.state := E_FREE;
      end;
      drain_ptr := next_tag(drain_ptr);
    end;

    -- rejoiner captures the returned word into its entry
    if word_return.valid then
      alias e: buffer[word_return.tag] do
        assert e.state = E_ISSUED "return for an entry with no read in flight";
        if word_return.miss then
          e.state := E_MISSED;
        else
          e.state := E_GOOD;
          -- the chunk is freed once its last read is good, wherever that read sits
          if !chunk_busy(e.chunk)
             & !(read_active & !read_need_link & read_chunk = e.chunk) then
            push_free(e.chunk);
          end;
        end;
      end;
    end;

    -- rejoiner captures the link, one cycle ahead of its word
    if link_return.valid then
      assert !next_link.valid "second link before the first was used";
      next_link := link_return;
    end;

    -- slice return register: the word read at the previous edge
    undefine word_return;
    word_return.valid := access.read;
    if access.read then
      word_return.tag := access.tag;
      word_return.miss := access_miss;
    end;

    -- ingress: a new packet pops chunks from the head and writes them
    if new_chunks > 0 then
      undefine packet;
      packet.chunks := new_chunks;
      for i: 0..MAX_CHUNKS-1 do
        if i < new_chunks then
          packet.chunk[i] := free_list[0];
          assert !owned[free_list[0]] "chunk allocated while in use";
          owned[free_list[0]] := true;
          generation[free_list[0]] := !generation[free_list[0]];
          for j: 0..CHUNKS-2 do
            if j + 1 < free_count then
              free_list[j] := free_list[j+1];
            end;
          end;
          undefine free_list[free_count - 1];
          free_count := free_count - 1;
        end;
      end;
      if new_chunks = 2 then
        link[packet.chunk[0]] := packet.chunk[1];
      end;
      waiting[waiting_count] := packet;
      waiting_count := waiting_count + 1;
      expected[expected_count] := packet;
      expected_count := expected_count + 1;
    end;

    -- slice: macro access and link; a refused read touches nothing
    undefine link_return;
    link_return.valid := false;
    undefine access;
    access.read := false;
    access.free := false;
    undefine access_miss;
    if slice_command.read then
      alias c: slice_command do
        if !miss then
          assert owned[c.chunk] "read of a free chunk";
          assert generation[c.chunk] = buffer[c.tag].generation
            "read returned data of a later packet";
        end;
        if c.link then
          assert owned[c.chunk] "link read of a free chunk";
          link_return.valid := true;
          link_return.chunk := link[c.chunk];
        end;
        access.read := true;
        access.tag := c.tag;
        access_miss := miss;
      end;
    end;

    -- slice: a captured free joins the tail of the free list
    if slice_command.free then
      assert owned[slice_command.free_chunk] "chunk freed twice";
      owned[slice_command.free_chunk] := false;
      undefine link[slice_command.free_chunk];
      free_list[free_count] := slice_command.free_chunk;
      free_count := free_count + 1;
    end;

    -- slice captures the command from the read chain
    slice_command := command;
    command := next_command;
  end;
end;

startstate
begin
  undefine free_list;
  for c: chunk_t do
    free_list[c] := c;
    owned[c] := false;
    generation[c] := false;
  end;
  free_count := CHUNKS;
  undefine link;

  undefine slice_command;
  slice_command.read := false;
  slice_command.free := false;
  undefine access;
  access.read := false;
  access.free := false;
  undefine access_miss;
  undefine link_return;
  link_return.valid := false;
  undefine word_return;
  word_return.valid := false;

  undefine waiting;
  waiting_count := 0;

  undefine command;
  command.read := false;
  command.free := false;
  undefine buffer;
  for t: tag_t do
    buffer[t].state := E_FREE;
  end;
  allocate_ptr := 0;
  drain_ptr := 0;
  read_active := false;
  read_need_link := false;
  undefine read_chunk;
  undefine read_row;
  undefine read_left;
  undefine next_link;
  next_link.valid := false;

  undefine frees;
  free_pending := 0;

  out_valid := false;
  undefine expected;
  expected_count := 0;
  out_chunk_pos := 0;
  out_row := 0;
end;

invariant "every chunk is either listed free or owned"
  forall c: chunk_t do
    owned[c] = !exists i: 0..CHUNKS-1 do i < free_count & free_list[i] = c endexists
  endforall;

liveness "the rejoiner can always drain"
  waiting_count = 0 & !read_active & free_pending = 0 & !out_valid
  & !command.read & !slice_command.read & !access.read & !word_return.valid
  & forall t: tag_t do buffer[t].state = E_FREE endforall;
