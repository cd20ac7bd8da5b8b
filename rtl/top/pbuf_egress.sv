// Return path and rejoiner. Requests from the eight slices are taken round robin, one packet
// at a time, and a single reader issues the header rows and then every payload row into a
// 16-entry read buffer, asking for each chunk's link with its first row. The drain side takes
// buffer entries in issue order, realigns the payload behind the new header and sends 64-byte
// beats, while chunks and header slots are freed once their reads have all returned good data.
module pbuf_egress
  import pbuf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [ER_W-1:0] er_north,
  input  logic [ER_W-1:0] er_south,
  input  logic [RT_W-1:0] rt_north,
  input  logic [RT_W-1:0] rt_south,
  output logic [RD_W-1:0] rd_north,
  output logic [RD_W-1:0] rd_south,
  output logic [511:0]    m_axis_tdata,
  output logic [63:0]     m_axis_tkeep,
  output logic            m_axis_tlast,
  output logic [16:0]     m_axis_tuser,
  output logic [2:0]      m_axis_tdest,
  output logic            m_axis_tvalid,
  input  logic            m_axis_tready,
  output logic            egress_event,
  output logic            cl_drop_event,
  output logic            idle
);

  localparam int unsigned ENTRIES = READ_TAGS;
  localparam int unsigned PACKETS = 8;

  typedef struct packed {
    logic [7:0]  hdr_len;
    logic [13:0] pay_len;
    logic [15:0] meta;
    logic        truncated;
    logic [2:0]  dest;
  } packet_t;

  // return registers

  rt_word_t   rt_q [2];
  rt_word_t   rt_in [2];
  logic [1:0] rt_data_valid;
  logic [1:0] rt_link_valid;

  assign rt_in[0] = rt_word_t'(rt_north);
  assign rt_in[1] = rt_word_t'(rt_south);

  always_ff @(posedge clk) begin
    rt_q[0] <= rt_in[0];
    rt_q[1] <= rt_in[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_data_valid <= '0;
      rt_link_valid <= '0;
    end else begin
      rt_data_valid[0] <= rt_in[0].valid;
      rt_data_valid[1] <= rt_in[1].valid;
      rt_link_valid[0] <= rt_in[0].lnk_valid;
      rt_link_valid[1] <= rt_in[1].lnk_valid;
    end
  end

  // request arbitration

  logic        allow;
  logic        accept;
  logic [2:0]  accept_slice;
  er_slot_t    accept_request;
  logic        accept_two_rows;
  logic [8:0]  accept_pay_rows;

  pbuf_return_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .er_north        (er_north),
    .er_south        (er_south),
    .allow           (allow),
    .accept          (accept),
    .accept_slice    (accept_slice),
    .accept_request  (accept_request),
    .accept_two_rows (accept_two_rows),
    .accept_pay_rows (accept_pay_rows)
  );

  logic accept_transmit;
  logic accept_drop;
  logic accept_row;

  assign accept_transmit = accept && accept_request.transmit;
  assign accept_drop = accept && !accept_request.transmit;
  assign accept_row = accept_slice[2];

  // read buffer bookkeeping

  logic [511:0]      buffer [ENTRIES];
  logic [ENTRIES-1:0] landed;
  logic [ENTRIES-1:0] retry;
  logic [ENTRIES-1:0] entry_row;
  logic [2:0]        entry_slice [ENTRIES];
  logic              entry_payload [ENTRIES];
  logic [7:0]        entry_addr [ENTRIES];
  logic              entry_free [ENTRIES];
  logic              entry_free_header [ENTRIES];
  logic [5:0]        entry_free_index [ENTRIES];

  logic [4:0] alloc_ptr;
  logic [4:0] drain_ptr;
  logic [4:0] done_ptr;
  logic [4:0] drain_used;
  logic [4:0] done_used;
  logic       entry_avail;
  logic [3:0] alloc_tag;

  assign drain_used = alloc_ptr - drain_ptr;
  assign done_used = alloc_ptr - done_ptr;
  assign entry_avail = !drain_used[4] && !done_used[4];
  assign alloc_tag = alloc_ptr[3:0];

  // arrivals
  logic [ENTRIES-1:0] arrive [2];
  logic [ENTRIES-1:0] missed [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        arrive[r][e] = rt_data_valid[r] && !rt_q[r].miss && (rt_q[r].tag == 4'(e));
        missed[r][e] = rt_data_valid[r] && rt_q[r].miss && (rt_q[r].tag == 4'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (arrive[0][e]) begin
        buffer[e] <= rt_q[0].data;
      end else if (arrive[1][e]) begin
        buffer[e] <= rt_q[1].data;
      end
    end
  end

  // retries, lowest entry first on each row
  logic [1:0] retry_any;
  logic [3:0] retry_entry [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      retry_any[r] = 1'b0;
      retry_entry[r] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (retry[e] && (entry_row[e] == 1'(r))) begin
          retry_any[r] = 1'b1;
          retry_entry[r] = 4'(e);
        end
      end
    end
  end

  // free queues, one per row

  logic [1:0] free_room;
  logic [1:0] free_empty;
  logic [1:0] free_head_valid;
  logic [9:0] free_head [2];
  logic       reader_free_push;
  logic       reader_free_row;
  logic [9:0] reader_free_data;
  logic       done_push;
  logic       done_row;
  logic [9:0] done_data;

  for (genvar r = 0; r < 2; r++) begin : g_free
    pbuf_return_free_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push_a     (reader_free_push && (reader_free_row == 1'(r))),
      .data_a     (reader_free_data),
      .push_b     (done_push && (done_row == 1'(r))),
      .data_b     (done_data),
      .pop        (1'b1),
      .head_valid (free_head_valid[r]),
      .head       (free_head[r]),
      .room       (free_room[r]),
      .empty      (free_empty[r])
    );
  end

  // in-order completion: a free rides on the last read of its header or chunk
  logic [3:0] done_tag;
  logic       done_step;

  assign done_tag = done_ptr[3:0];
  assign done_row = entry_row[done_tag];
  assign done_step = (done_used != '0) && landed[done_tag] && (!entry_free[done_tag] || free_room[done_row]);
  assign done_push = done_step && entry_free[done_tag];
  assign done_data = {entry_slice[done_tag], entry_free_header[done_tag], entry_free_index[done_tag]};

  // reader

  logic        reader_transmit;
  logic [2:0]  reader_hslice;
  logic [5:0]  reader_hslot;
  logic        reader_hdr_left;
  logic [8:0]  reader_rows_left;
  logic [1:0]  reader_row;
  logic [8:0]  reader_chunk;
  logic        reader_chunk_known;
  logic [8:0]  reader_next;
  logic        reader_next_valid;
  logic        reader_link_wait;
  logic [3:0]  reader_link_tag;
  logic        reader_link_row;
  logic        reader_busy;

  logic        link_now;
  logic        link_avail;
  logic [8:0]  link_id;
  logic        chunk_known;
  logic [8:0]  chunk_id;
  logic        more_chunks;
  logic        chunk_end_row;

  assign reader_busy = reader_hdr_left || (reader_rows_left != '0);

  assign link_now = reader_link_wait && rt_link_valid[reader_link_row] && (rt_q[reader_link_row].lnk_tag == reader_link_tag);
  assign link_avail = reader_next_valid || link_now;
  assign link_id = reader_next_valid ? reader_next : rt_q[reader_link_row].lnk;
  assign chunk_known = reader_chunk_known || link_avail;
  assign chunk_id = reader_chunk_known ? reader_chunk : link_id;
  assign more_chunks = reader_rows_left > 9'd4;
  assign chunk_end_row = (reader_row == 2'd3) || (reader_rows_left == 9'd1);

  // next command of the current packet
  logic       want;
  logic       want_read;
  logic       want_entry;
  logic       want_free;
  logic       target_row;
  rd_cmd_t    reader_cmd;
  logic       reader_entry_free;
  logic       reader_entry_free_header;
  logic [5:0] reader_entry_free_index;
  logic       reader_step;
  logic       reader_issue;

  always_comb begin
    reader_cmd = '0;
    reader_entry_free = 1'b0;
    reader_entry_free_header = 1'b0;
    reader_entry_free_index = '0;
    want = 1'b0;
    want_read = 1'b0;
    want_entry = 1'b0;
    want_free = 1'b0;
    target_row = chunk_id[8];

    if (reader_transmit && reader_hdr_left) begin
      want = 1'b1;
      want_read = 1'b1;
      want_entry = 1'b1;
      target_row = reader_hslice[2];
      reader_cmd.rd_slice = reader_hslice;
      reader_cmd.rd_payload = 1'b0;
      reader_cmd.rd_data = 1'b1;
      reader_cmd.rd_addr = {1'b0, reader_hslot, 1'b1};
      reader_entry_free = 1'b1;
      reader_entry_free_header = 1'b1;
      reader_entry_free_index = reader_hslot;
    end else if (reader_transmit) begin
      want = (reader_rows_left != '0) && chunk_known;
      want_read = 1'b1;
      want_entry = 1'b1;
      reader_cmd.rd_slice = chunk_id[8:6];
      reader_cmd.rd_payload = 1'b1;
      reader_cmd.rd_data = 1'b1;
      reader_cmd.rd_link = (reader_row == 2'd0) && more_chunks;
      reader_cmd.rd_addr = {chunk_id[5:0], reader_row};
      reader_entry_free = chunk_end_row;
      reader_entry_free_index = chunk_id[5:0];
    end else begin
      want = (reader_rows_left != '0) && chunk_known;
      want_read = more_chunks;
      want_free = 1'b1;
      reader_cmd.rd_slice = chunk_id[8:6];
      reader_cmd.rd_payload = 1'b1;
      reader_cmd.rd_data = 1'b0;
      reader_cmd.rd_link = more_chunks;
      reader_cmd.rd_addr = {chunk_id[5:0], 2'd0};
    end
    reader_cmd.rd_valid = want_read;
    reader_cmd.rd_tag = alloc_tag;
  end

  assign reader_step = want && (!want_read || !retry_any[target_row]) && (!want_entry || entry_avail) && (!want_free || free_room[target_row]);
  assign reader_issue = reader_step && want_read;

  // frees from the reader: a drop's header slot at acceptance, a dropped chunk with its link read
  always_comb begin
    reader_free_push = 1'b0;
    reader_free_row = accept_row;
    reader_free_data = {accept_slice, 1'b1, accept_request.slot};
    if (accept_drop) begin
      reader_free_push = 1'b1;
    end else if (reader_step && want_free) begin
      reader_free_push = 1'b1;
      reader_free_row = target_row;
      reader_free_data = {chunk_id[8:6], 1'b0, chunk_id[5:0]};
    end
  end

  // A dropped chunk is freed in the cycle its link read is issued. The queue delays the free
  // by at least a cycle, so the slice always reads the link before it sees the free.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_transmit <= 1'b0;
      reader_hslice <= '0;
      reader_hslot <= '0;
      reader_hdr_left <= 1'b0;
      reader_rows_left <= '0;
      reader_row <= '0;
      reader_chunk <= '0;
      reader_chunk_known <= 1'b0;
      reader_next <= '0;
      reader_next_valid <= 1'b0;
      reader_link_wait <= 1'b0;
      reader_link_tag <= '0;
      reader_link_row <= 1'b0;
    end else if (accept) begin
      reader_transmit <= accept_request.transmit;
      reader_hslice <= accept_slice;
      reader_hslot <= accept_request.slot;
      reader_hdr_left <= accept_request.transmit && accept_two_rows;
      reader_rows_left <= accept_pay_rows;
      reader_row <= '0;
      reader_chunk <= accept_request.first_chunk;
      reader_chunk_known <= 1'b1;
      reader_next_valid <= 1'b0;
      reader_link_wait <= 1'b0;
    end else begin
      // link arrivals
      if (link_now) begin
        reader_link_wait <= 1'b0;
      end
      if (!reader_chunk_known && link_avail) begin
        reader_chunk <= link_id;
        reader_chunk_known <= 1'b1;
        reader_next_valid <= 1'b0;
      end else if (reader_chunk_known && link_now) begin
        reader_next <= rt_q[reader_link_row].lnk;
        reader_next_valid <= 1'b1;
      end

      // header row 1
      if (reader_step && reader_transmit && reader_hdr_left) begin
        reader_hdr_left <= 1'b0;
      end

      // payload rows and drop walk
      if (reader_step && !(reader_transmit && reader_hdr_left)) begin
        if (reader_cmd.rd_link) begin
          reader_link_wait <= 1'b1;
          reader_link_tag <= alloc_tag;
          reader_link_row <= target_row;
        end
        if (!reader_transmit) begin
          reader_rows_left <= more_chunks ? reader_rows_left - 9'd4 : '0;
          reader_chunk_known <= 1'b0;
          reader_next_valid <= 1'b0;
        end else if (chunk_end_row) begin
          reader_rows_left <= reader_rows_left - 9'd1;
          reader_row <= '0;
          if (reader_chunk_known) begin
            reader_chunk <= link_id;
            reader_chunk_known <= link_avail;
          end else begin
            reader_chunk_known <= 1'b0;
          end
          reader_next_valid <= 1'b0;
        end else begin
          reader_rows_left <= reader_rows_left - 9'd1;
          reader_row <= reader_row + 2'd1;
          reader_chunk <= chunk_id;
          reader_chunk_known <= 1'b1;
        end
      end
    end
  end

  // header row 0 at arbitration

  rd_cmd_t head_cmd;

  always_comb begin
    head_cmd = '0;
    head_cmd.rd_valid = 1'b1;
    head_cmd.rd_slice = accept_slice;
    head_cmd.rd_payload = 1'b0;
    head_cmd.rd_data = 1'b1;
    head_cmd.rd_tag = alloc_tag;
    head_cmd.rd_addr = {1'b0, accept_request.slot, 1'b0};
  end

  // command words

  rd_cmd_t    rd_next [2];
  rd_cmd_t    rd_q [2];
  logic [1:0] retry_sent;
  logic       alloc_step;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      rd_next[r] = '0;
      retry_sent[r] = 1'b0;

      // ack
      rd_next[r].ack_valid = accept && (accept_row == 1'(r));
      rd_next[r].ack_slice = accept_slice;

      // free
      rd_next[r].fr_valid = free_head_valid[r];
      rd_next[r].fr_slice = free_head[r][9:7];
      rd_next[r].fr_header = free_head[r][6];
      rd_next[r].fr_index = free_head[r][5:0];

      // read: header row 0, then a reissue, then the reader
      if (accept_transmit && (accept_row == 1'(r))) begin
        rd_next[r].rd_valid = 1'b1;
        rd_next[r].rd_slice = head_cmd.rd_slice;
        rd_next[r].rd_payload = head_cmd.rd_payload;
        rd_next[r].rd_data = head_cmd.rd_data;
        rd_next[r].rd_tag = head_cmd.rd_tag;
        rd_next[r].rd_addr = head_cmd.rd_addr;
      end else if (retry_any[r]) begin
        retry_sent[r] = 1'b1;
        rd_next[r].rd_valid = 1'b1;
        rd_next[r].rd_slice = entry_slice[retry_entry[r]];
        rd_next[r].rd_payload = entry_payload[retry_entry[r]];
        rd_next[r].rd_data = 1'b1;
        rd_next[r].rd_tag = retry_entry[r];
        rd_next[r].rd_addr = entry_addr[retry_entry[r]];
      end else if (reader_issue && (target_row == 1'(r))) begin
        rd_next[r].rd_valid = 1'b1;
        rd_next[r].rd_slice = reader_cmd.rd_slice;
        rd_next[r].rd_payload = reader_cmd.rd_payload;
        rd_next[r].rd_data = reader_cmd.rd_data;
        rd_next[r].rd_link = reader_cmd.rd_link;
        rd_next[r].rd_tag = reader_cmd.rd_tag;
        rd_next[r].rd_addr = reader_cmd.rd_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_q[0] <= '0;
      rd_q[1] <= '0;
    end else begin
      rd_q[0] <= rd_next[0];
      rd_q[1] <= rd_next[1];
    end
  end

  assign rd_north = rd_q[0];
  assign rd_south = rd_q[1];

  // entry allocation
  logic       alloc_row;
  logic [2:0] alloc_slice;
  logic       alloc_payload;
  logic [7:0] alloc_addr;
  logic       alloc_free;
  logic       alloc_free_header;
  logic [5:0] alloc_free_index;

  always_comb begin
    alloc_step = accept_transmit || (reader_issue && want_entry);
    if (accept_transmit) begin
      alloc_row = accept_row;
      alloc_slice = accept_slice;
      alloc_payload = 1'b0;
      alloc_addr = head_cmd.rd_addr;
      alloc_free = !accept_two_rows;
      alloc_free_header = 1'b1;
      alloc_free_index = accept_request.slot;
    end else begin
      alloc_row = target_row;
      alloc_slice = reader_cmd.rd_slice;
      alloc_payload = reader_cmd.rd_payload;
      alloc_addr = reader_cmd.rd_addr;
      alloc_free = reader_entry_free;
      alloc_free_header = reader_entry_free_header;
      alloc_free_index = reader_entry_free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_step) begin
      entry_slice[alloc_tag] <= alloc_slice;
      entry_payload[alloc_tag] <= alloc_payload;
      entry_addr[alloc_tag] <= alloc_addr;
      entry_free_header[alloc_tag] <= alloc_free_header;
      entry_free_index[alloc_tag] <= alloc_free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= '0;
      retry <= '0;
      entry_row <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_free[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_step && (alloc_tag == 4'(e))) begin
          landed[e] <= 1'b0;
          retry[e] <= 1'b0;
          entry_row[e] <= alloc_row;
          entry_free[e] <= alloc_free;
        end else begin
          if (arrive[0][e] || arrive[1][e]) begin
            landed[e] <= 1'b1;
          end
          if (missed[0][e] || missed[1][e]) begin
            retry[e] <= 1'b1;
          end else if ((retry_sent[0] && (retry_entry[0] == 4'(e))) || (retry_sent[1] && (retry_entry[1] == 4'(e)))) begin
            retry[e] <= 1'b0;
          end
        end
      end
    end
  end

  // packets waiting for the drain

  packet_t    packet_store [PACKETS];
  logic [2:0] packet_write_ptr;
  logic [2:0] packet_read_ptr;
  logic [3:0] packet_count;
  logic       packet_room;
  logic       packet_pop;

  assign packet_room = packet_count != 4'(PACKETS);

  always_ff @(posedge clk) begin
    if (accept_transmit) begin
      packet_store[packet_write_ptr].hdr_len <= accept_request.hdr_len;
      packet_store[packet_write_ptr].pay_len <= accept_request.pay_len;
      packet_store[packet_write_ptr].meta <= accept_request.meta;
      packet_store[packet_write_ptr].truncated <= accept_request.truncated;
      packet_store[packet_write_ptr].dest <= accept_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_write_ptr <= '0;
      packet_read_ptr <= '0;
      packet_count <= '0;
    end else begin
      packet_write_ptr <= packet_write_ptr + 3'(accept_transmit);
      packet_read_ptr <= packet_read_ptr + 3'(packet_pop);
      packet_count <= packet_count + 4'(accept_transmit) - 4'(packet_pop);
    end
  end

  // acceptance needs room for every kind of packet
  assign allow = !reader_busy && packet_room && entry_avail && (free_room == 2'b11);

  // drain

  packet_t    next_packet;
  logic [5:0] next_shift;
  logic [14:0] next_total;
  logic [8:0] next_pay_rows;

  assign next_packet = packet_store[packet_read_ptr];
  assign next_shift = next_packet.hdr_len[5:0];
  assign next_total = 15'(next_packet.hdr_len) + 15'(next_packet.pay_len);
  assign next_pay_rows = 9'((15'(next_packet.pay_len) + 15'd63) >> 6);

  logic        cur_valid;
  logic [5:0]  cur_shift;
  logic        cur_shifted;
  logic        cur_two_rows;
  logic [8:0]  cur_shift_end;
  logic [8:0]  cur_last_beat;
  logic [5:0]  cur_last_bytes;
  logic [16:0] cur_user;
  logic [2:0]  cur_dest;
  logic [8:0]  cur_beat;

  logic        beat_plain;
  logic        beat_split;
  logic        beat_flush;
  logic        beat_last;
  logic [3:0]  head_tag;
  logic [3:0]  head_tag_next;
  logic        head_ready;
  logic        next_ready;
  logic        beat_ready;
  logic        drain_fire;
  logic        hold;
  logic [1:0]  drain_step;
  logic [511:0] port_head;
  logic [511:0] port_next;
  logic         shift_empty;

  assign beat_plain = !cur_shifted || (cur_two_rows && (cur_beat == 9'd0));
  assign beat_split = cur_shifted && (cur_beat == 9'(cur_two_rows));
  assign beat_flush = cur_shifted && (cur_beat == cur_shift_end);
  assign beat_last = cur_beat == cur_last_beat;

  assign head_tag = drain_ptr[3:0];
  assign head_tag_next = head_tag + 4'd1;
  assign head_ready = (drain_used != '0) && (landed[head_tag] || arrive[entry_row[head_tag]][head_tag]);
  assign next_ready = (drain_used > 5'd1) && (landed[head_tag_next] || arrive[entry_row[head_tag_next]][head_tag_next]);
  assign beat_ready = beat_flush || (head_ready && (!beat_split || next_ready));
  assign drain_fire = cur_valid && beat_ready && !hold;
  assign drain_step = beat_flush ? 2'd0 : (beat_split ? 2'd2 : 2'd1);
  assign packet_pop = (packet_count != '0) && (!cur_valid || (drain_fire && beat_last));

  // the word still in a return register has not reached the buffer yet
  assign port_head = landed[head_tag] ? buffer[head_tag] : rt_q[entry_row[head_tag]].data;
  assign port_next = landed[head_tag_next] ? buffer[head_tag_next] : rt_q[entry_row[head_tag_next]].data;

  always_ff @(posedge clk) begin
    if (packet_pop) begin
      cur_shift <= next_shift;
      cur_shifted <= (next_shift != '0) && (next_packet.pay_len != '0);
      cur_two_rows <= next_packet.hdr_len > 8'd64;
      cur_shift_end <= 9'(next_packet.hdr_len > 8'd64) + next_pay_rows;
      cur_last_beat <= 9'((next_total + 15'd63) >> 6) - 9'd1;
      cur_last_bytes <= next_total[5:0];
      cur_user <= {next_packet.truncated, next_packet.meta};
      cur_dest <= next_packet.dest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_beat <= '0;
      drain_ptr <= '0;
    end else begin
      if (packet_pop) begin
        cur_valid <= 1'b1;
        cur_beat <= '0;
      end else if (drain_fire && beat_last) begin
        cur_valid <= 1'b0;
        cur_beat <= '0;
      end else if (drain_fire) begin
        cur_beat <= cur_beat + 9'd1;
      end
      if (drain_fire) begin
        drain_ptr <= drain_ptr + 5'(drain_step);
      end
    end
  end

  // beat controls
  logic [5:0]  beat_amount;
  logic [63:0] beat_low_mask;
  logic [63:0] beat_keep;
  logic [63:0] shift_mask;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      shift_mask[j] = 6'(j) < cur_shift;
    end
    for (int j = 0; j < 64; j++) begin
      beat_keep[j] = !beat_last || (cur_last_bytes == '0) || (6'(j) < cur_last_bytes);
    end
    beat_amount = beat_plain ? 6'd0 : cur_shift;
    if (beat_plain) begin
      beat_low_mask = '0;
    end else if (beat_flush) begin
      beat_low_mask = '1;
    end else begin
      beat_low_mask = shift_mask;
    end
  end

  pbuf_rejoin_shift u_shift (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_valid        (drain_fire),
    .beat_word         (beat_split ? port_next : port_head),
    .beat_amount       (beat_amount),
    .beat_low_mask     (beat_low_mask),
    .beat_update_carry (!beat_plain && !beat_flush),
    .beat_keep         (beat_keep),
    .beat_last         (beat_last),
    .beat_user         (cur_user),
    .beat_dest         (cur_dest),
    .carry_load        (cur_valid && beat_split),
    .carry_word        (port_head),
    .hold              (hold),
    .empty             (shift_empty),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tdest      (m_axis_tdest),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready)
  );

  // completion pointer, events and idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      done_ptr <= '0;
    end else begin
      alloc_ptr <= alloc_ptr + 5'(alloc_step);
      done_ptr <= done_ptr + 5'(done_step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_event <= 1'b0;
      cl_drop_event <= 1'b0;
      idle <= 1'b0;
    end else begin
      egress_event <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      cl_drop_event <= accept_drop;
      idle <= !reader_busy && !accept && (packet_count == '0) && !cur_valid && (drain_used == '0) && (done_used == '0) && shift_empty && (free_empty == 2'b11);
    end
  end

endmodule
