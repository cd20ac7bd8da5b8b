// Ingress splitter. Each packet is admitted or dropped at its first beat from
// header credits, chunk reserve, chunk availability and queue room. Its header
// beats are masked and sent to the destination slice, and its payload is
// rotated by the header length so that every 256-byte chunk starts on a beat.
// Chunk indices are predicted from the free-list status, so links and
// descriptors travel in the row queues with the beats.
module pbuf_splitter
  import pbuf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [511:0]      s_axis_tdata,
  input  logic [63:0]       s_axis_tkeep,
  input  logic              s_axis_tlast,
  input  logic [3:0]        s_axis_tuser,
  input  logic [2:0]        s_axis_tdest,
  input  logic              s_axis_tvalid,
  input  logic [127:0]      class_hlen,
  input  logic [5:0]        reserve,
  input  logic              admit_stop,
  output logic [IG_W-1:0]   ig_north,
  output logic [IG_W-1:0]   ig_south,
  input  logic [FS_W-1:0]   fs_north,
  input  logic [FS_W-1:0]   fs_south,
  output logic [7:0]        admit_event,
  output logic [7:0]        drop_event,
  output logic              trunc_event,
  output logic [7:0]        hdr_credit_full,
  output logic              idle,
  input  logic              test_mode
);

  // ---------------------------------------------------------------------
  // clock gates

  // Each pipeline stage is clocked only when a beat moves into it, and the
  // stages that reset open their gate in reset. Fields behind a low valid
  // bit keep their old value, which nothing reads.
  //
  // Reset opens the gates through a local register, which keeps the enables
  // off the reset's buffer tree. The gates therefore open from the second
  // edge of a reset, and the core reset lasts at least five edges.
  logic gate_reset;
  logic arrive_clk;
  logic in_clk;
  logic split_clk;
  logic push_clk;
  logic previous_clk;

  logic arrive_valid;
  logic in_valid;
  logic split_valid;
  logic push_valid;

  always_ff @(posedge clk) begin
    gate_reset <= !rst_n;
  end

  pbuf_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (s_axis_tvalid),
    .test_enable (test_mode),
    .gated_clk   (arrive_clk)
  );

  pbuf_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (arrive_valid),
    .test_enable (test_mode),
    .gated_clk   (in_clk)
  );

  pbuf_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (in_valid || gate_reset),
    .test_enable (test_mode),
    .gated_clk   (split_clk)
  );

  pbuf_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (split_valid || gate_reset),
    .test_enable (test_mode),
    .gated_clk   (push_clk)
  );

  pbuf_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (push_valid),
    .test_enable (test_mode),
    .gated_clk   (previous_clk)
  );

  // ---------------------------------------------------------------------
  // input registers

  // The arrival register keeps the latency from port to chain at five
  // cycles. With one cycle less, the egress stream of the top-level bench
  // loses a cycle at line rate. The beat data alternate in polarity from
  // register to register, so the delay line needs no inverters behind the
  // inverting-output flops.
  logic [511:0] arrive_data_inverted;
  logic [5:0]   arrive_last_byte;
  logic         arrive_last;
  logic [7:0]   arrive_hlen;
  logic [3:0]   arrive_class;
  logic [2:0]   arrive_dest;

  logic [511:0] in_data;
  logic [5:0]   in_last_byte;
  logic         in_last;
  logic [7:0]   in_hlen_port;
  logic [3:0]   in_class_port;
  logic [2:0]   in_dest_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      arrive_valid <= s_axis_tvalid;
      in_valid <= arrive_valid;
    end
  end

  // last byte of the beat
  logic [5:0] port_last_byte;

  always_comb begin
    port_last_byte = '0;
    for (int k = 0; k < 64; k++) begin
      logic edge_bit;
      edge_bit = s_axis_tkeep[k] && (k == 63 || !s_axis_tkeep[(k+1) % 64]);
      if (edge_bit) begin
        port_last_byte = port_last_byte | k[5:0];
      end
    end
  end

  always_ff @(posedge arrive_clk) begin
    for (int k = 0; k < 64; k++) begin
      arrive_data_inverted[8*k +: 8] <= s_axis_tkeep[k] ? ~s_axis_tdata[8*k +: 8] : 8'hFF;
    end
    arrive_last_byte <= port_last_byte;
    arrive_last <= s_axis_tlast;
    arrive_hlen <= class_hlen[8*s_axis_tuser +: 8];
    arrive_class <= s_axis_tuser;
    arrive_dest <= s_axis_tdest;
  end

  always_ff @(posedge in_clk) begin
    in_data <= ~arrive_data_inverted;
    in_last_byte <= arrive_last_byte;
    in_last <= arrive_last;
    in_hlen_port <= arrive_hlen;
    in_class_port <= arrive_class;
    in_dest_port <= arrive_dest;
  end

  // packet framing
  logic       in_busy;
  logic [7:0] in_index;
  logic       in_sop;

  assign in_sop = in_valid && !in_busy;

  always_ff @(posedge split_clk) begin
    if (!rst_n) begin
      in_busy <= 1'b0;
      in_index <= '0;
    end else if (in_valid) begin
      in_busy <= !in_last;
      in_index <= in_last ? 8'd0 : in_index + 8'd1;
    end
  end

  // packet attributes, taken at the first beat
  logic [7:0] held_hlen;
  logic [2:0] held_dest;
  logic [3:0] held_class;
  logic [5:0] held_reserve;
  logic [7:0] in_hlen;
  logic [2:0] in_dest;
  logic [3:0] in_class;
  logic [5:0] in_reserve;
  logic [5:0] reserve_held;

  // the reserve setting is static in use, so a register cuts its path
  always_ff @(posedge clk) begin
    reserve_held <= reserve;
  end

  assign in_hlen = in_sop ? in_hlen_port : held_hlen;
  assign in_dest = in_sop ? in_dest_port : held_dest;
  assign in_class = in_sop ? in_class_port : held_class;
  assign in_reserve = in_sop ? reserve_held : held_reserve;

  always_ff @(posedge split_clk) begin
    if (in_sop) begin
      held_hlen <= in_hlen;
      held_dest <= in_dest;
      held_class <= in_class;
      held_reserve <= in_reserve;
    end
  end

  // payload beats that this input beat completes
  logic [1:0] in_offset_beats;
  logic [5:0] in_shift;
  logic [1:0] in_tail_row;
  logic [1:0] in_join_row;
  logic [7:0] in_beat_limit;
  logic       in_join;
  logic       in_tail;
  logic       in_header_one;

  // payload beat j = index - offset is kept while j < 4 * reserve
  assign in_offset_beats = in_hlen[7:6];
  assign in_shift = in_hlen[5:0];
  assign in_tail_row = in_index[1:0] - in_offset_beats;
  assign in_join_row = in_tail_row - 2'd1;
  assign in_beat_limit = {in_reserve, in_offset_beats};
  assign in_join = (in_index > {6'b0, in_offset_beats}) && (in_index <= in_beat_limit);
  assign in_tail = in_last && (in_index >= {6'b0, in_offset_beats}) && ({2'b00, in_last_byte} >= {2'b00, in_shift})
                   && (in_index < in_beat_limit);
  assign in_header_one = (in_index == 8'd1) && (in_hlen > 8'd64);

  // ---------------------------------------------------------------------
  // admission

  logic [8*FS_SLOT_W-1:0] status;
  logic [7:0]             freed;
  logic [9:0]             available;
  logic [1:0]             row_open;
  logic                   window_open;
  logic [6:0]             credit [8];
  logic [10:0]            committed;

  logic       split_admit;
  logic [2:0] split_admit_dest;
  logic [6:0] split_commit;

  logic       maybe_payload;
  logic       credit_ok;
  logic       reserve_ok;
  logic       row_ok;
  logic       queue_ok;
  logic       in_admit;
  logic       in_drop;
  logic [6:0] in_commit;
  logic signed [12:0] margin;
  logic signed [12:0] headroom;

  // free chunks less the reserve, a cycle behind the totals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headroom <= '0;
    end else begin
      headroom <= $signed({3'b000, available}) - $signed({7'b0, reserve_held});
    end
  end

  assign maybe_payload = !(in_last && {2'b00, in_last_byte} < in_hlen);

  // the admission of the previous cycle is not in the credits yet
  always_comb begin
    if (split_admit && split_admit_dest == in_dest) begin
      credit_ok = (credit[in_dest] > 7'd1);
    end else begin
      credit_ok = (credit[in_dest] != 7'd0);
    end
  end

  assign margin = $signed(headroom) - $signed({2'b00, committed})
                - $signed({6'b0, split_admit ? split_commit : 7'd0});
  assign reserve_ok = (margin >= 0);
  // A packet with payload needs a slice of the opposite row that can open its
  // first chunk. One that may open more chunks also needs every slice to keep
  // a listed entry free, which leaves a slice for its second chunk.
  assign row_ok = !maybe_payload || (row_open[!in_dest[2]] && (in_last || window_open));

  assign in_admit = in_sop && credit_ok && reserve_ok && row_ok && queue_ok && !admit_stop;
  assign in_drop = in_sop && !in_admit;

  always_comb begin
    if (!maybe_payload) begin
      in_commit = '0;
    end else if (in_last) begin
      in_commit = 7'd1;
    end else begin
      in_commit = {1'b0, in_reserve};
    end
  end

  logic held_accept;
  logic in_accept;

  assign in_accept = in_sop ? in_admit : held_accept;

  always_ff @(posedge split_clk) begin
    if (!rst_n) begin
      held_accept <= 1'b0;
    end else if (in_valid) begin
      held_accept <= in_accept;
    end
  end

  // ---------------------------------------------------------------------
  // split stage register

  logic         split_sop;
  logic         split_opens;
  logic         split_last;
  logic         split_accept;
  logic         split_drop;
  logic [511:0] split_data_inverted;
  logic [511:0] split_data;
  logic [7:0]   split_hlen;
  logic [2:0]   split_dest;
  logic [3:0]   split_class;
  logic [5:0]   split_reserve;
  logic [7:0]   split_index;
  logic [5:0]   split_last_byte;
  logic         split_join;
  logic         split_tail;
  logic [1:0]   split_join_row;
  logic [1:0]   split_tail_row;
  logic         split_header_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      split_admit <= 1'b0;
      split_drop <= 1'b0;
      split_opens <= 1'b0;
    end else begin
      split_valid <= in_valid;
      split_admit <= in_admit;
      split_drop <= in_drop;
      split_opens <= in_valid && in_accept && ((in_join && in_join_row == 2'd0) || (in_tail && in_tail_row == 2'd0));
    end
  end

  assign split_data = ~split_data_inverted;

  always_ff @(posedge split_clk) begin
    split_data_inverted <= ~in_data;
    split_sop <= in_sop;
    split_last <= in_last;
    split_accept <= in_accept;
    split_commit <= in_commit;
    split_admit_dest <= in_dest;
    split_hlen <= in_hlen;
    split_dest <= in_dest;
    split_class <= in_class;
    split_reserve <= in_reserve;
    split_index <= in_index;
    split_last_byte <= in_last_byte;
    split_join <= in_join;
    split_tail <= in_tail;
    split_join_row <= in_join_row;
    split_tail_row <= in_tail_row;
    split_header_one <= in_header_one;
  end

  // ---------------------------------------------------------------------
  // chunk allocation

  logic [6:0] packet_chunks;
  logic       packet_opened;
  logic       packet_stop;
  logic [8:0] packet_current;
  logic [8:0] packet_first;
  logic [6:0] packet_commit;

  logic [6:0] chunks_so_far;
  logic       stop_so_far;
  logic       beat_live;
  logic       join_on;
  logic       tail_on;
  logic       join_opens;
  logic       tail_opens;
  logic       open_request;
  logic       open_granted;
  logic       open_failed;
  logic [8:0] open_chunk;
  logic       prefer_south;
  logic       join_store;
  logic       tail_store;
  logic [8:0] join_chunk;
  logic [8:0] tail_chunk;
  logic       link_write;
  logic [6:0] chunks_after;
  logic [8:0] first_after;

  assign chunks_so_far = split_sop ? 7'd0 : packet_chunks;
  assign stop_so_far = split_sop ? 1'b0 : packet_stop;
  assign beat_live = split_valid && split_accept && !stop_so_far;
  assign join_on = beat_live && split_join;
  assign tail_on = beat_live && split_tail;
  assign join_opens = join_on && (split_join_row == 2'd0);
  assign tail_opens = tail_on && (split_tail_row == 2'd0);
  assign open_request = join_opens || tail_opens;
  // Pop counters are copied from the status after a long idle spell. This is
  // normally a no-op, and it recovers from a free-list reinitialization.
  logic [4:0] idle_cycles;
  logic       resync;

  assign resync = idle && idle_cycles[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (!idle) begin
      idle_cycles <= '0;
    end else if (!idle_cycles[4]) begin
      idle_cycles <= idle_cycles + 5'd1;
    end
  end

  logic first_chunk;

  assign first_chunk = split_sop || !packet_opened;
  assign prefer_south = first_chunk ? !split_dest[2] : !packet_current[8];

  pbuf_alloc u_alloc (
    .clk          (clk),
    .rst_n        (rst_n),
    .status       (status),
    .resync       (resync),
    .request      (open_request),
    .prefer_south (prefer_south),
    .bound        (first_chunk),
    .opening      (split_opens),
    .granted      (open_granted),
    .chunk        (open_chunk),
    .available    (available),
    .row_open     (row_open),
    .window_open  (window_open)
  );

  // A failed open would end the stored payload and flag the packet truncated.
  // Admission keeps a chunk openable for every admitted packet, which the
  // checks below assert.
  assign open_failed = open_request && !open_granted;
  assign join_store = join_on && !(join_opens && !open_granted);
  assign tail_store = tail_on && !open_failed;
  assign join_chunk = join_opens ? open_chunk : packet_current;
  assign tail_chunk = open_request ? open_chunk : packet_current;
  assign link_write = open_granted && !split_sop && packet_opened;
  assign chunks_after = chunks_so_far + {6'b0, open_granted};
  assign first_after = (open_granted && (split_sop || !packet_opened)) ? open_chunk : (split_sop ? 9'd0 : packet_first);

  always_ff @(posedge push_clk) begin
    if (!rst_n) begin
      packet_chunks <= '0;
      packet_opened <= 1'b0;
      packet_stop <= 1'b0;
      packet_current <= '0;
      packet_first <= '0;
      packet_commit <= '0;
    end else if (split_valid) begin
      packet_chunks <= chunks_after;
      packet_opened <= (packet_opened && !split_sop) || open_granted;
      packet_stop <= stop_so_far || open_failed;
      if (open_granted) begin
        packet_current <= open_chunk;
      end
      packet_first <= first_after;
      if (split_sop) begin
        packet_commit <= split_commit;
      end
    end
  end

  // ---------------------------------------------------------------------
  // descriptor

  logic        describe;
  logic [13:0] last_offset;
  logic [14:0] excess;
  logic [13:0] payload_length;
  logic [7:0]  stored_hlen;
  logic [6:0]  release_base;

  // payload length from L - 1 and H - 1, which saves an incrementer
  assign describe = split_valid && split_accept && split_last;
  assign last_offset = {split_index, split_last_byte};
  assign excess = {1'b0, last_offset} - {7'b0, split_hlen - 8'd1};
  assign payload_length = (excess[14] || excess == 15'd0) ? 14'd0 : excess[13:0];
  assign stored_hlen = (last_offset < {6'b0, split_hlen - 8'd1}) ? last_offset[7:0] + 8'd1 : split_hlen;

  // the commitment of a single-beat packet is still in flight at its last beat
  assign release_base = (split_sop ? split_commit : packet_commit) - chunks_so_far;

  // ---------------------------------------------------------------------
  // credits and commitments

  logic [3:0] alloc_delayed;
  logic       push_describe;
  logic [6:0] push_release_base;
  logic       push_granted;
  logic [6:0] push_release;

  // the headroom lags the grants by four cycles, so the commitments do too
  assign push_release = push_release_base - {6'b0, push_granted};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_delayed <= '0;
      committed <= '0;
    end else begin
      alloc_delayed <= {alloc_delayed[2:0], open_granted};
      committed <= committed + (split_admit ? {4'b0, split_commit} : 11'd0)
                 - {10'b0, alloc_delayed[3]} - (push_describe ? {4'b0, push_release} : 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        credit[s] <= 7'd64;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        credit[s] <= credit[s] - {6'b0, split_admit && split_admit_dest == s[2:0]} + {6'b0, freed[s]};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      hdr_credit_full[s] = (credit[s] == 7'd64);
    end
  end

  // Status capture. Reset loads the state of a freshly reset slice, whose
  // list holds 0 to CHUNKS - 1 in order, so that the first packets after
  // reset are admitted before the real status has come round.
  fs_slot_t fresh_slot;

  always_comb begin
    fresh_slot = '0;
    fresh_slot.chunk_count = 7'(CHUNKS);
    for (int e = 0; e < 8; e++) begin
      fresh_slot.chunk_head[6*e +: 6] = 6'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= {8{fresh_slot}};
    end else begin
      status <= {fs_south, fs_north};
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      fs_slot_t slot;
      slot = status[s*FS_SLOT_W +: FS_SLOT_W];
      freed[s] = slot.hdr_freed;
    end
  end

  // descriptor length and truncation, one stage later
  logic [13:0] push_payload_length;
  logic [5:0]  push_reserve;
  logic [6:0]  push_chunks;
  logic        push_stopped;
  logic [13:0] push_limit;
  logic        push_over;
  logic        push_truncated;
  logic [13:0] push_stored;

  assign push_limit = {push_reserve, 8'h00};
  assign push_over = (push_payload_length > push_limit);
  assign push_truncated = push_over || push_stopped;

  always_comb begin
    if (push_stopped) begin
      push_stored = {push_chunks[5:0], 8'h00};
    end else if (push_over) begin
      push_stored = push_limit;
    end else begin
      push_stored = push_payload_length;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_event <= '0;
      drop_event <= '0;
      trunc_event <= 1'b0;
    end else begin
      admit_event <= split_admit ? (8'd1 << split_dest) : 8'd0;
      drop_event <= split_drop ? (8'd1 << split_dest) : 8'd0;
      trunc_event <= push_describe && push_truncated;
    end
  end

  // ---------------------------------------------------------------------
  // header mask and coarse rotation

  logic [511:0] header_data;
  logic [511:0] coarse_data;
  logic [7:0]   header_bytes;

  assign header_bytes = (split_index == 8'd0) ? split_hlen : split_hlen - 8'd64;

  always_comb begin
    logic [1023:0] doubled;
    for (int k = 0; k < 64; k++) begin
      header_data[8*k +: 8] = (k < header_bytes) ? split_data[8*k +: 8] : 8'h00;
    end
    doubled = {split_data, split_data} >> {split_hlen[5:3], 6'b000000};
    coarse_data = doubled[511:0];
  end

  // ---------------------------------------------------------------------
  // push stage register

  logic [511:0] push_coarse;
  logic [511:0] push_header_data;
  logic [2:0]   push_fine [8];
  logic [63:0]  push_low_bytes;
  logic         push_header;
  logic         push_header_one;
  logic [2:0]   push_header_slice;
  logic         push_join;
  logic [8:0]   push_join_chunk;
  logic [1:0]   push_join_row;
  logic         push_tail;
  logic [8:0]   push_tail_chunk;
  logic [1:0]   push_tail_row;
  logic         push_link;
  logic [8:0]   push_link_chunk;
  logic [8:0]   push_link_next;
  logic         push_describe_same;
  logic [2:0]   push_dsc_slice;
  logic [3:0]   push_dsc_class;
  logic [7:0]   push_dsc_hdr_len;
  logic [8:0]   push_dsc_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_header <= 1'b0;
      push_join <= 1'b0;
      push_tail <= 1'b0;
      push_link <= 1'b0;
      push_describe <= 1'b0;
    end else begin
      push_valid <= split_valid;
      push_header <= split_valid && split_accept && (split_sop || split_header_one);
      push_join <= join_store;
      push_tail <= tail_store;
      push_link <= link_write;
      push_describe <= describe;
    end
  end

  always_ff @(posedge push_clk) begin
    push_coarse <= coarse_data;
    push_header_data <= header_data;
    for (int lane = 0; lane < 8; lane++) begin
      push_fine[lane] <= split_hlen[2:0];
    end
    // header lengths are multiples of four, so the mask steps by four bytes
    for (int k = 0; k < 64; k++) begin
      push_low_bytes[k] <= (k / 4 + int'(split_hlen[5:2]) < 16);
    end
    push_header_one <= !split_sop;
    push_header_slice <= split_dest;
    push_join_chunk <= join_chunk;
    push_join_row <= split_join_row;
    push_tail_chunk <= tail_chunk;
    push_tail_row <= split_tail_row;
    push_link_chunk <= packet_current;
    push_link_next <= open_chunk;
    push_describe_same <= split_sop;
    push_dsc_slice <= split_dest;
    push_dsc_class <= split_class;
    push_dsc_hdr_len <= stored_hlen;
    push_dsc_first <= first_after;
    push_payload_length <= payload_length;
    push_reserve <= split_reserve;
    push_chunks <= chunks_after;
    push_stopped <= stop_so_far || open_failed;
    push_release_base <= release_base;
    push_granted <= open_granted;
  end

  // ---------------------------------------------------------------------
  // fine rotation and payload beats

  logic [511:0] rotated;
  logic [511:0] previous;
  logic [511:0] join_data;
  logic [511:0] tail_data;

  // The fine shift is held once per 8-byte lane to split its fanout.
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      logic [5:0] source;
      source = 6'(k) + {3'b000, push_fine[k/8]};
      rotated[8*k +: 8] = push_coarse[8*source +: 8];
    end
    for (int k = 0; k < 64; k++) begin
      if (push_low_bytes[k]) begin
        join_data[8*k +: 8] = previous[8*k +: 8];
        tail_data[8*k +: 8] = rotated[8*k +: 8];
      end else begin
        join_data[8*k +: 8] = rotated[8*k +: 8];
        tail_data[8*k +: 8] = 8'h00;
      end
    end
  end

  always_ff @(posedge previous_clk) begin
    previous <= rotated;
  end

  // ---------------------------------------------------------------------
  // row words

  // A header beat never completes a payload beat, so a row takes at most two
  // beats in a cycle, and the second one is always a tail. Fields behind a
  // low valid bit are left as they fall.
  localparam int unsigned DSC_W = 40;

  logic             pending [2];
  logic             pending_next [2];
  logic [DSC_W-1:0] pending_descriptor;
  ig_word_t         describe_word;
  ig_word_t         row_words [2][2];
  logic [1:0]       row_count [2];
  logic [1:0]       waiting [2];
  logic             queue_empty [2];

  always_comb begin
    describe_word = '0;
    describe_word.dsc_valid = 1'b1;
    describe_word.dsc_slice = push_dsc_slice;
    describe_word.dsc_truncated = push_truncated;
    describe_word.dsc_class = push_dsc_class;
    describe_word.dsc_hdr_len = push_dsc_hdr_len;
    describe_word.dsc_pay_len = push_stored;
    describe_word.dsc_first_chunk = push_dsc_first;
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic     has_header;
      logic     has_join;
      logic     has_tail;
      logic     has_link;
      logic     has_describe;
      logic     has_first;
      logic     double;
      ig_word_t first_word;
      ig_word_t second_word;

      has_header = push_header && (push_header_slice[2] == r[0]);
      has_join = push_join && (push_join_chunk[8] == r[0]);
      has_tail = push_tail && (push_tail_chunk[8] == r[0]);
      has_link = push_link && (push_link_chunk[8] == r[0]);
      has_describe = push_describe && (push_dsc_slice[2] == r[0]);
      has_first = has_header || has_join;
      double = has_first && has_tail;

      // beat fields
      first_word = describe_word;
      first_word.valid = has_first || has_tail;
      if (has_header) begin
        first_word.slice = push_header_slice;
        first_word.payload = 1'b0;
        first_word.first = !push_header_one;
        first_word.beat = {1'b0, push_header_one};
        first_word.index = push_join_chunk[5:0];
        first_word.data = push_header_data;
      end else if (has_join) begin
        first_word.slice = push_join_chunk[8:6];
        first_word.payload = 1'b1;
        first_word.first = (push_join_row == 2'd0);
        first_word.beat = push_join_row;
        first_word.index = push_join_chunk[5:0];
        first_word.data = join_data;
      end else begin
        first_word.slice = push_tail_chunk[8:6];
        first_word.payload = 1'b1;
        first_word.first = (push_tail_row == 2'd0);
        first_word.beat = push_tail_row;
        first_word.index = push_tail_chunk[5:0];
        first_word.data = tail_data;
      end

      // link fields go into the first word of the row
      first_word.lnk_valid = has_link;
      first_word.lnk_slice = push_link_chunk[8:6];
      first_word.lnk_index = push_link_chunk[5:0];
      first_word.lnk_next = push_link_next;

      second_word = describe_word;
      second_word.lnk_valid = 1'b0;
      second_word.valid = 1'b1;
      second_word.slice = push_tail_chunk[8:6];
      second_word.payload = 1'b1;
      second_word.first = (push_tail_row == 2'd0);
      second_word.beat = push_tail_row;
      second_word.index = push_tail_chunk[5:0];
      second_word.data = tail_data;

      // A descriptor must follow the word that popped its header slot, so one
      // from the cycle of its header beat goes into the second word or waits.
      pending_next[r] = 1'b0;
      second_word.dsc_valid = 1'b0;
      if (pending[r]) begin
        first_word[IG_W-1 -: DSC_W] = pending_descriptor;
      end else begin
        first_word.dsc_valid = has_describe && !push_describe_same;
      end
      if (has_describe && push_describe_same) begin
        if (double) begin
          second_word.dsc_valid = 1'b1;
        end else begin
          pending_next[r] = 1'b1;
        end
      end

      row_words[r][0] = first_word;
      row_words[r][1] = second_word;
      if (double) begin
        row_count[r] = 2'd2;
      end else if (first_word.valid || first_word.lnk_valid || first_word.dsc_valid) begin
        row_count[r] = 2'd1;
      end else begin
        row_count[r] = 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending[0] <= 1'b0;
      pending[1] <= 1'b0;
    end else begin
      pending[0] <= pending_next[0];
      pending[1] <= pending_next[1];
    end
  end

  always_ff @(posedge previous_clk) begin
    pending_descriptor <= describe_word[IG_W-1 -: DSC_W];
  end

  // checks
  // The checks start after the first edge that samples rst_n low. Before it,
  // rst_n and the state hold whatever a random start left in them. The flag
  // drives nothing, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(push_header && push_join));
      assert (!open_failed);
      assert (!(open_granted && first_chunk && open_chunk[8] == split_dest[2]));
      assert (!(split_opens == 1'b0 && open_request));
      for (int r = 0; r < 2; r++) begin
        assert (!(pending[r] && push_describe && push_dsc_slice[2] == r[0] && !push_describe_same));
      end
    end
  end

  // ---------------------------------------------------------------------
  // row queues and chain registers

  // Only a last beat that completes a payload beat and also leaves a tail can
  // add a word to a row's backlog, and at most one such beat is in the split
  // and push stages. A packet is admitted when the words waiting in each row
  // and the one such a beat may add come to at most two, so with its own last
  // beat no backlog exceeds three.
  pbuf_split_queue u_queue_north (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .active      (push_valid || pending[0]),
    .push_count  (row_count[0]),
    .push_word   (row_words[0]),
    .out_word    (ig_north),
    .waiting     (waiting[0]),
    .empty       (queue_empty[0])
  );

  pbuf_split_queue u_queue_south (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .active      (push_valid || pending[1]),
    .push_count  (row_count[1]),
    .push_word   (row_words[1]),
    .out_word    (ig_south),
    .waiting     (waiting[1]),
    .empty       (queue_empty[1])
  );

  logic       split_double;
  logic [2:0] row_load [2];

  assign split_double = split_valid && split_accept && split_last && split_join && split_tail;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_load[r] = 3'(waiting[r]) + 3'(row_count[r] == 2'd2) + 3'(split_double);
    end
  end

  assign queue_ok = (row_load[0] <= 3'd2) && (row_load[1] <= 3'd2);

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(split_double && (row_count[0] == 2'd2 || row_count[1] == 2'd2)));
      for (int r = 0; r < 2; r++) begin
        assert (!(row_count[r] == 2'd2 && !(push_join && push_tail)));
      end
    end
  end

  // ---------------------------------------------------------------------
  // idle

  ig_word_t north_out;
  ig_word_t south_out;

  assign north_out = ig_north;
  assign south_out = ig_south;

  // Only admitted work counts, so that a stream of dropped packets leaves the
  // splitter idle. A first beat in the input stage is not counted, because it
  // makes no grant and no word before the next cycle, which counts it.
  logic push_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_live <= 1'b0;
    end else begin
      push_live <= split_valid && split_accept;
    end
  end

  assign idle = !(in_busy && held_accept) && !(split_valid && split_accept) && !push_live
             && !pending[0] && !pending[1] && queue_empty[0] && queue_empty[1]
             && !(north_out.valid || north_out.lnk_valid || north_out.dsc_valid)
             && !(south_out.valid || south_out.lnk_valid || south_out.dsc_valid);

endmodule
