// Return path and rejoiner. Requests from the eight slices are taken round robin, and a
// single reader gives every header and payload row of a packet an entry of the 16-entry read
// buffer, in order within the eight entries of the row it reads, asking for each chunk's link
// with its first row. A read whose row is taken is deferred and sent oldest first. The drain
// reads one entry a cycle in allocation order, realigns the payload behind the new header and
// sends 64-byte beats, while chunks and header slots are freed once their reads have all
// returned good data.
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
  output logic            idle,
  input  logic            test_mode
);

  localparam int unsigned ENTRIES = READ_TAGS;
  localparam int unsigned PACKETS = 8;

  typedef struct packed {
    logic [5:0]  shift;
    logic        shifted;
    logic        two_rows;
    logic [8:0]  reads;
    logic        flush;
    logic [5:0]  last_bytes;
    logic [16:0] user;
    logic [2:0]  dest;
  } packet_t;

  typedef struct packed {
    logic       lnk_valid;
    logic [3:0] lnk_tag;
    logic [8:0] lnk;
    logic       valid;
    logic       miss;
    logic [3:0] tag;
  } return_t;

  // Return registers. The data goes straight from the chain into the buffer entries, so
  // only the tag, flags and link are registered here.
  return_t    rt_q [2];
  rt_word_t   rt_in [2];
  logic [1:0] rt_data_valid;
  logic [1:0] rt_link_valid;

  assign rt_in[0] = rt_word_t'(rt_north);
  assign rt_in[1] = rt_word_t'(rt_south);

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      rt_q[r].lnk_valid <= rt_in[r].lnk_valid;
      rt_q[r].lnk_tag <= rt_in[r].lnk_tag;
      rt_q[r].lnk <= rt_in[r].lnk;
      rt_q[r].valid <= rt_in[r].valid;
      rt_q[r].miss <= rt_in[r].miss;
      rt_q[r].tag <= rt_in[r].tag;
    end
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

  logic    accept_transmit;
  logic    accept_pair;
  logic    first_row;
  logic    entry_pair;
  rd_cmd_t pair_cmd;
  logic    accept_drop;
  logic    accept_row;

  assign accept_transmit = accept && accept_request.transmit;
  assign first_row = accept_request.first_chunk[8];

  // A packet with one header row takes the entry of its first payload row at once, so the
  // next request can be taken in the following cycle. The read goes out with the header's
  // when it is on the other row, and from the pair registers a cycle later otherwise.
  assign accept_pair = accept_transmit && !accept_two_rows && (accept_pay_rows != '0) && entry_pair;
  assign accept_drop = accept && !accept_request.transmit;
  assign accept_row = accept_slice[2];

  // Read buffer bookkeeping. Each row has its own eight entries (tag bit 3 is the row), so an
  // entry is only ever written from its row's return chain and needs no input multiplexer.
  // Within a row, entries are taken and drained in order. The drain follows the allocation
  // order across the rows through a queue of row bits.
  logic [ENTRIES-1:0][511:0] buffer;
  logic [ENTRIES-1:0] landed;
  logic [ENTRIES-1:0] returned;
  logic [ENTRIES-1:0] drain_take;
  logic [ENTRIES-1:0] deferred;
  logic [ENTRIES-1:0][2:0] entry_slice;
  logic [ENTRIES-1:0] entry_payload;
  logic [ENTRIES-1:0][7:0] entry_addr;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_link;

  logic [3:0] alloc_ptr [2];
  logic [3:0] drain_ptr [2];
  logic [3:0] done_ptr [2];
  logic [3:0] drain_used [2];
  logic [3:0] done_used [2];
  logic [1:0] row_avail;
  logic [1:0] row_pair_avail;
  logic [3:0] row_tag [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      drain_used[r] = alloc_ptr[r] - drain_ptr[r];
      done_used[r] = alloc_ptr[r] - done_ptr[r];
      row_avail[r] = !drain_used[r][3] && !done_used[r][3];
      row_pair_avail[r] = (drain_used[r] < 4'd7) && (done_used[r] < 4'd7);
      row_tag[r] = {1'(r), alloc_ptr[r][2:0]};
    end
  end

  assign entry_pair = (first_row == accept_row) ? row_pair_avail[first_row] : row_avail[first_row];

  // allocation order
  logic [ENTRIES-1:0] order_row;
  logic [4:0]         order_ptr;
  logic [4:0]         drain_order_ptr;

  // arrivals
  logic [1:0]         good;
  logic [ENTRIES-1:0] arrive;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      good[r] = rt_data_valid[r] && !rt_q[r].miss;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      arrive[e] = good[e/8] && (rt_q[e/8].tag[2:0] == 3'(e % 8));
    end
  end

  // Each entry is written on its own gated clock, which saves a hold multiplexer per bit. A
  // data read's word reaches the rejoiner exactly four edges after its command register, so
  // the gate enables come from three registers behind the command register and settle early.
  // A refused read writes its zero word too, which is harmless because the entry then holds
  // no good data.
  logic [1:0]         issue_valid [3];
  logic [2:0]         issue_index [3][2];
  logic [ENTRIES-1:0] fill;
  logic [ENTRIES-1:0] entry_clk;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill[e] = issue_valid[2][e/8] && (issue_index[2][e/8] == 3'(e % 8));
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      buffer[e] <= rt_in[e/8].data;
    end
  end

  // Reads deferred because their row was taken go out oldest first. Every deferred entry is
  // at or after its row's drain pointer, so the search starts there and wraps.
  logic [7:0] deferred_row [2];
  logic [7:0] deferred_upper [2];
  logic [7:0] deferred_search [2];
  logic [7:0] deferred_below [2];
  logic [7:0] deferred_pick [2];
  logic [1:0] deferred_any;
  rd_cmd_t    deferred_cmd [2];
  logic [7:0] drain_floor [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      deferred_row[r] = deferred[8*r +: 8];
      deferred_upper[r] = deferred_row[r] & drain_floor[r];
      deferred_search[r] = (deferred_upper[r] != '0) ? deferred_upper[r] : deferred_row[r];
      deferred_below[r] = '0;
      for (int i = 1; i < 8; i++) begin
        deferred_below[r][i] = deferred_below[r][i-1] || deferred_search[r][i-1];
      end
      deferred_pick[r] = deferred_search[r] & ~deferred_below[r];
      deferred_any[r] = deferred_row[r] != '0;
      deferred_cmd[r] = '0;
      for (int i = 0; i < 8; i++) begin
        if (deferred_pick[r][i]) begin
          deferred_cmd[r].rd_slice |= entry_slice[8*r+i];
          deferred_cmd[r].rd_payload |= entry_payload[8*r+i];
          deferred_cmd[r].rd_link |= entry_link[8*r+i];
          deferred_cmd[r].rd_tag |= 4'(8*r+i);
          deferred_cmd[r].rd_addr |= entry_addr[8*r+i];
        end
      end
    end
  end

  // A refused read goes straight back out in the next word, ahead of every other read on its
  // row, so the oldest reads are never held up by newer ones.
  logic [1:0] refused;
  rd_cmd_t    refused_cmd [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      refused[r] = rt_data_valid[r] && rt_q[r].miss;
      refused_cmd[r] = '0;
      for (int i = 0; i < 8; i++) begin
        if (rt_q[r].tag[2:0] == 3'(i)) begin
          refused_cmd[r].rd_slice = entry_slice[8*r+i];
          refused_cmd[r].rd_payload = entry_payload[8*r+i];
          refused_cmd[r].rd_tag = 4'(8*r+i);
          refused_cmd[r].rd_addr = entry_addr[8*r+i];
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
  logic       free_push_q;
  logic       free_row_q;
  logic [9:0] free_data_q;
  logic [1:0] done_push;
  logic [9:0] done_data [2];
  logic [1:0] done_push_q;
  logic [9:0] done_data_q [2];

  for (genvar r = 0; r < 2; r++) begin : g_free
    pbuf_return_free_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .push_a     (free_push_q && (free_row_q == 1'(r))),
      .data_a     (free_data_q),
      .push_b     (done_push_q[r]),
      .data_b     (done_data_q[r]),
      .pop        (1'b1),
      .head_valid (free_head_valid[r]),
      .head       (free_head[r]),
      .room       (free_room[r]),
      .empty      (free_empty[r])
    );
  end

  // A free rides on the last read of its header or chunk, and leaves once every entry of its
  // row up to that one has returned good data. All reads of a header or chunk use one row.
  logic [7:0] done_select [2];
  logic [1:0] done_step;
  logic [1:0] done_arrive;
  logic [7:0] row_returned [2];
  logic [7:0] row_free [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_returned[r] = returned[8*r +: 8];
      row_free[r] = entry_free[8*r +: 8];
      done_data[r] = '0;
      for (int i = 0; i < 8; i++) begin
        if (done_select[r][i]) begin
          done_data[r] |= {entry_slice[8*r+i], !entry_payload[8*r+i],
                           entry_payload[8*r+i] ? entry_addr[8*r+i][7:2] : entry_addr[8*r+i][6:1]};
        end
      end

      // a word in a return register counts as returned, as it does for the drain
      done_arrive[r] = good[r] && (rt_q[r].tag[2:0] == done_ptr[r][2:0]);
      done_step[r] = (done_used[r] != '0) && (((done_select[r] & row_returned[r]) != '0) || done_arrive[r])
                     && (((done_select[r] & row_free[r]) == '0) || free_room[r]);
      done_push[r] = done_step[r] && ((done_select[r] & row_free[r]) != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_push_q <= '0;
    end else begin
      done_push_q <= done_push;
    end
  end

  always_ff @(posedge clk) begin
    done_data_q <= done_data;
  end

  // entry description registers
  logic       write_step;
  logic [3:0] write_tag;
  logic       write_row;
  logic [2:0] write_slice;
  logic       write_payload;
  logic [7:0] write_addr;
  logic       write_free;
  logic       write_defer;
  logic       write_link;

  // the paired first payload row takes the following entry of its row
  logic       pair_step;
  logic [3:0] pair_tag;
  logic       pair_row;
  logic [2:0] pair_slice;
  logic [7:0] pair_addr;
  logic       pair_free;
  logic       pair_defer;
  logic       pair_link;

  // Older reads go first on each row: a refused one, then deferred ones, then one held in the
  // description or pair registers. A new read on a row with any of these is deferred.
  logic [1:0] row_waiting;

  assign write_row = write_tag[3];
  assign pair_row = pair_tag[3];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_waiting[r] = refused[r] || deferred_any[r] || (write_step && write_defer && (write_row == 1'(r))) || (pair_step && pair_defer && (pair_row == 1'(r)));
    end
  end

  // pair registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_step <= 1'b0;
    end else begin
      pair_step <= accept_pair;
    end
  end

  always_ff @(posedge clk) begin
    pair_tag <= pair_cmd.rd_tag;
    pair_slice <= pair_cmd.rd_slice;
    pair_addr <= pair_cmd.rd_addr;
    pair_free <= accept_pay_rows == 9'd1;
    pair_defer <= (first_row == accept_row) || row_waiting[first_row];
    pair_link <= pair_cmd.rd_link;
  end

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
  logic       row_busy;
  logic       reader_step;
  logic       reader_issue;
  logic       reader_defer;

  always_comb begin
    reader_cmd = '0;
    reader_entry_free = 1'b0;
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
    reader_cmd.rd_tag = row_tag[target_row];
  end

  // A read of a transmitted packet whose row is taken is given its entry anyway and deferred,
  // so the reader can go on to the next row or packet. A deferred read is sent from the
  // description registers in the next cycle if its row is free then, and marked in its entry
  // to wait for the row otherwise.
  assign row_busy = row_waiting[target_row];
  assign reader_step = want && (!want_read || !row_busy || want_entry) && (!want_entry || row_avail[target_row]) && (!want_free || free_room[target_row]);
  assign reader_issue = reader_step && want_read && !row_busy;
  assign reader_defer = reader_step && want_read && row_busy;

  // reader frees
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

  // A dropped chunk is freed in the cycle its link read is issued. The register and the queue
  // delay the free by two cycles or more, so the slice always reads the link first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_push_q <= 1'b0;
    end else begin
      free_push_q <= reader_free_push;
    end
  end

  always_ff @(posedge clk) begin
    free_row_q <= reader_free_row;
    free_data_q <= reader_free_data;
  end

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
      reader_rows_left <= accept_pair ? accept_pay_rows - 9'd1 : accept_pay_rows;
      reader_row <= accept_pair ? 2'd1 : 2'd0;
      reader_chunk <= accept_request.first_chunk;
      reader_chunk_known <= 1'b1;
      reader_next_valid <= 1'b0;
      reader_link_wait <= accept_pair && pair_cmd.rd_link;
      reader_link_tag <= pair_cmd.rd_tag;
      reader_link_row <= first_row;
    end else begin
      // link arrivals
      reader_chunk <= chunk_id;
      reader_chunk_known <= chunk_known;
      if (link_now) begin
        reader_link_wait <= 1'b0;
      end
      if (!reader_chunk_known) begin
        reader_next_valid <= 1'b0;
      end else if (link_now) begin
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
          reader_link_tag <= row_tag[target_row];
          reader_link_row <= target_row;
        end
        if (!reader_transmit) begin
          reader_rows_left <= more_chunks ? reader_rows_left - 9'd4 : '0;
          reader_chunk_known <= 1'b0;
        end else if (chunk_end_row) begin
          reader_rows_left <= reader_rows_left - 9'd1;
          reader_row <= '0;
          reader_chunk_known <= 1'b0;
        end else begin
          reader_rows_left <= reader_rows_left - 9'd1;
          reader_row <= reader_row + 2'd1;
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
    head_cmd.rd_tag = row_tag[accept_row];
    head_cmd.rd_addr = {1'b0, accept_request.slot, 1'b0};
  end

  always_comb begin
    pair_cmd = '0;
    pair_cmd.rd_valid = 1'b1;
    pair_cmd.rd_slice = accept_request.first_chunk[8:6];
    pair_cmd.rd_payload = 1'b1;
    pair_cmd.rd_data = 1'b1;
    pair_cmd.rd_link = accept_pay_rows > 9'd4;
    pair_cmd.rd_tag = {first_row, alloc_ptr[first_row][2:0] + 3'(first_row == accept_row)};
    pair_cmd.rd_addr = {accept_request.first_chunk[5:0], 2'd0};
  end

  // command words
  rd_cmd_t    rd_next [2];
  rd_cmd_t    rd_q [2];
  logic [1:0] deferred_sent;
  logic       write_sent;
  logic       pair_sent;
  logic       alloc_step;

  always_comb begin
    write_sent = 1'b0;
    pair_sent = 1'b0;
    for (int r = 0; r < 2; r++) begin
      rd_next[r] = '0;
      deferred_sent[r] = 1'b0;

      // ack
      rd_next[r].ack_valid = accept && (accept_row == 1'(r));
      rd_next[r].ack_slice = accept_slice;

      // free
      rd_next[r].fr_valid = free_head_valid[r];
      rd_next[r].fr_slice = free_head[r][9:7];
      rd_next[r].fr_header = free_head[r][6];
      rd_next[r].fr_index = free_head[r][5:0];

      // read priority
      if (refused[r]) begin
        rd_next[r].rd_valid = 1'b1;
        rd_next[r].rd_slice = refused_cmd[r].rd_slice;
        rd_next[r].rd_payload = refused_cmd[r].rd_payload;
        rd_next[r].rd_data = 1'b1;
        rd_next[r].rd_tag = refused_cmd[r].rd_tag;
        rd_next[r].rd_addr = refused_cmd[r].rd_addr;
      end else if (deferred_any[r]) begin
        deferred_sent[r] = 1'b1;
        rd_next[r].rd_valid = 1'b1;
        rd_next[r].rd_slice = deferred_cmd[r].rd_slice;
        rd_next[r].rd_payload = deferred_cmd[r].rd_payload;
        rd_next[r].rd_data = 1'b1;
        rd_next[r].rd_link = deferred_cmd[r].rd_link;
        rd_next[r].rd_tag = deferred_cmd[r].rd_tag;
        rd_next[r].rd_addr = deferred_cmd[r].rd_addr;
      end else if (write_step && write_defer && (write_row == 1'(r))) begin
        write_sent = 1'b1;
        rd_next[r].rd_valid = 1'b1;
        rd_next[r].rd_slice = write_slice;
        rd_next[r].rd_payload = write_payload;
        rd_next[r].rd_data = 1'b1;
        rd_next[r].rd_link = write_link;
        rd_next[r].rd_tag = write_tag;
        rd_next[r].rd_addr = write_addr;
      end else if (pair_step && pair_defer && (pair_row == 1'(r))) begin
        pair_sent = 1'b1;
        rd_next[r].rd_valid = 1'b1;
        rd_next[r].rd_slice = pair_slice;
        rd_next[r].rd_payload = 1'b1;
        rd_next[r].rd_data = 1'b1;
        rd_next[r].rd_link = pair_link;
        rd_next[r].rd_tag = pair_tag;
        rd_next[r].rd_addr = pair_addr;
      end else if (accept_transmit && (accept_row == 1'(r))) begin
        rd_next[r].rd_valid = 1'b1;
        rd_next[r].rd_slice = head_cmd.rd_slice;
        rd_next[r].rd_payload = head_cmd.rd_payload;
        rd_next[r].rd_data = head_cmd.rd_data;
        rd_next[r].rd_tag = head_cmd.rd_tag;
        rd_next[r].rd_addr = head_cmd.rd_addr;
      end else if (accept_pair && (first_row == 1'(r))) begin
        rd_next[r].rd_valid = 1'b1;
        rd_next[r].rd_slice = pair_cmd.rd_slice;
        rd_next[r].rd_payload = pair_cmd.rd_payload;
        rd_next[r].rd_data = pair_cmd.rd_data;
        rd_next[r].rd_link = pair_cmd.rd_link;
        rd_next[r].rd_tag = pair_cmd.rd_tag;
        rd_next[r].rd_addr = pair_cmd.rd_addr;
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

  // data reads on their way through the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        issue_valid[k] <= '0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        issue_valid[0][r] <= rd_q[r].rd_valid && rd_q[r].rd_data;
      end
      issue_valid[1] <= issue_valid[0];
      issue_valid[2] <= issue_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      issue_index[0][r] <= rd_q[r].rd_tag[2:0];
    end
    issue_index[1] <= issue_index[0];
    issue_index[2] <= issue_index[1];
  end

  // entry allocation
  logic       alloc_row;
  logic [3:0] alloc_tag;
  logic [2:0] alloc_slice;
  logic       alloc_payload;
  logic [7:0] alloc_addr;
  logic       alloc_free;
  logic       alloc_defer;
  logic       alloc_link;

  always_comb begin
    alloc_step = accept_transmit || (reader_step && want_entry);
    if (accept_transmit) begin
      alloc_row = accept_row;
      alloc_tag = head_cmd.rd_tag;
      alloc_slice = accept_slice;
      alloc_payload = 1'b0;
      alloc_addr = head_cmd.rd_addr;
      alloc_free = !accept_two_rows;
      alloc_defer = row_waiting[accept_row];
      alloc_link = 1'b0;
    end else begin
      alloc_row = target_row;
      alloc_tag = reader_cmd.rd_tag;
      alloc_slice = reader_cmd.rd_slice;
      alloc_payload = reader_cmd.rd_payload;
      alloc_addr = reader_cmd.rd_addr;
      alloc_free = reader_entry_free;
      alloc_defer = reader_defer;
      alloc_link = reader_cmd.rd_link;
    end
  end

  // The entry's description is written a cycle after allocation. Nothing looks at it before
  // the read returns, and the delay keeps arbitration off the entry decoders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_step <= 1'b0;
    end else begin
      write_step <= alloc_step;
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= alloc_tag;
    write_slice <= alloc_slice;
    write_payload <= alloc_payload;
    write_addr <= alloc_addr;
    write_free <= alloc_free;
    write_defer <= alloc_defer;
    write_link <= alloc_link;
  end

  // each entry's description is written on its own gated clock
  logic [ENTRIES-1:0] describe_clk;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_describe
    logic from_write;
    logic from_pair;

    assign from_write = write_step && (write_tag == 4'(e));
    assign from_pair = pair_step && (pair_tag == 4'(e));

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (from_write || from_pair),
      .test_enable (test_mode),
      .gated_clk   (describe_clk[e])
    );

    always_ff @(posedge describe_clk[e]) begin
      if (from_pair) begin
        entry_slice[e] <= pair_slice;
        entry_payload[e] <= 1'b1;
        entry_addr[e] <= pair_addr;
      end else begin
        entry_slice[e] <= write_slice;
        entry_payload[e] <= write_payload;
        entry_addr[e] <= write_addr;
      end
    end
  end

  // The drain and the completion pointer each keep a flag for a returned word and clear it as
  // they pass, so both are clear before the entry is reused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= '0;
      returned <= '0;
      deferred <= '0;
      entry_link <= '0;
      entry_free <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (write_step && (write_tag == 4'(e))) begin
          entry_free[e] <= write_free;
        end
        if (pair_step && (pair_tag == 4'(e))) begin
          entry_free[e] <= pair_free;
        end
        if (drain_take[e]) begin
          landed[e] <= 1'b0;
        end else if (arrive[e]) begin
          landed[e] <= 1'b1;
        end
        if (done_step[e/8] && done_select[e/8][e%8]) begin
          returned[e] <= 1'b0;
        end else if (arrive[e]) begin
          returned[e] <= 1'b1;
        end
        if (write_step && write_defer && !write_sent && (write_tag == 4'(e))) begin
          deferred[e] <= 1'b1;
          entry_link[e] <= write_link;
        end else if (pair_step && pair_defer && !pair_sent && (pair_tag == 4'(e))) begin
          deferred[e] <= 1'b1;
          entry_link[e] <= pair_link;
        end else if (deferred_sent[e/8] && deferred_pick[e/8][e%8]) begin
          deferred[e] <= 1'b0;
          entry_link[e] <= 1'b0;
        end
      end
    end
  end

  // packet sizes for the drain
  logic        size_step;
  logic [7:0]  size_hdr_len;
  logic [13:0] size_pay_len;
  logic [8:0]  size_pay_rows;
  logic [8:0]  size_beats;
  logic [16:0] size_user;
  logic [2:0]  size_dest;
  packet_t     size_packet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_step <= 1'b0;
    end else begin
      size_step <= accept_transmit;
    end
  end

  always_ff @(posedge clk) begin
    size_hdr_len <= accept_request.hdr_len;
    size_pay_len <= accept_request.pay_len;
    size_user <= {accept_request.truncated, accept_request.meta};
    size_dest <= accept_slice;
  end

  assign size_pay_rows = 9'(size_pay_len[13:6]) + 9'(size_pay_len[5:0] != '0);
  assign size_beats = 9'((15'(size_hdr_len) + 15'(size_pay_len) + 15'd63) >> 6);

  always_comb begin
    size_packet.shift = size_hdr_len[5:0];
    size_packet.shifted = (size_hdr_len[5:0] != '0) && (size_pay_len != '0);
    size_packet.two_rows = size_hdr_len > 8'd64;
    size_packet.reads = 9'(size_hdr_len > 8'd64) + 9'd1 + size_pay_rows;
    size_packet.flush = size_beats == size_packet.reads;
    size_packet.last_bytes = size_hdr_len[5:0] + size_pay_len[5:0];
    size_packet.user = size_user;
    size_packet.dest = size_dest;
  end

  packet_t [PACKETS-1:0] packet_store;
  logic [3:0] packet_write_ptr;
  logic [3:0] packet_read_ptr;
  logic [3:0] packet_count;
  logic       packet_room;
  logic       packet_waiting;
  logic       packet_pop;

  assign packet_count = packet_write_ptr - packet_read_ptr;
  assign packet_room = (packet_count + 4'(size_step)) < 4'(PACKETS);
  assign packet_waiting = packet_write_ptr != packet_read_ptr;

  logic [PACKETS-1:0] store_clk;

  for (genvar p = 0; p < PACKETS; p++) begin : g_store
    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (size_step && (packet_write_ptr[2:0] == 3'(p))),
      .test_enable (test_mode),
      .gated_clk   (store_clk[p])
    );

    always_ff @(posedge store_clk[p]) begin
      packet_store[p] <= size_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_write_ptr <= '0;
      packet_read_ptr <= '0;
    end else begin
      packet_write_ptr <= packet_write_ptr + 4'(size_step);
      packet_read_ptr <= packet_read_ptr + 4'(packet_pop);
    end
  end

  // acceptance
  assign allow = !reader_busy && packet_room && (row_avail == 2'b11) && (free_room == 2'b11);

  // drain
  packet_t            cur;
  packet_t            pop_packet;
  logic               cur_valid;
  logic [8:0]         reads_left;
  logic               shifting;
  logic               head_row;
  logic [7:0]         row_select [2];
  logic [ENTRIES-1:0] head_select;
  logic [1:0]         head_arrive;
  logic               head_ready;
  logic               reading;
  logic               flushing;
  logic               next_load;
  logic               read_fire;
  logic               beat_fire;
  logic               beat_last;
  logic               out_ready;
  logic [511:0]       head_word;
  logic [5:0]         read_amount;
  logic [63:0]        beat_low_mask;
  logic [63:0]        beat_keep;

  assign pop_packet = packet_store[packet_read_ptr[2:0]];

  assign head_select = {head_row ? row_select[1] : 8'd0, head_row ? 8'd0 : row_select[0]};
  assign head_arrive[0] = good[0] && !head_row && (rt_q[0].tag[2:0] == drain_ptr[0][2:0]);
  assign head_arrive[1] = good[1] && head_row && (rt_q[1].tag[2:0] == drain_ptr[1][2:0]);
  assign head_ready = ((head_select & landed) != '0) || (head_arrive != '0);

  // Entries leave in allocation order, one a cycle. A packet's first entry only loads the
  // carry and every later one sends a beat. A packet whose bytes run past its last entry ends
  // with a flush beat of the carry alone, in which the next packet's first entry is loaded.
  assign reading = cur_valid && (reads_left != '0);
  assign flushing = cur_valid && (reads_left == '0);
  assign next_load = packet_waiting && head_ready;
  assign read_fire = reading ? (head_ready && out_ready) : (next_load && (out_ready || !flushing));
  assign beat_fire = out_ready && (flushing || (reading && head_ready));
  assign beat_last = flushing || ((reads_left == 9'd1) && !cur.flush);
  assign packet_pop = !reading && next_load && (out_ready || !flushing);
  assign drain_take = read_fire ? head_select : '0;

  // An entry holds its word from the edge its flags reach the return register, so the head
  // is read from the buffer alone. The selects are one-hot registers to keep the read shallow.
  always_comb begin
    head_word = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (head_select[e]) begin
        head_word = head_word | buffer[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_pop) begin
      cur <= pop_packet;
    end
  end

  // The state after a step is worked out from registers alone, so tready only picks it.
  logic       drain_step;
  logic       step_valid;
  logic [8:0] step_reads_left;
  logic       step_shifting;

  assign drain_step = read_fire || beat_fire;

  always_comb begin
    if (!reading && next_load) begin
      step_valid = 1'b1;
      step_reads_left = pop_packet.reads - 9'd1;
      step_shifting = pop_packet.shifted && !pop_packet.two_rows;
    end else if (beat_last) begin
      step_valid = 1'b0;
      step_reads_left = '0;
      step_shifting = 1'b0;
    end else begin
      step_valid = cur_valid;
      step_reads_left = reads_left - 9'd1;
      step_shifting = cur.shifted && (reads_left != 9'd1);
    end
  end

  // The row of the next entry to drain is registered. It is taken from the order queue as
  // written in this cycle, so an entry allocated while the buffer is empty is seen at once.
  logic [ENTRIES-1:0] order_next;
  logic [4:0]         order_ptr_pair;
  logic [4:0]         drain_order_after;

  assign order_ptr_pair = order_ptr + 5'd1;
  assign drain_order_after = drain_order_ptr + 5'd1;

  always_comb begin
    order_next = order_row;
    if (alloc_step) begin
      order_next[order_ptr[3:0]] = alloc_row;
    end
    if (accept_pair) begin
      order_next[order_ptr_pair[3:0]] = first_row;
    end
  end

  always_ff @(posedge clk) begin
    order_row <= order_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      reads_left <= '0;
      shifting <= 1'b0;
      head_row <= 1'b0;
      drain_order_ptr <= '0;
      for (int r = 0; r < 2; r++) begin
        row_select[r] <= 8'd1;
        drain_floor[r] <= '1;
        drain_ptr[r] <= '0;
      end
    end else begin
      if (drain_step) begin
        cur_valid <= step_valid;
        reads_left <= step_reads_left;
        shifting <= step_shifting;
      end
      head_row <= read_fire ? order_next[drain_order_after[3:0]] : order_next[drain_order_ptr[3:0]];
      if (read_fire) begin
        drain_order_ptr <= drain_order_after;
        row_select[head_row] <= {row_select[head_row][6:0], row_select[head_row][7]};
        drain_floor[head_row] <= ((drain_floor[head_row] & ~row_select[head_row]) != '0) ? (drain_floor[head_row] & ~row_select[head_row]) : '1;
        drain_ptr[head_row] <= drain_ptr[head_row] + 4'd1;
      end
    end
  end

  // beat controls
  always_comb begin
    read_amount = shifting ? cur.shift : '0;
    for (int j = 0; j < 64; j++) begin
      beat_low_mask[j] = !shifting || (6'(j) < cur.shift);
      beat_keep[j] = !beat_last || (cur.last_bytes == '0) || (6'(j) < cur.last_bytes);
    end
  end

  pbuf_rejoin_shift u_shift (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_valid    (read_fire),
    .read_word     (head_word),
    .read_amount   (read_amount),
    .beat_valid    (beat_fire),
    .beat_pending  (cur_valid),
    .beat_low_mask (beat_low_mask),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_user     (cur.user),
    .beat_dest     (cur.dest),
    .out_ready     (out_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // pointers, events and idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_ptr <= '0;
      for (int r = 0; r < 2; r++) begin
        alloc_ptr[r] <= '0;
        done_ptr[r] <= '0;
        done_select[r] <= 8'd1;
      end
    end else begin
      order_ptr <= order_ptr + 5'(alloc_step) + 5'(accept_pair);
      for (int r = 0; r < 2; r++) begin
        alloc_ptr[r] <= alloc_ptr[r] + 4'(alloc_step && (alloc_row == 1'(r))) + 4'(accept_pair && (first_row == 1'(r)));
        if (done_step[r]) begin
          done_ptr[r] <= done_ptr[r] + 4'd1;
          done_select[r] <= {done_select[r][6:0], done_select[r][7]};
        end
      end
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
      idle <= !reader_busy && !accept && !size_step && !packet_waiting && !cur_valid && (drain_used[0] == '0) && (drain_used[1] == '0) && (done_used[0] == '0) && (done_used[1] == '0) && !m_axis_tvalid && (free_empty == 2'b11);
    end
  end

endmodule
