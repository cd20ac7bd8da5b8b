// Unit test of pbuf_egress against a model of the eight slices
module egress_tb;
  import pbuf_pkg::*;

  localparam int MAX_PACKETS = 4096;
  localparam int MAX_CHUNKS = 64;
  localparam int RING = 64;
  localparam int PLAN_LATENCY = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // device under test
  logic [ER_W-1:0] er_north = '0;
  logic [ER_W-1:0] er_south = '0;
  logic [RT_W-1:0] rt_north;
  logic [RT_W-1:0] rt_south;
  logic [RD_W-1:0] rd_north;
  logic [RD_W-1:0] rd_south;
  logic [511:0]    m_axis_tdata;
  logic [63:0]     m_axis_tkeep;
  logic            m_axis_tlast;
  logic [16:0]     m_axis_tuser;
  logic [2:0]      m_axis_tdest;
  logic            m_axis_tvalid;
  logic            m_axis_tready = 1'b0;
  logic            egress_event;
  logic            cl_drop_event;
  logic            idle;
  logic            test_mode = 1'b0;

  pbuf_egress dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .er_north      (er_north),
    .er_south      (er_south),
    .rt_north      (rt_north),
    .rt_south      (rt_south),
    .rd_north      (rd_north),
    .rd_south      (rd_south),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .egress_event  (egress_event),
    .cl_drop_event (cl_drop_event),
    .idle          (idle),
    .test_mode     (test_mode)
  );

  // packet bytes
  function automatic logic [7:0] header_byte(int pid, int i);
    return 8'((pid * 37) ^ (i * 11) ^ (i >> 5) ^ 8'h5A);
  endfunction

  function automatic logic [7:0] payload_byte(int pid, int b);
    return 8'((pid * 53) + (b * 7) + (b >> 8) * 13 + 1);
  endfunction

  // packets
  int          pk_slice [MAX_PACKETS];
  int          pk_slot [MAX_PACKETS];
  int          pk_hlen [MAX_PACKETS];
  int          pk_plen [MAX_PACKETS];
  logic        pk_transmit [MAX_PACKETS];
  logic [15:0] pk_meta [MAX_PACKETS];
  logic        pk_truncated [MAX_PACKETS];
  int          pk_chunks [MAX_PACKETS];
  int          pk_chunk [MAX_PACKETS][40];
  int          pk_request_edge [MAX_PACKETS];
  int          pk_first_edge [MAX_PACKETS];
  int          pk_last_edge [MAX_PACKETS];
  logic        pk_acked [MAX_PACKETS];
  int          packets = 0;

  // slice state
  logic [511:0] header_mem [SLICES][64][2];
  logic [511:0] chunk_mem [SLICES][MAX_CHUNKS][4];
  logic [8:0]   link_mem [SLICES][MAX_CHUNKS];
  logic         slot_used [SLICES][64];
  int           slot_owner [SLICES][64];
  logic [1:0]   slot_good [SLICES][64];
  logic         chunk_used [SLICES][MAX_CHUNKS];
  int           chunk_owner [SLICES][MAX_CHUNKS];
  int           chunk_order [SLICES][MAX_CHUNKS];
  logic [3:0]   chunk_good [SLICES][MAX_CHUNKS];
  logic         chunk_link_read [SLICES][MAX_CHUNKS];
  int           chunks_free [SLICES];
  int           ring [SLICES][RING];
  int           ring_head [SLICES];
  int           ring_count [SLICES];
  logic         req_valid [SLICES];
  logic         req_seq [SLICES];
  int           req_pid [SLICES];
  logic         req_acked [SLICES];
  logic         next_seq [SLICES];

  // command pipelines per row
  rd_cmd_t  cmd_first [2];
  rd_cmd_t  cmd_second [2];
  rt_word_t rt_reg [2];

  // output tracking
  int          expect_queue [MAX_PACKETS];
  int          expect_head = 0;
  int          expect_tail = 0;
  int          out_pos = 0;
  logic        held = 1'b0;
  logic [511:0] held_data;
  logic [63:0]  held_keep;
  logic         held_last;
  logic [16:0]  held_user;
  logic [2:0]   held_dest;

  // test controls
  int  edge_count = 0;
  int  miss_percent = 0;
  int  ready_mode = 0;
  int  stall_left = 0;
  int  errors = 0;
  int  transmitted = 0;
  int  dropped = 0;
  int  egress_events = 0;
  int  drop_events = 0;
  int  frees_checked = 0;
  int  misses_sent = 0;
  int  first_beat_stalls = 0;
  int  last_beat_stalls = 0;
  int  beats_out = 0;
  int  worst_latency = 0;
  int  double_returns = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at edge %0d: %s", edge_count, what);
    end
  endtask

  function automatic int slice_row(int s);
    return s / 4;
  endfunction

  // request chain: slot p of a row word is the slice at position p
  function automatic logic [ER_W-1:0] request_word(int row);
    logic [ER_W-1:0] word;
    word = '0;
    for (int p = 0; p < 4; p++) begin
      er_slot_t slot;
      int s;
      int pid;
      s = 4 * row + p;
      pid = req_pid[s];
      slot = '0;
      if (req_valid[s]) begin
        slot.valid = 1'b1;
        slot.seq = req_seq[s];
        slot.slot = 6'(pk_slot[pid]);
        slot.hdr_len = 8'(pk_hlen[pid]);
        slot.transmit = pk_transmit[pid];
        slot.meta = pk_meta[pid];
        slot.first_chunk = (pk_chunks[pid] != 0) ? 9'(pk_chunk[pid][0]) : 9'h1FF;
        slot.pay_len = 14'(pk_plen[pid]);
        slot.truncated = pk_truncated[pid];
      end
      word[p*ER_SLOT_W +: ER_SLOT_W] = slot;
    end
    return word;
  endfunction

  assign rt_north = rt_reg[0];
  assign rt_south = rt_reg[1];

  // packet creation
  function automatic int rows_in_chunk(int plen, int i);
    int bytes;
    bytes = plen - 256 * i;
    if (bytes > 256) begin
      bytes = 256;
    end
    return (bytes + 63) / 64;
  endfunction

  function automatic int make_packet(int s, int hlen, int plen, logic transmit);
    int pid;
    int slot;
    int chunk_count;
    pid = packets;
    chunk_count = (plen + 255) / 256;
    slot = -1;
    for (int k = 0; k < 64; k++) begin
      if (slot < 0 && !slot_used[s][k]) begin
        slot = k;
      end
    end
    if (slot < 0 || ring_count[s] >= RING || pid >= MAX_PACKETS) begin
      return -1;
    end
    begin
      int total_free;
      total_free = 0;
      for (int t = 0; t < SLICES; t++) begin
        total_free += chunks_free[t];
      end
      if (total_free < chunk_count) begin
        return -1;
      end
    end
    packets++;
    pk_slice[pid] = s;
    pk_slot[pid] = slot;
    pk_hlen[pid] = hlen;
    pk_plen[pid] = plen;
    pk_transmit[pid] = transmit;
    pk_meta[pid] = 16'($urandom);
    pk_truncated[pid] = 1'($urandom);
    pk_chunks[pid] = chunk_count;
    pk_request_edge[pid] = -1;
    pk_first_edge[pid] = -1;
    pk_last_edge[pid] = -1;
    pk_acked[pid] = 1'b0;
    slot_used[s][slot] = 1'b1;
    slot_owner[s][slot] = pid;
    slot_good[s][slot] = '0;
    for (int row = 0; row < 2; row++) begin
      logic [511:0] word;
      for (int j = 0; j < 64; j++) begin
        word[j*8 +: 8] = (64 * row + j < hlen) ? header_byte(pid, 64 * row + j) : 8'($urandom);
      end
      header_mem[s][slot][row] = word;
    end
    for (int i = 0; i < chunk_count; i++) begin
      int cs;
      int index;
      // the first chunk is on the row opposite the header, as the splitter places it
      cs = (i == 0) ? (4 * (1 - slice_row(s)) + $urandom_range(0, 3)) : $urandom_range(0, SLICES - 1);
      while (chunks_free[cs] == 0) begin
        cs = (cs + 1) % SLICES;
      end
      index = $urandom_range(0, MAX_CHUNKS - 1);
      while (chunk_used[cs][index]) begin
        index = (index + 1) % MAX_CHUNKS;
      end
      chunk_used[cs][index] = 1'b1;
      chunk_owner[cs][index] = pid;
      chunk_order[cs][index] = i;
      chunk_good[cs][index] = '0;
      chunk_link_read[cs][index] = 1'b0;
      chunks_free[cs]--;
      pk_chunk[pid][i] = cs * 64 + index;
      for (int row = 0; row < 4; row++) begin
        logic [511:0] word;
        for (int j = 0; j < 64; j++) begin
          int b;
          b = 256 * i + 64 * row + j;
          word[j*8 +: 8] = (b < plen) ? payload_byte(pid, b) : 8'($urandom);
        end
        chunk_mem[cs][index][row] = word;
      end
      link_mem[cs][index] = 9'($urandom);
    end
    for (int i = 0; i + 1 < chunk_count; i++) begin
      link_mem[pk_chunk[pid][i] / 64][pk_chunk[pid][i] % 64] = 9'(pk_chunk[pid][i + 1]);
    end
    ring[s][(ring_head[s] + ring_count[s]) % RING] = pid;
    ring_count[s]++;
    return pid;
  endfunction

  // read, link and free checks
  task automatic serve_link(int r, rd_cmd_t cmd);
    int s;
    int index;
    s = int'(cmd.rd_slice);
    index = int'(cmd.rd_addr[7:2]);
    if (!cmd.rd_payload) begin
      fail("link asked of a header read");
    end else if (!chunk_used[s][index]) begin
      fail($sformatf("link read of free chunk %0d.%0d", s, index));
    end else if (chunk_order[s][index] + 1 >= pk_chunks[chunk_owner[s][index]]) begin
      fail("link read of a last chunk");
    end
    chunk_link_read[s][index] = 1'b1;
    rt_reg[r].lnk_valid <= 1'b1;
    rt_reg[r].lnk_tag <= cmd.rd_tag;
    rt_reg[r].lnk <= link_mem[s][index];
  endtask

  task automatic serve_data(int r, rd_cmd_t cmd);
    int s;
    logic miss;
    logic [511:0] word;
    s = int'(cmd.rd_slice);
    miss = $urandom_range(0, 99) < miss_percent;
    if (slice_row(s) != r) begin
      fail("read on the wrong row");
    end
    if (!cmd.rd_payload) begin
      int slot;
      int row;
      slot = int'(cmd.rd_addr[6:1]);
      row = int'(cmd.rd_addr[0]);
      word = header_mem[s][slot][row];
      if (cmd.rd_addr[7]) begin
        fail("header address out of range");
      end else if (!slot_used[s][slot]) begin
        fail($sformatf("read of free header slot %0d.%0d", s, slot));
      end else if (64 * row >= pk_hlen[slot_owner[s][slot]]) begin
        fail("read of an unneeded header row");
      end else if (!miss) begin
        slot_good[s][slot][row] = 1'b1;
      end
    end else begin
      int index;
      int row;
      int pid;
      index = int'(cmd.rd_addr[7:2]);
      row = int'(cmd.rd_addr[1:0]);
      word = chunk_mem[s][index][row];
      pid = chunk_owner[s][index];
      if (!chunk_used[s][index]) begin
        fail($sformatf("read of free chunk %0d.%0d", s, index));
      end else if (!pk_transmit[pid]) begin
        fail("data read of a dropped packet");
      end else if (row >= rows_in_chunk(pk_plen[pid], chunk_order[s][index])) begin
        fail("read of an unneeded payload row");
      end else if (!miss) begin
        chunk_good[s][index][row] = 1'b1;
      end
    end
    if (miss) begin
      misses_sent++;
    end
    rt_reg[r].valid <= 1'b1;
    rt_reg[r].miss <= miss;
    rt_reg[r].tag <= cmd.rd_tag;
    rt_reg[r].data <= miss ? '0 : word;
  endtask

  task automatic take_free(int r, rd_cmd_t cmd);
    int s;
    int index;
    s = int'(cmd.fr_slice);
    index = int'(cmd.fr_index);
    frees_checked++;
    if (slice_row(s) != r) begin
      fail("free on the wrong row");
    end
    if (cmd.fr_header) begin
      int pid;
      pid = slot_owner[s][index];
      if (!slot_used[s][index]) begin
        fail($sformatf("free of free header slot %0d.%0d", s, index));
      end else begin
        if (!pk_acked[pid]) begin
          fail("header freed before its request was taken");
        end
        if (pk_transmit[pid] && (slot_good[s][index] != ((pk_hlen[pid] > 64) ? 2'b11 : 2'b01))) begin
          fail($sformatf("header slot %0d.%0d freed before its reads", s, index));
        end
        slot_used[s][index] = 1'b0;
      end
    end else begin
      int pid;
      int order;
      pid = chunk_owner[s][index];
      order = chunk_order[s][index];
      if (!chunk_used[s][index]) begin
        fail($sformatf("free of free chunk %0d.%0d", s, index));
      end else begin
        if (pk_transmit[pid]) begin
          if (chunk_good[s][index] != 4'((1 << rows_in_chunk(pk_plen[pid], order)) - 1)) begin
            fail($sformatf("chunk %0d.%0d freed before its reads", s, index));
          end
        end else if (order + 1 < pk_chunks[pid] && !chunk_link_read[s][index]) begin
          fail($sformatf("dropped chunk %0d.%0d freed before its link read", s, index));
        end
        chunk_used[s][index] = 1'b0;
        chunks_free[s]++;
      end
    end
  endtask

  task automatic take_ack(int s);
    int pid;
    if (!req_valid[s] || req_acked[s]) begin
      fail($sformatf("ack for slice %0d without a request", s));
    end else begin
      pid = req_pid[s];
      req_acked[s] = 1'b1;
      pk_acked[pid] = 1'b1;
      if (pk_transmit[pid]) begin
        expect_queue[expect_tail] = pid;
        expect_tail++;
        transmitted++;
      end else begin
        dropped++;
      end
    end
  endtask

  // output checks
  task automatic check_beat();
    int pid;
    int length;
    if (expect_head == expect_tail) begin
      fail("beat with no packet expected");
      return;
    end
    pid = expect_queue[expect_head];
    length = pk_hlen[pid] + pk_plen[pid];
    if (out_pos == 0) begin
      pk_first_edge[pid] = edge_count - 1;
    end
    for (int j = 0; j < 64; j++) begin
      int k;
      k = out_pos + j;
      if (k < length) begin
        logic [7:0] want;
        want = (k < pk_hlen[pid]) ? header_byte(pid, k) : payload_byte(pid, k - pk_hlen[pid]);
        if (!m_axis_tkeep[j]) begin
          fail($sformatf("packet %0d byte %0d not kept", pid, k));
        end else if (m_axis_tdata[j*8 +: 8] != want) begin
          fail($sformatf("packet %0d (H'=%0d P=%0d) byte %0d is %02x, expected %02x", pid, pk_hlen[pid], pk_plen[pid], k, m_axis_tdata[j*8 +: 8], want));
        end
      end else if (m_axis_tkeep[j]) begin
        fail($sformatf("packet %0d keeps byte %0d past its end", pid, k));
      end
    end
    if (m_axis_tlast != (out_pos + 64 >= length)) begin
      fail($sformatf("packet %0d tlast wrong at byte %0d", pid, out_pos));
    end
    if (m_axis_tuser != {pk_truncated[pid], pk_meta[pid]}) begin
      fail($sformatf("packet %0d tuser wrong", pid));
    end
    if (m_axis_tdest != 3'(pk_slice[pid])) begin
      fail($sformatf("packet %0d tdest wrong", pid));
    end
    beats_out++;
    if (m_axis_tlast) begin
      pk_last_edge[pid] = edge_count - 1;
      expect_head++;
      out_pos = 0;
    end else begin
      out_pos += 64;
    end
  endtask

  // slices, return chains and monitors
  always @(posedge clk) begin
    rd_cmd_t word [2];

    edge_count++;
    word[0] = rd_cmd_t'(rd_north);
    word[1] = rd_cmd_t'(rd_south);

    if (!rst_n) begin
      if (m_axis_tvalid) begin
        fail("tvalid high in reset");
      end
      cmd_first[0] <= '0;
      cmd_first[1] <= '0;
      cmd_second[0] <= '0;
      cmd_second[1] <= '0;
      rt_reg[0] <= '0;
      rt_reg[1] <= '0;
    end else begin
      // output
      if (m_axis_tvalid && held) begin
        if (m_axis_tdata != held_data || m_axis_tkeep != held_keep || m_axis_tlast != held_last || m_axis_tuser != held_user || m_axis_tdest != held_dest) begin
          fail("beat changed while stalled");
        end
      end
      if (held && !m_axis_tvalid) begin
        fail("tvalid dropped while stalled");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        check_beat();
        held = 1'b0;
      end else if (m_axis_tvalid) begin
        if (!held) begin
          if (out_pos == 0) begin
            first_beat_stalls++;
          end
          if (m_axis_tlast) begin
            last_beat_stalls++;
          end
        end
        held = 1'b1;
        held_data = m_axis_tdata;
        held_keep = m_axis_tkeep;
        held_last = m_axis_tlast;
        held_user = m_axis_tuser;
        held_dest = m_axis_tdest;
      end
      if (egress_event) begin
        egress_events++;
      end
      if (cl_drop_event) begin
        drop_events++;
      end
      if (idle && expect_head != expect_tail) begin
        fail("idle with a packet still to send");
      end

      // return registers
      if (rt_reg[0].valid && !rt_reg[0].miss && rt_reg[1].valid && !rt_reg[1].miss) begin
        double_returns++;
      end
      for (int r = 0; r < 2; r++) begin
        rt_reg[r] <= '0;
        if (cmd_first[r].rd_valid && cmd_first[r].rd_link) begin
          serve_link(r, cmd_first[r]);
        end
        if (cmd_second[r].rd_valid && cmd_second[r].rd_data) begin
          serve_data(r, cmd_second[r]);
        end
        if (word[r].rd_valid && !word[r].rd_data && !word[r].rd_link) begin
          fail("read with neither data nor link");
        end
        cmd_second[r] <= cmd_first[r];
        cmd_first[r] <= word[r];
      end

      // frees and acks captured at this edge
      for (int r = 0; r < 2; r++) begin
        if (word[r].fr_valid) begin
          take_free(r, word[r]);
        end
        if (word[r].ack_valid) begin
          if (slice_row(int'(word[r].ack_slice)) != r) begin
            fail("ack on the wrong row");
          end
          take_ack(int'(word[r].ack_slice));
        end
      end
    end

    // request registers: the next ring head follows an ack by one edge
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        req_valid[s] = 1'b0;
        req_acked[s] = 1'b0;
      end else if (req_valid[s] && req_acked[s] && !(word[slice_row(s)].ack_valid && int'(word[slice_row(s)].ack_slice) == s)) begin
        ring_head[s] = (ring_head[s] + 1) % RING;
        ring_count[s]--;
        req_valid[s] = 1'b0;
        req_acked[s] = 1'b0;
      end
      if (rst_n && !req_valid[s] && ring_count[s] != 0) begin
        req_valid[s] = 1'b1;
        req_pid[s] = ring[s][ring_head[s]];
        req_seq[s] = next_seq[s];
        next_seq[s] = !next_seq[s];
        pk_request_edge[req_pid[s]] = edge_count;
      end
    end
    er_north <= request_word(0);
    er_south <= request_word(1);

    // back-pressure
    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: begin
        if (stall_left > 0) begin
          stall_left--;
          m_axis_tready <= 1'b0;
        end else if ($urandom_range(0, 199) == 0) begin
          stall_left = $urandom_range(20, 150);
          m_axis_tready <= 1'b0;
        end else begin
          m_axis_tready <= $urandom_range(0, 99) < 70;
        end
      end
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // stimulus helpers
  function automatic logic quiet();
    logic result;
    result = expect_head == expect_tail;
    for (int s = 0; s < SLICES; s++) begin
      if (ring_count[s] != 0) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!(idle && quiet()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (!idle || !quiet()) begin
      fail("did not drain");
    end
    check_gates_closed();
  endtask

  // Drained, with no request on the chains, the request registers must load
  // nothing and the free queue and output gates must be closed
  task automatic check_gates_closed();
    logic [10:0] open_gates;
    repeat (4) begin
      @(posedge clk);
      open_gates = {dut.u_arbiter.incoming[0].valid, dut.u_arbiter.incoming[1].valid,
                    dut.u_arbiter.incoming[2].valid, dut.u_arbiter.incoming[3].valid,
                    dut.u_arbiter.incoming[4].valid, dut.u_arbiter.incoming[5].valid,
                    dut.u_arbiter.incoming[6].valid, dut.u_arbiter.incoming[7].valid,
                    dut.g_free[0].u_queue.u_store_gate.enable, dut.g_free[1].u_queue.u_store_gate.enable,
                    dut.u_shift.u_out_gate.enable};
      if (open_gates != '0) begin
        fail($sformatf("register loads or clock gates %b open while idle", open_gates));
      end
    end
  endtask

  function automatic int random_payload();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 15) begin
      return 0;
    end else if (pick < 40) begin
      return $urandom_range(1, 130);
    end else if (pick < 60) begin
      return 256 * $urandom_range(1, 8) + $urandom_range(0, 4) - 2;
    end else if (pick < 90) begin
      return $urandom_range(1, 2000);
    end else begin
      return $urandom_range(2000, 9216);
    end
  endfunction

  // 320 packets of 65 bytes, first beat of the first to last beat of the last
  task automatic measure_rate(output real per_packet);
    int pid;
    int rate_packets;
    int rate_first;
    int first_edge;
    int last_edge;
    rate_packets = 0;
    for (int n = 0; n < 40; n++) begin
      for (int s = 0; s < SLICES; s++) begin
        int hlen;
        hlen = (n % 2 == 0) ? 64 : $urandom_range(1, 64);
        pid = make_packet(s, hlen, 65 - hlen, 1'b1);
        if (pid >= 0) begin
          rate_packets++;
        end
      end
    end
    rate_first = packets - rate_packets;
    wait_idle(4000);
    first_edge = pk_first_edge[rate_first];
    last_edge = pk_last_edge[rate_first];
    for (int p = rate_first; p < packets; p++) begin
      if (pk_first_edge[p] < first_edge) begin
        first_edge = pk_first_edge[p];
      end
      if (pk_last_edge[p] > last_edge) begin
        last_edge = pk_last_edge[p];
      end
    end
    per_packet = real'(last_edge - first_edge + 1) / real'(rate_packets);
    $display("rate with %0d%% refused reads: %0d packets of 65 bytes in %0d cycles, %0.3f cycles a packet", miss_percent, rate_packets, last_edge - first_edge + 1, per_packet);
  endtask

  initial begin
    int pid;
    int start_edge;
    int created;
    real per_packet;

    for (int s = 0; s < SLICES; s++) begin
      chunks_free[s] = MAX_CHUNKS;
      ring_head[s] = 0;
      ring_count[s] = 0;
      req_valid[s] = 1'b0;
      req_acked[s] = 1'b0;
      next_seq[s] = 1'b0;
      for (int k = 0; k < 64; k++) begin
        slot_used[s][k] = 1'b0;
      end
      for (int k = 0; k < MAX_CHUNKS; k++) begin
        chunk_used[s][k] = 1'b0;
      end
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // latency with egress idle
    ready_mode = 0;
    miss_percent = 0;
    for (int n = 0; n < 24; n++) begin
      int hlen;
      int plen;
      hlen = (n % 3 == 0) ? 64 : $urandom_range(1, 128);
      plen = (n % 4 == 0) ? 0 : $urandom_range(1, 600);
      wait_idle(2000);
      pid = make_packet(n % SLICES, hlen, plen, 1'b1);
      wait_idle(2000);
      if (pk_first_edge[pid] - pk_request_edge[pid] > worst_latency) begin
        worst_latency = pk_first_edge[pid] - pk_request_edge[pid];
      end
    end
    if (worst_latency > PLAN_LATENCY) begin
      fail($sformatf("latency %0d cycles after the request register, plan %0d", worst_latency, PLAN_LATENCY));
    end
    $display("latency: request register to tvalid in %0d cycles (plan %0d)", worst_latency, PLAN_LATENCY);

    // rate with 65-byte packets from all eight slices
    measure_rate(per_packet);
    if (per_packet > 2.02) begin
      fail("65-byte packets leave slower than one every two cycles");
    end

    // the same with refused reads
    miss_percent = 10;
    measure_rate(per_packet);
    if (per_packet > 2.05) begin
      fail("65-byte packets with refused reads leave slower than 2.05 cycles each");
    end

    // random lengths, drops, misses and stalls
    ready_mode = 1;
    miss_percent = 10;
    created = 0;
    start_edge = edge_count;
    while (created < 700) begin
      int s;
      int hlen;
      int plen;
      logic transmit;
      s = $urandom_range(0, SLICES - 1);
      hlen = $urandom_range(1, 128);
      plen = random_payload();
      transmit = $urandom_range(0, 99) >= 20;
      if (created < 128) begin
        hlen = created + 1;
      end
      if (ring_count[s] < 6) begin
        pid = make_packet(s, hlen, plen, transmit);
        if (pid >= 0) begin
          created++;
        end
      end
      if (edge_count - start_edge > 300000) begin
        fail("random traffic stopped moving");
        break;
      end
      @(posedge clk);
    end
    wait_idle(200000);

    // a maximum packet at full speed
    ready_mode = 0;
    miss_percent = 0;
    pid = make_packet(3, 128, 9216, 1'b1);
    pid = make_packet(6, 1, 9216, 1'b0);
    pid = make_packet(2, 37, 9216, 1'b1);
    wait_idle(20000);

    // end of test: every slot and chunk back, events counted
    repeat (10) @(posedge clk);
    for (int s = 0; s < SLICES; s++) begin
      if (chunks_free[s] != MAX_CHUNKS) begin
        fail($sformatf("slice %0d has %0d chunks never freed", s, MAX_CHUNKS - chunks_free[s]));
      end
      for (int k = 0; k < 64; k++) begin
        if (slot_used[s][k]) begin
          fail($sformatf("header slot %0d.%0d never freed", s, k));
        end
      end
      if (ring_count[s] != 0) begin
        fail($sformatf("slice %0d still has requests", s));
      end
    end
    if (egress_events != transmitted) begin
      fail($sformatf("egress_event counted %0d of %0d packets", egress_events, transmitted));
    end
    if (drop_events != dropped) begin
      fail($sformatf("cl_drop_event counted %0d of %0d drops", drop_events, dropped));
    end
    if (misses_sent == 0 || first_beat_stalls == 0 || last_beat_stalls == 0) begin
      fail("misses or stalls on first and last beats not exercised");
    end
    if (double_returns == 0) begin
      fail("no cycle with good data returned on both rows");
    end

    $display("packets: %0d transmitted, %0d dropped, %0d beats, %0d frees, %0d misses, %0d first-beat and %0d last-beat stalls, %0d cycles with data on both rows", transmitted, dropped, beats_out, frees_checked, misses_sent, first_beat_stalls, last_beat_stalls, double_returns);
    if (errors == 0) begin
      $display("egress_tb: PASS");
      $finish;
    end else begin
      $display("egress_tb: FAIL, %0d errors", errors);
      $fatal(1, "egress_tb failed");
    end
  end

endmodule
