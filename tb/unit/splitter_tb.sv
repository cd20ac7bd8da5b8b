// Unit testbench of the ingress splitter against a model of eight slices
module splitter_tb;
  import pbuf_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [511:0]      s_axis_tdata = '0;
  logic [63:0]       s_axis_tkeep = '0;
  logic              s_axis_tlast = 1'b0;
  logic [3:0]        s_axis_tuser = '0;
  logic [2:0]        s_axis_tdest = '0;
  logic              s_axis_tvalid = 1'b0;
  logic [127:0]      class_hlen;
  logic [5:0]        reserve = 6'd36;
  logic              admit_stop = 1'b0;
  logic [IG_W-1:0]   ig_north;
  logic [IG_W-1:0]   ig_south;
  logic [FS_W-1:0]   fs_north = '0;
  logic [FS_W-1:0]   fs_south = '0;
  logic [7:0]        admit_event;
  logic [7:0]        drop_event;
  logic              trunc_event;
  logic [7:0]        hdr_credit_full;
  logic              idle;

  always #1 clk = !clk;

  pbuf_splitter dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tdest    (s_axis_tdest),
    .s_axis_tvalid   (s_axis_tvalid),
    .class_hlen      (class_hlen),
    .reserve         (reserve),
    .admit_stop      (admit_stop),
    .ig_north        (ig_north),
    .ig_south        (ig_south),
    .fs_north        (fs_north),
    .fs_south        (fs_south),
    .admit_event     (admit_event),
    .drop_event      (drop_event),
    .trunc_event     (trunc_event),
    .hdr_credit_full (hdr_credit_full),
    .idle            (idle),
    .test_mode       (1'b0)
  );

  // ---------------------------------------------------------------------
  // bookkeeping

  typedef struct {
    int id;
    int length;
    int klass;
    int dest;
    int hlen;
    int limit;
    int verdict;
  } packet_t;

  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_ADMIT = 1;
  localparam int EXPECT_DROP = 2;

  typedef struct {
    int slot;
    int truncated;
    int klass;
    int hdr_len;
    int pay_len;
    int first;
    longint arrival;
  } entry_t;

  int       errors = 0;
  longint   cycle = 0;
  int       hlen_of [16];
  packet_t  sent [$];
  packet_t  expected [8][$];
  int       admitted = 0;
  int       dropped = 0;
  int       truncations = 0;
  int       expected_truncations = 0;
  int       verified = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [7:0] packet_byte(input int id, input int k);
    logic [31:0] x;
    x = (id * 32'h9E3779B1) ^ (k * 32'h85EBCA77) ^ 32'h1234567;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic int stored_payload(input packet_t p);
    int payload;
    payload = (p.length > p.hlen) ? p.length - p.hlen : 0;
    return (payload > 256 * p.limit) ? 256 * p.limit : payload;
  endfunction

  function automatic int may_have_payload(input packet_t p);
    return !(p.length <= 64 && p.length <= p.hlen);
  endfunction

  // ---------------------------------------------------------------------
  // slice model

  logic [511:0] header_store [8][64][2];
  logic [511:0] payload_store [8][64][4];
  logic [8:0]   link_table [8][64];
  logic         chunk_used [8][64];
  int           header_free [8][$];
  int           chunk_free [8][$];
  int           chunk_release [8][$];
  int           pop_count [8];
  int           current_header [8];
  int           current_chunk [8];
  int           last_header [8];
  entry_t       ring [8][$];
  logic         freed_now [8];
  ig_word_t     chain [2][4];
  fs_slot_t     status_line [8][4];
  int           status_delay = 2;
  logic         drain = 1'b1;
  int           drain_latency = 24;

  int           initial_chunks [8] = '{64, 64, 64, 64, 64, 64, 64, 64};

  task automatic model_reset();
    for (int s = 0; s < 8; s++) begin
      int order [64];
      header_free[s].delete();
      chunk_free[s].delete();
      chunk_release[s].delete();
      ring[s].delete();
      expected[s].delete();
      for (int i = 0; i < 64; i++) begin
        header_free[s].push_back(i);
        order[i] = i;
        chunk_used[s][i] = 1'b0;
        link_table[s][i] = 9'h1FF;
      end
      begin
        for (int i = 0; i < initial_chunks[s]; i++) begin
          chunk_free[s].push_back(order[i]);
        end
      end
      pop_count[s] = 0;
      current_header[s] = -1;
      current_chunk[s] = -1;
      last_header[s] = -1;
      freed_now[s] = 1'b0;
      for (int d = 0; d < 4; d++) begin
        status_line[s][d] = status_of(s);
      end
    end
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < 4; p++) begin
        chain[r][p] = '0;
      end
    end
    sent.delete();
  endtask

  function automatic fs_slot_t status_of(input int s);
    fs_slot_t slot;
    slot = '0;
    slot.hdr_freed = freed_now[s];
    slot.chunk_count = 7'(chunk_free[s].size());
    slot.pop_count = 4'(pop_count[s]);
    for (int e = 0; e < 8; e++) begin
      if (e < chunk_free[s].size()) begin
        slot.chunk_head[6*e +: 6] = 6'(chunk_free[s][e]);
      end
    end
    return slot;
  endfunction

  task automatic slice_word(input int s, input ig_word_t w);
    if (w.dsc_valid && w.dsc_slice == 3'(s)) begin
      entry_t e;
      if (last_header[s] < 0) begin
        fail($sformatf("slice %0d: descriptor with no header slot popped", s));
      end
      e.slot = last_header[s];
      e.truncated = w.dsc_truncated;
      e.klass = w.dsc_class;
      e.hdr_len = w.dsc_hdr_len;
      e.pay_len = w.dsc_pay_len;
      e.first = w.dsc_first_chunk;
      e.arrival = cycle;
      ring[s].push_back(e);
      last_header[s] = -1;
    end
    if (w.lnk_valid && w.lnk_slice == 3'(s)) begin
      if (!chunk_used[s][w.lnk_index]) begin
        fail($sformatf("slice %0d: link written for free chunk %0d", s, w.lnk_index));
      end
      link_table[s][w.lnk_index] = w.lnk_next;
    end
    if (w.valid && w.slice == 3'(s)) begin
      if (!w.payload) begin
        if (w.first) begin
          if (header_free[s].size() == 0) begin
            fail($sformatf("slice %0d: header pop with no free slot", s));
          end else begin
            current_header[s] = header_free[s].pop_front();
            last_header[s] = current_header[s];
          end
          if (w.beat != 2'd0) begin
            fail("header first beat not in row 0");
          end
        end
        if (w.beat > 2'd1 || current_header[s] < 0) begin
          fail($sformatf("slice %0d: bad header beat", s));
        end else begin
          header_store[s][current_header[s]][w.beat[0]] = w.data;
        end
      end else begin
        if (w.first) begin
          if (chunk_free[s].size() == 0) begin
            fail($sformatf("slice %0d: chunk pop with an empty free list", s));
          end else begin
            current_chunk[s] = chunk_free[s].pop_front();
            chunk_used[s][current_chunk[s]] = 1'b1;
            pop_count[s]++;
          end
          if (w.beat != 2'd0) begin
            fail("chunk first beat not in row 0");
          end
        end
        if (current_chunk[s] < 0) begin
          fail($sformatf("slice %0d: payload beat without a chunk", s));
        end else begin
          if (w.index != 6'(current_chunk[s])) begin
            fail($sformatf("slice %0d: predicted index %0d, popped %0d", s, w.index, current_chunk[s]));
          end
          payload_store[s][current_chunk[s]][w.beat] = w.data;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // egress side of the model: check a packet and free its slot and chunks

  task automatic check_entry(input int s, input entry_t e);
    packet_t p;
    int      payload;
    int      chunk;
    int      chunks;
    int      hdr_len;
    if (expected[s].size() == 0) begin
      fail($sformatf("slice %0d: descriptor with no admitted packet", s));
      return;
    end
    p = expected[s].pop_front();
    payload = stored_payload(p);
    hdr_len = (p.length < p.hlen) ? p.length : p.hlen;
    if (e.klass != p.klass || e.hdr_len != hdr_len || e.pay_len != payload) begin
      fail($sformatf("packet %0d: descriptor class %0d hdr %0d pay %0d, expected %0d %0d %0d",
                     p.id, e.klass, e.hdr_len, e.pay_len, p.klass, hdr_len, payload));
    end
    if (e.truncated != ((p.length - p.hlen) > 256 * p.limit)) begin
      fail($sformatf("packet %0d: truncated flag %0d", p.id, e.truncated));
    end
    for (int b = 0; b < 2; b++) begin
      if (b == 0 || hdr_len > 64) begin
        for (int k = 0; k < 64; k++) begin
          logic [7:0] want;
          want = (64 * b + k < hdr_len) ? packet_byte(p.id, 64 * b + k) : 8'h00;
          if (header_store[s][e.slot][b][8*k +: 8] != want) begin
            fail($sformatf("packet %0d: header byte %0d", p.id, 64 * b + k));
            break;
          end
        end
      end
    end
    chunk = e.first;
    chunks = (payload + 255) / 256;
    for (int c = 0; c < chunks; c++) begin
      int cs;
      int ci;
      cs = chunk >> 6;
      ci = chunk % 64;
      if (!chunk_used[cs][ci]) begin
        fail($sformatf("packet %0d: chunk %0d.%0d not in use", p.id, cs, ci));
        break;
      end
      for (int row = 0; row < 4; row++) begin
        int j;
        j = 4 * c + row;
        if (64 * j < payload) begin
          for (int k = 0; k < 64; k++) begin
            logic [7:0] want;
            want = (64 * j + k < payload) ? packet_byte(p.id, p.hlen + 64 * j + k) : 8'h00;
            if (payload_store[cs][ci][row][8*k +: 8] != want) begin
              fail($sformatf("packet %0d: payload byte %0d in chunk %0d.%0d", p.id, 64 * j + k, cs, ci));
              break;
            end
          end
        end
      end
      chunk_used[cs][ci] = 1'b0;
      chunk_release[cs].push_back(ci);
      chunk = link_table[cs][ci];
      link_table[cs][ci] = 9'h1FF;
    end
    header_free[s].push_back(e.slot);
    freed_now[s] = 1'b1;
    verified++;
  endtask

  // ---------------------------------------------------------------------
  // model clock

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        fs_north[FS_SLOT_W*p +: FS_SLOT_W] <= status_line[p][status_delay];
        fs_south[FS_SLOT_W*p +: FS_SLOT_W] <= status_line[4+p][status_delay];
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        freed_now[s] = 1'b0;
      end

      // chain hops
      for (int r = 0; r < 2; r++) begin
        for (int p = 3; p > 0; p--) begin
          chain[r][p] = chain[r][p-1];
        end
      end
      chain[0][0] = ig_north;
      chain[1][0] = ig_south;
      for (int r = 0; r < 2; r++) begin
        for (int p = 0; p < 4; p++) begin
          slice_word(4 * r + p, chain[r][p]);
        end
      end

      // admission results in packet order
      if ((admit_event | drop_event) != 8'd0) begin
        packet_t p;
        if (sent.size() == 0) begin
          fail("admission event with no packet");
        end else begin
          p = sent.pop_front();
          if ((admit_event | drop_event) != (8'd1 << p.dest) || (admit_event & drop_event) != 8'd0) begin
            fail($sformatf("packet %0d: events %b %b for cluster %0d", p.id, admit_event, drop_event, p.dest));
          end
          if (admit_event != 8'd0) begin
            admitted++;
            expected[p.dest].push_back(p);
            if ((p.length - p.hlen) > 256 * p.limit) begin
              expected_truncations++;
            end
            if (p.verdict == EXPECT_DROP) begin
              fail($sformatf("packet %0d: admitted, expected a drop (length %0d, header %0d, cluster %0d)", p.id, p.length, p.hlen, p.dest));
            end
          end else begin
            dropped++;
            if (p.verdict == EXPECT_ADMIT) begin
              fail($sformatf("packet %0d: dropped, expected admission", p.id));
            end
          end
        end
      end
      if (trunc_event) begin
        truncations++;
      end

      // egress and frees
      if (drain) begin
        for (int s = 0; s < 8; s++) begin
          if (ring[s].size() != 0 && cycle - ring[s][0].arrival >= longint'(drain_latency)) begin
            check_entry(s, ring[s].pop_front());
          end
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (chunk_release[s].size() != 0) begin
          chunk_free[s].push_back(chunk_release[s].pop_front());
        end
      end

      // status registers and their delay to the splitter
      for (int s = 0; s < 8; s++) begin
        for (int d = 3; d > 0; d--) begin
          status_line[s][d] = status_line[s][d-1];
        end
        status_line[s][0] = status_of(s);
      end
      for (int p = 0; p < 4; p++) begin
        fs_north[FS_SLOT_W*p +: FS_SLOT_W] <= status_line[p][status_delay];
        fs_south[FS_SLOT_W*p +: FS_SLOT_W] <= status_line[4+p][status_delay];
      end
    end
  end

  // ---------------------------------------------------------------------
  // stimulus

  int next_id = 1;

  task automatic send(input int length, input int klass, input int dest, input int gap, input int verdict);
    packet_t p;
    int      beats;
    p.id = next_id;
    next_id++;
    p.length = length;
    p.klass = klass;
    p.dest = dest;
    p.hlen = hlen_of[klass];
    p.limit = reserve;
    p.verdict = verdict;
    beats = (length + 63) / 64;
    for (int i = 0; i < beats; i++) begin
      logic [511:0] data;
      logic [63:0]  keep;
      for (int k = 0; k < 64; k++) begin
        keep[k] = (64 * i + k < length);
        data[8*k +: 8] = keep[k] ? packet_byte(p.id, 64 * i + k) : 8'($urandom);
      end
      if (i == 0) begin
        sent.push_back(p);
      end
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= data;
      s_axis_tkeep <= keep;
      s_axis_tlast <= (i == beats - 1);
      s_axis_tuser <= (i == 0) ? 4'(klass) : 4'($urandom);
      s_axis_tdest <= (i == 0) ? 3'(dest) : 3'($urandom);
      @(posedge clk);
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= {16{$urandom}};
    for (int i = 0; i < gap; i++) begin
      @(posedge clk);
    end
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(posedge clk);
      quiet = (idle && sent.size() == 0) ? quiet + 1 : 0;
    end
  endtask

  task automatic wait_drained(input string phase);
    int guard;
    guard = 0;
    settle();
    while (guard < 5000) begin
      int busy;
      busy = 0;
      for (int s = 0; s < 8; s++) begin
        busy += ring[s].size() + expected[s].size() + chunk_release[s].size();
      end
      if (busy == 0 && hdr_credit_full == 8'hFF) begin
        break;
      end
      @(posedge clk);
      guard++;
    end
    if (guard >= 5000) begin
      fail($sformatf("%s: buffer did not drain", phase));
    end
    for (int s = 0; s < 8; s++) begin
      if (header_free[s].size() != 64) begin
        fail($sformatf("%s: slice %0d has %0d free header slots", phase, s, header_free[s].size()));
      end
    end
    check_gates_closed(phase);
  endtask

  // With no beat in flight every clock gate of the splitter must be closed
  task automatic check_gates_closed(input string phase);
    logic [8:0] open_gates;
    repeat (4) begin
      @(posedge clk);
      open_gates = {dut.u_arrive_gate.enable, dut.u_in_gate.enable, dut.u_split_gate.enable,
                    dut.u_push_gate.enable, dut.u_previous_gate.enable,
                    dut.u_queue_north.u_store_gate.enable, dut.u_queue_north.u_chain_gate.enable,
                    dut.u_queue_south.u_store_gate.enable, dut.u_queue_south.u_chain_gate.enable};
      if (open_gates != '0) begin
        fail($sformatf("%s: clock gates %b open while idle", phase, open_gates));
      end
    end
  endtask

  task automatic do_reset(input int quiet_cycles);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    model_reset();
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (hdr_credit_full != 8'hFF || !idle) begin
      fail("credits or idle wrong after reset");
    end
    repeat (quiet_cycles) @(posedge clk);
  endtask

  function automatic int random_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 30) begin
      return $urandom_range(1, 128);
    end else if (pick < 60) begin
      return $urandom_range(129, 1600);
    end else if (pick < 75) begin
      return $urandom_range(1601, 9216);
    end else begin
      int base;
      base = 64 * $urandom_range(1, 40) + 256 * $urandom_range(0, 4);
      return base + $urandom_range(0, 2) - 1;
    end
  endfunction

  // ---------------------------------------------------------------------
  // phases

  int phase_drops;
  int phase_admits;

  localparam int HEADER_LENGTHS [16] = '{4, 64, 128, 60, 68, 100, 8, 124, 32, 96, 12, 72, 64, 120, 44, 84};

  initial begin
    for (int c = 0; c < 16; c++) begin
      hlen_of[c] = HEADER_LENGTHS[c];
      class_hlen[8*c +: 8] = 8'(HEADER_LENGTHS[c]);
    end
    do_reset(0);

    // first packets right after reset, then every header length and
    // lengths from 1 byte to 9216 bytes
    for (int n = 0; n < 500; n++) begin
      send(random_length(), $urandom_range(0, 15), $urandom_range(0, 7), ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0, (n < 4) ? EXPECT_ADMIT : EXPECT_ANY);
    end
    for (int c = 0; c < 16; c++) begin
      int h;
      h = hlen_of[c];
      for (int d = -1; d <= 1; d++) begin
        send(h + d, c, $urandom_range(0, 7), 0, EXPECT_ANY);
        send(h + 64 + d, c, $urandom_range(0, 7), 0, EXPECT_ANY);
        send(h + 256 + d, c, $urandom_range(0, 7), 0, EXPECT_ANY);
      end
    end
    wait_drained("mixed");
    $display("mixed lengths: %0d admitted, %0d dropped, %0d verified", admitted, dropped, verified);

    // line rate with 65-byte packets to every cluster
    phase_drops = dropped;
    for (int n = 0; n < 2000; n++) begin
      send(65, 1, n % 8, 0, EXPECT_ADMIT);
    end
    wait_drained("line rate");
    $display("line rate: %0d drops", dropped - phase_drops);

    // Two-beat packets for cluster 0 end with two payload beats in the south
    // row, and header-only packets for cluster 4 keep that row busy between
    // them. The row gets four words in three cycles, so admission must drop
    // for queue room, and nothing admitted may be lost.
    phase_drops = dropped;
    phase_admits = admitted;
    for (int n = 0; n < 300; n++) begin
      send((n % 2 == 0) ? 100 : 4, 0, (n % 2 == 0) ? 0 : 4, 0, EXPECT_ANY);
    end
    wait_drained("row backlog");
    $display("row backlog: %0d admitted, %0d dropped", admitted - phase_admits, dropped - phase_drops);
    if (dropped - phase_drops == 0 || admitted - phase_admits < 150) begin
      fail("row backlog admission");
    end

    // single-beat packets back to back, header only and with payload
    for (int n = 0; n < 600; n++) begin
      send($urandom_range(1, 64), 0, $urandom_range(0, 7), 0, EXPECT_ANY);
    end
    wait_drained("single beats");

    // truncation
    reserve <= 6'd4;
    @(posedge clk);
    for (int n = 0; n < 60; n++) begin
      send($urandom_range(900, 4000), $urandom_range(0, 15), $urandom_range(0, 7), 0, EXPECT_ANY);
    end
    for (int c = 0; c < 16; c++) begin
      for (int d = -1; d <= 1; d++) begin
        send(hlen_of[c] + 1024 + d, c, $urandom_range(0, 7), 0, EXPECT_ANY);
      end
    end
    wait_drained("truncation");
    reserve <= 6'd36;
    @(posedge clk);
    $display("truncation: %0d events, %0d expected", truncations, expected_truncations);
    if (truncations != expected_truncations || truncations == 0) begin
      fail("truncation count");
    end

    // out of header slots
    drain = 1'b0;
    for (int n = 0; n < 70; n++) begin
      send(32, 1, 5, n % 3, (n < 64) ? EXPECT_ADMIT : EXPECT_DROP);
    end
    settle();
    drain = 1'b1;
    wait_drained("header slots");

    // out of chunks
    drain = 1'b0;
    phase_drops = dropped;
    phase_admits = admitted;
    for (int n = 0; n < 13; n++) begin
      send(9216, 1, $urandom_range(0, 7), 0, EXPECT_ADMIT);
    end
    for (int n = 0; n < 12; n++) begin
      send(60, 0, n % 8, 0, (n < 9) ? EXPECT_ADMIT : EXPECT_DROP);
    end
    for (int n = 0; n < 4; n++) begin
      send(9216, 1, $urandom_range(0, 7), 0, EXPECT_DROP);
    end
    settle();
    $display("out of chunks: %0d admitted, %0d dropped", admitted - phase_admits, dropped - phase_drops);
    drain = 1'b1;
    wait_drained("chunks");

    // all free chunks in slice 6, south row
    initial_chunks = '{0, 0, 0, 0, 0, 0, 64, 0};
    do_reset(12);
    reserve <= 6'd8;
    @(posedge clk);
    for (int n = 0; n < 300; n++) begin
      automatic packet_t probe;
      automatic int      verdict;
      probe.length = (n % 5 == 0) ? $urandom_range(1, 64) : $urandom_range(1, 1500);
      probe.klass = n % 16;
      probe.hlen = hlen_of[probe.klass];
      probe.dest = $urandom_range(0, 7);
      verdict = (probe.dest >= 4 && may_have_payload(probe)) ? EXPECT_DROP : EXPECT_ANY;
      send(probe.length, probe.klass, probe.dest, $urandom_range(0, 2), verdict);
    end
    wait_drained("one slice");

    // single-beat packets with payload at line rate into the same slice
    phase_drops = dropped;
    phase_admits = admitted;
    for (int n = 0; n < 200; n++) begin
      send(60, 0, n % 4, 0, EXPECT_ANY);
    end
    wait_drained("one slice at line rate");
    $display("one slice at line rate: %0d admitted, %0d dropped", admitted - phase_admits, dropped - phase_drops);
    if (admitted - phase_admits < 50) begin
      fail("too few packets admitted into one slice");
    end
    if (chunk_free[6].size() != 64) begin
      fail("slice 6 lost chunks");
    end

    // a few chunks in every slice, two configurations
    for (int round = 0; round < 2; round++) begin
      for (int sl = 0; sl < 8; sl++) begin
        initial_chunks[sl] = $urandom_range(0, 6);
      end
      initial_chunks[1] = 5;
      initial_chunks[6] = 5;
      do_reset(12);
      reserve <= 6'd3;
      @(posedge clk);
      phase_drops = dropped;
      phase_admits = admitted;
      drain_latency = 80;
      for (int n = 0; n < 900; n++) begin
        send((n % 2 == 0) ? $urandom_range(1, 64) : $urandom_range(65, 700), n % 16, $urandom_range(0, 7), 0, EXPECT_ANY);
      end
      wait_drained("sparse chunks");
      drain_latency = 24;
      $display("sparse chunks: %0d admitted, %0d dropped", admitted - phase_admits, dropped - phase_drops);
    end

    // admission stopped
    admit_stop <= 1'b1;
    @(posedge clk);
    for (int n = 0; n < 10; n++) begin
      send($urandom_range(1, 300), 0, n % 8, 0, EXPECT_DROP);
    end
    settle();
    admit_stop <= 1'b0;
    wait_drained("admission stopped");

    $display("admitted %0d, dropped %0d, verified %0d, truncated %0d", admitted, dropped, verified, truncations);
    if (verified != admitted) begin
      fail("admitted packets not all verified");
    end
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #4000000;
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule
