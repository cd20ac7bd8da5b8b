// Self-checking top-level testbench of the packet buffer
`timescale 1ns / 1ps

module pbuf_tb;
  import pbuf_ref_pkg::*;

  // clocks and resets
  real  clk_period = 0.8333;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;

  // ingress
  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [3:0]   s_axis_tuser = '0;
  logic [2:0]   s_axis_tdest = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  // egress
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [16:0]  m_axis_tuser;
  logic [2:0]   m_axis_tdest;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  // clusters
  logic [255:0] cl_tx_data  [CLUSTERS];
  logic         cl_tx_last  [CLUSTERS];
  logic         cl_tx_valid [CLUSTERS];
  logic         cl_tx_ready [CLUSTERS];
  logic [255:0] cl_rx_data  [CLUSTERS];
  logic         cl_rx_last  [CLUSTERS];
  logic         cl_rx_valid [CLUSTERS];
  logic         cl_rx_ready [CLUSTERS];

  // APB
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // TAP
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  // test pins
  logic [31:0] scan_out;

  pbuf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .cl0_tx_data   (cl_tx_data[0]),
    .cl0_tx_last   (cl_tx_last[0]),
    .cl0_tx_valid  (cl_tx_valid[0]),
    .cl0_tx_ready  (cl_tx_ready[0]),
    .cl0_rx_data   (cl_rx_data[0]),
    .cl0_rx_last   (cl_rx_last[0]),
    .cl0_rx_valid  (cl_rx_valid[0]),
    .cl0_rx_ready  (cl_rx_ready[0]),
    .cl1_tx_data   (cl_tx_data[1]),
    .cl1_tx_last   (cl_tx_last[1]),
    .cl1_tx_valid  (cl_tx_valid[1]),
    .cl1_tx_ready  (cl_tx_ready[1]),
    .cl1_rx_data   (cl_rx_data[1]),
    .cl1_rx_last   (cl_rx_last[1]),
    .cl1_rx_valid  (cl_rx_valid[1]),
    .cl1_rx_ready  (cl_rx_ready[1]),
    .cl2_tx_data   (cl_tx_data[2]),
    .cl2_tx_last   (cl_tx_last[2]),
    .cl2_tx_valid  (cl_tx_valid[2]),
    .cl2_tx_ready  (cl_tx_ready[2]),
    .cl2_rx_data   (cl_rx_data[2]),
    .cl2_rx_last   (cl_rx_last[2]),
    .cl2_rx_valid  (cl_rx_valid[2]),
    .cl2_rx_ready  (cl_rx_ready[2]),
    .cl3_tx_data   (cl_tx_data[3]),
    .cl3_tx_last   (cl_tx_last[3]),
    .cl3_tx_valid  (cl_tx_valid[3]),
    .cl3_tx_ready  (cl_tx_ready[3]),
    .cl3_rx_data   (cl_rx_data[3]),
    .cl3_rx_last   (cl_rx_last[3]),
    .cl3_rx_valid  (cl_rx_valid[3]),
    .cl3_rx_ready  (cl_rx_ready[3]),
    .cl4_tx_data   (cl_tx_data[4]),
    .cl4_tx_last   (cl_tx_last[4]),
    .cl4_tx_valid  (cl_tx_valid[4]),
    .cl4_tx_ready  (cl_tx_ready[4]),
    .cl4_rx_data   (cl_rx_data[4]),
    .cl4_rx_last   (cl_rx_last[4]),
    .cl4_rx_valid  (cl_rx_valid[4]),
    .cl4_rx_ready  (cl_rx_ready[4]),
    .cl5_tx_data   (cl_tx_data[5]),
    .cl5_tx_last   (cl_tx_last[5]),
    .cl5_tx_valid  (cl_tx_valid[5]),
    .cl5_tx_ready  (cl_tx_ready[5]),
    .cl5_rx_data   (cl_rx_data[5]),
    .cl5_rx_last   (cl_rx_last[5]),
    .cl5_rx_valid  (cl_rx_valid[5]),
    .cl5_rx_ready  (cl_rx_ready[5]),
    .cl6_tx_data   (cl_tx_data[6]),
    .cl6_tx_last   (cl_tx_last[6]),
    .cl6_tx_valid  (cl_tx_valid[6]),
    .cl6_tx_ready  (cl_tx_ready[6]),
    .cl6_rx_data   (cl_rx_data[6]),
    .cl6_rx_last   (cl_rx_last[6]),
    .cl6_rx_valid  (cl_rx_valid[6]),
    .cl6_rx_ready  (cl_rx_ready[6]),
    .cl7_tx_data   (cl_tx_data[7]),
    .cl7_tx_last   (cl_tx_last[7]),
    .cl7_tx_valid  (cl_tx_valid[7]),
    .cl7_tx_ready  (cl_tx_ready[7]),
    .cl7_rx_data   (cl_rx_data[7]),
    .cl7_rx_last   (cl_rx_last[7]),
    .cl7_rx_valid  (cl_rx_valid[7]),
    .cl7_rx_ready  (cl_rx_ready[7]),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_in       (32'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.7;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #3.1;
    forever #20.0 tck = ~tck;
  end

  // bench state
  longint unsigned cycle = 0;
  longint unsigned last_activity = 0;
  int unsigned errors = 0;
  bit judging = 1'b0;
  string test_name = "workload";
  int unsigned seed = 1;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  // random sources, seeded from the plusargs
  class random_stream;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      if (high <= low) return low;
      return low + next() % (high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // Every process that draws at a clk edge has a stream of its own, so that
  // the draws do not depend on the order in which a simulator runs them.
  localparam int unsigned ANSWER_STREAM = CLUSTERS;
  localparam int unsigned TM_STREAM = 2 * CLUSTERS;
  localparam int unsigned MAC_STREAM = 2 * CLUSTERS + 1;

  random_stream main_stream;
  random_stream streams [2 * CLUSTERS + 2];

  function automatic int unsigned rand32();
    return main_stream.next();
  endfunction

  function automatic int unsigned urange(int unsigned low, int unsigned high);
    return main_stream.range(low, high);
  endfunction

  function automatic bit chance(int unsigned percent);
    return main_stream.chance(percent);
  endfunction

  function automatic logic [255:0] random_word(int unsigned index);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) word[32*i +: 32] = streams[index].next();
    return word;
  endfunction

  // register mirror, as the block must hold it
  int unsigned hlen_mirror [CLASSES];
  int unsigned reserve_mirror = RESERVE_DEFAULT;

  function automatic void reset_mirror();
    foreach (hlen_mirror[c]) hlen_mirror[c] = HLEN_DEFAULT;
    reserve_mirror = RESERVE_DEFAULT;
  endfunction

  // scoreboard
  packet mac_queue [$];
  packet sent_queue [CLUSTERS][$];
  packet pending [CLUSTERS][$];
  packet egress_queue [CLUSTERS][$];
  int unsigned next_id = 1;

  int unsigned tally_admit [CLUSTERS];
  int unsigned tally_drop [CLUSTERS];
  int unsigned tally_trunc = 0;
  int unsigned tally_egress = 0;
  int unsigned tally_cl_drop = 0;
  int unsigned total_lost = 0;
  int unsigned total_transmitted = 0;
  int unsigned total_truncated = 0;
  int unsigned total_cluster_dropped = 0;
  int unsigned total_ingress_dropped = 0;

  function automatic void clear_tallies();
    foreach (tally_admit[n]) begin
      tally_admit[n] = 0;
      tally_drop[n] = 0;
    end
    tally_trunc = 0;
    tally_egress = 0;
    tally_cl_drop = 0;
  endfunction

  function automatic void lose(packet p);
    if (p.state != PKT_CLUSTER_DROPPED && p.state != PKT_TRANSMITTED && p.state != PKT_LOST) begin
      p.state = PKT_LOST;
      total_lost++;
    end
  endfunction

  // Everything inside the block is lost when rst_n acts, and the counters
  // and registers return to their reset values.
  function automatic void flush_core();
    for (int n = 0; n < CLUSTERS; n++) begin
      for (int i = 0; i < sent_queue[n].size(); i++) lose(sent_queue[n][i]);
      for (int i = 0; i < pending[n].size(); i++) lose(pending[n][i]);
      for (int i = 0; i < egress_queue[n].size(); i++) lose(egress_queue[n][i]);
      sent_queue[n].delete();
      pending[n].delete();
      egress_queue[n].delete();
    end
    clear_tallies();
    reset_mirror();
  endfunction

  // cluster behaviour, set by the test sequence
  int unsigned tx_ready_pct [CLUSTERS];
  int unsigned answer_delay_max [CLUSTERS];
  bit          answer_in_order [CLUSTERS];
  int          answer_budget [CLUSTERS];
  int unsigned drop_pct = 0;
  int unsigned rewrite_pct = 0;
  bit          rewrite_same_length = 1'b0;
  int unsigned rx_gap_pct = 0;
  longint unsigned last_completion_cycle = 0;

  function automatic void clusters_prompt();
    for (int n = 0; n < CLUSTERS; n++) begin
      tx_ready_pct[n] = 100;
      answer_delay_max[n] = 0;
      answer_in_order[n] = 1'b1;
      answer_budget[n] = -1;
    end
    rx_gap_pct = 0;
  endfunction

  function automatic void clusters_random(int unsigned ready_pct, int unsigned delay_max);
    for (int n = 0; n < CLUSTERS; n++) begin
      tx_ready_pct[n] = ready_pct;
      answer_delay_max[n] = delay_max;
      answer_in_order[n] = 1'b0;
      answer_budget[n] = -1;
    end
    rx_gap_pct = 10;
  endfunction

  // traffic manager behaviour
  int unsigned tm_ready_pct = 100;
  int unsigned tm_stall_period = 0;
  int unsigned tm_stall_length = 0;
  bit          tm_edge_stalls = 1'b0;

  // reset tracking
  int unsigned reset_edges = 0;
  int unsigned release_edges = 0;
  bit          reset_acted = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
      if (reset_edges >= 8) reset_acted <= 1'b1;
      if (reset_edges == 0 && judging) flush_core();
    end else begin
      reset_edges <= 0;
      if (release_edges < 1_000_000) release_edges <= release_edges + 1;
    end
  end

  // The stream handshakes are low from the third clk edge after rst_n falls,
  // the cluster handshakes at the latest from the fifth. No port accepts or
  // offers a transfer until the fifth clk edge after the release, and
  // s_axis_tready is high from then on.
  task automatic check_quiet(string when, bit clusters);
    if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b %s", s_axis_tready, when));
    if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b %s", m_axis_tvalid, when));
    for (int n = 0; n < CLUSTERS && clusters; n++) begin
      if (cl_rx_ready[n] !== 1'b0) fail($sformatf("cl%0d_rx_ready is %b %s", n, cl_rx_ready[n], when));
      if (cl_tx_valid[n] !== 1'b0) fail($sformatf("cl%0d_tx_valid is %b %s", n, cl_tx_valid[n], when));
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n && judging && reset_edges >= 3) check_quiet($sformatf("at edge %0d after rst_n fell", reset_edges + 1), reset_edges >= 5);
    if (rst_n && reset_acted && release_edges < 5)
      check_quiet($sformatf("at edge %0d after rst_n was released", release_edges + 1), 1'b1);
    if (rst_n && reset_acted && release_edges >= 5 && s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready is %b after edge %0d after rst_n was released", s_axis_tready, release_edges));
  end

  // Until the third clk edge after rst_n falls the stream ports work as
  // before, so an open ingress stays open and a stalled egress beat is held.
  // An assertion within 5 ps of a clk edge may act one edge later, so the
  // bench keeps its assertions clear of that window and flags any that is not.
  always @(negedge rst_n) begin
    realtime fell;
    bit open;
    bit stalled;
    if (judging) begin
      fell = $realtime;
      open = s_axis_tready === 1'b1;
      for (int k = 1; k <= 3 && !rst_n; k++) begin
        @(posedge clk);
        if (k == 1 && ($realtime - fell < 0.005 || $realtime - fell > clk_period - 0.005))
          fail($sformatf("rst_n fell %0.3f ns before a clk edge, within 5 ps of one", $realtime - fell));
        stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
        #0.1;
        if (!rst_n && k < 3 && open && s_axis_tready !== 1'b1)
          fail($sformatf("s_axis_tready is %b 100 ps after edge %0d after rst_n fell, before the third", s_axis_tready, k));
        if (!rst_n && k < 3 && stalled && m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid fell while the beat was stalled, 100 ps after edge %0d after rst_n fell", k));
      end
      if (!rst_n) check_quiet("100 ps after the third clk edge after rst_n fell", 1'b0);
    end
  end

  // Core reset as the APB side sees it, in pclk edges numbered from 1. In
  // the time step of an edge the count still holds only the edges before it.
  // pslverr is due from the third edge after rst_n falls, and a normal answer
  // from the third edge after s_axis_tready rises.
  longint unsigned pclk_count = 0;
  longint unsigned error_from_edge = 0;
  longint unsigned normal_from_edge = 64'hFFFF_FFFF_FFFF_FFFF;
  int unsigned     core_releases = 0;

  always @(posedge pclk) pclk_count <= pclk_count + 1;

  always @(negedge rst_n) begin
    error_from_edge = pclk_count + 3;
    normal_from_edge = 64'hFFFF_FFFF_FFFF_FFFF;
  end

  always @(posedge rst_n) core_releases++;

  always @(posedge s_axis_tready) begin
    if (rst_n) normal_from_edge = pclk_count + 3;
  end

  // ingress driver (the MAC)
  // Between packets the payload signals carry random values, because only
  // s_axis_tvalid tells the block that a beat is present.
  packet       mac_current = null;
  int unsigned mac_beat = 0;
  packet       ingress_log [$];
  bit          log_ingress = 1'b0;

  function automatic logic [511:0] beat_data(packet p, int unsigned beat);
    logic [511:0] word;
    word = '0;
    for (int k = 0; k < BEAT_BYTES; k++) begin
      if (beat * BEAT_BYTES + k < p.length) word[8*k +: 8] = p.data[beat * BEAT_BYTES + k];
    end
    return word;
  endfunction

  function automatic logic [63:0] beat_keep(packet p, int unsigned beat);
    int unsigned remaining;
    remaining = p.length - beat * BEAT_BYTES;
    if (remaining >= BEAT_BYTES) return '1;
    return (64'd1 << remaining) - 64'd1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (mac_current != null && mac_beat > 0) begin
        mac_current.state = PKT_LOST;
        total_lost++;
        mac_current = null;
      end
    end else if (s_axis_tvalid && s_axis_tready === 1'b1 && mac_current != null) begin
      last_activity = cycle;
      if (mac_beat == 0) begin
        mac_current.split(hlen_mirror[mac_current.class_id], reserve_mirror);
        mac_current.state = PKT_SENT;
        mac_current.first_cycle = cycle;
        sent_queue[mac_current.cluster].push_back(mac_current);
        if (log_ingress) ingress_log.push_back(mac_current);
      end
      mac_beat++;
      if (s_axis_tlast) begin
        mac_current.last_cycle = cycle;
        mac_current = null;
      end
    end

    if (mac_current == null && mac_queue.size() > 0) begin
      mac_current = mac_queue.pop_front();
      mac_beat = 0;
    end

    if (mac_current != null) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat_data(mac_current, mac_beat);
      s_axis_tkeep <= beat_keep(mac_current, mac_beat);
      s_axis_tlast <= (mac_beat + 1) * BEAT_BYTES >= mac_current.length;
      s_axis_tuser <= mac_current.class_id;
      s_axis_tdest <= mac_current.cluster;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= {random_word(MAC_STREAM), random_word(MAC_STREAM)};
      s_axis_tkeep <= {streams[MAC_STREAM].next(), streams[MAC_STREAM].next()};
      s_axis_tlast <= streams[MAC_STREAM].chance(50);
      s_axis_tuser <= 4'(streams[MAC_STREAM].next());
      s_axis_tdest <= 3'(streams[MAC_STREAM].next());
    end
  end

  // Match a message received by cluster n against the packets sent to it.
  // Packets skipped on the way were dropped at ingress, because a cluster
  // sees its packets in arrival order.
  function automatic int find_delivered(int n, logic [255:0] descriptor, byte unsigned header [$], bit exact);
    int unsigned h;
    int unsigned id_bytes;
    packet p;
    bit same;
    h = descriptor[13:6];
    id_bytes = (h < 3) ? h : 3;
    if (id_bytes > header.size()) id_bytes = header.size();
    for (int i = 0; i < sent_queue[n].size(); i++) begin
      p = sent_queue[n][i];
      same = (p.class_id == descriptor[32:29]) && (p.length >= id_bytes);
      if (exact && p.hdr_len != h) same = 1'b0;
      for (int k = 0; k < id_bytes && same; k++) begin
        if (header[k] != p.data[k]) same = 1'b0;
      end
      if (same) return i;
    end
    return -1;
  endfunction

  function automatic void deliver(int n, logic [255:0] descriptor, byte unsigned header [$], int unsigned beats);
    int unsigned h;
    int index;
    packet p;
    logic [255:0] expected;
    int unsigned wrong_bytes;

    h = descriptor[13:6];
    if (h == 0 || h > 128) fail($sformatf("cluster %0d: descriptor header length %0d out of range", n, h));
    if (beats != 1 + (h + 31) / 32)
      fail($sformatf("cluster %0d: message of %0d beats for header length %0d (expected %0d)", n, beats, h, 1 + (h + 31) / 32));

    index = find_delivered(n, descriptor, header, 1'b1);
    if (index < 0) index = find_delivered(n, descriptor, header, 1'b0);
    if (index < 0) begin
      fail($sformatf("cluster %0d: entry matches no packet sent to it (descriptor %h, first bytes %p)",
                     n, descriptor[63:0], header[0:((header.size() < 4) ? header.size() : 4) - 1]));
      return;
    end

    for (int i = 0; i < index; i++) begin
      p = sent_queue[n].pop_front();
      p.state = PKT_INGRESS_DROPPED;
      tally_drop[n]++;
      total_ingress_dropped++;
      if (p.must_admit) fail($sformatf("%s was dropped at ingress with resources free", p.describe()));
    end
    p = sent_queue[n].pop_front();
    if (p.must_drop) fail($sformatf("%s was admitted where it had to be dropped", p.describe()));
    if (p.last_cycle == 0 || p.last_cycle >= cycle)
      fail($sformatf("cluster %0d: %s delivered before its last beat was sent", n, p.describe()));

    expected = p.descriptor(descriptor[5:0]);
    if (descriptor !== expected)
      fail($sformatf("cluster %0d: %s descriptor %h, expected %h (h %0d/%0d, P %0d/%0d, trunc %b/%b, class %0d/%0d)",
                     n, p.describe(), descriptor[63:0], expected[63:0], descriptor[13:6], p.hdr_len,
                     descriptor[27:14], p.pay_len, descriptor[28], p.truncated, descriptor[32:29], p.class_id));

    wrong_bytes = 0;
    foreach (header[k]) begin
      if (k < p.hdr_len && header[k] != p.data[k]) wrong_bytes++;
      if (k >= p.hdr_len && header[k] != 8'h00) wrong_bytes++;
    end
    if (wrong_bytes > 0) fail($sformatf("cluster %0d: %s header has %0d wrong bytes", n, p.describe(), wrong_bytes));

    for (int i = 0; i < pending[n].size(); i++) begin
      if (pending[n][i].ring_index == descriptor[5:0])
        fail($sformatf("cluster %0d: ring index %0d given to %s while packet %0d still holds it",
                       n, descriptor[5:0], p.describe(), pending[n][i].id));
    end

    p.ring_index = descriptor[5:0];
    p.state = PKT_DELIVERED;
    p.due_cycle = cycle + streams[n].range(0, answer_delay_max[n]);
    tally_admit[n]++;
    if (p.truncated) begin
      tally_trunc++;
      total_truncated++;
    end
    pending[n].push_back(p);
    egress_queue[n].push_back(p);
  endfunction

  // clusters
  for (genvar n = 0; n < CLUSTERS; n++) begin : g_cluster
    logic [255:0] descriptor = '0;
    byte unsigned header [$];
    int unsigned  beats = 0;
    logic [255:0] message_data [$];
    bit           message_last [$];
    packet        answering = null;

    // delivery monitor
    always @(posedge clk) begin
      if (!rst_n) begin
        beats = 0;
        header.delete();
      end else if (judging) begin
        if ($isunknown(cl_tx_valid[n])) fail($sformatf("cl%0d_tx_valid is unknown", n));
        if (cl_tx_valid[n] === 1'b1 && cl_tx_ready[n]) begin
          last_activity = cycle;
          if (beats == 0) begin
            descriptor = cl_tx_data[n];
          end else begin
            for (int k = 0; k < CLUSTER_BEAT_BYTES; k++) header.push_back(cl_tx_data[n][8*k +: 8]);
          end
          beats++;
          if (cl_tx_last[n]) begin
            deliver(n, descriptor, header, beats);
            beats = 0;
            header.delete();
          end else if (beats > 5) begin
            fail($sformatf("cluster %0d: message runs past five beats without last", n));
            beats = 0;
            header.delete();
          end
        end
      end
      cl_tx_ready[n] <= streams[n].chance(tx_ready_pct[n]);
    end

    // completion driver
    always @(posedge clk) begin
      int pick;
      logic [255:0] word;
      int unsigned new_len;
      bit transmit;
      bit rewrite;

      if (!rst_n) begin
        message_data.delete();
        message_last.delete();
        answering = null;
        cl_rx_valid[n] <= 1'b0;
        cl_rx_last[n] <= 1'b0;
        cl_rx_data[n] <= '0;
      end else begin
        if (cl_rx_valid[n] && cl_rx_ready[n] === 1'b1 && judging) begin
          last_activity = cycle;
          void'(message_data.pop_front());
          if (message_last.pop_front()) begin
            last_completion_cycle = cycle;
            if (answering.transmit) begin
              answering.state = PKT_COMPLETED;
            end else begin
              answering.state = PKT_CLUSTER_DROPPED;
              tally_cl_drop++;
              total_cluster_dropped++;
            end
            answering = null;
          end
        end

        // pick the next entry to answer
        if (answering == null && answer_budget[n] != 0 && pending[n].size() > 0) begin
          pick = -1;
          if (answer_in_order[n]) begin
            if (pending[n][0].due_cycle <= cycle) pick = 0;
          end else begin
            for (int i = 0; i < pending[n].size(); i++) begin
              if (pending[n][i].due_cycle <= cycle && (pick < 0 || streams[ANSWER_STREAM + n].chance(30))) pick = i;
            end
          end
          if (pick >= 0) begin
            answering = pending[n][pick];
            pending[n].delete(pick);
            if (answer_budget[n] > 0) answer_budget[n]--;
            transmit = !streams[ANSWER_STREAM + n].chance(drop_pct) && !answering.answer_drop;
            rewrite = streams[ANSWER_STREAM + n].chance(rewrite_pct);
            new_len = rewrite_same_length ? answering.hdr_len : streams[ANSWER_STREAM + n].range(1, 128);
            answering.complete(transmit, rewrite, new_len, 16'(streams[ANSWER_STREAM + n].next()));
            word = random_word(ANSWER_STREAM + n);
            word[5:0] = answering.ring_index[5:0];
            word[6] = transmit;
            word[7] = rewrite;
            if (rewrite) word[15:8] = new_len[7:0];
            word[31:16] = answering.meta;
            message_data.push_back(word);
            message_last.push_back(!rewrite);
            if (rewrite) begin
              for (int b = 0; b < (new_len + 31) / 32; b++) begin
                word = random_word(ANSWER_STREAM + n);
                for (int k = 0; k < CLUSTER_BEAT_BYTES; k++) begin
                  if (b * 32 + k < new_len) word[8*k +: 8] = answering.out_hdr[b * 32 + k];
                end
                message_data.push_back(word);
                message_last.push_back(b == (new_len + 31) / 32 - 1);
              end
            end
          end
        end

        // a presented beat is held until it is taken, and data and last are
        // random while valid is low
        if (cl_rx_valid[n] && cl_rx_ready[n] !== 1'b1) begin
          cl_rx_valid[n] <= 1'b1;
        end else if (message_data.size() > 0 && !streams[ANSWER_STREAM + n].chance(rx_gap_pct)) begin
          cl_rx_valid[n] <= 1'b1;
          cl_rx_data[n] <= message_data[0];
          cl_rx_last[n] <= message_last[0];
        end else begin
          cl_rx_valid[n] <= 1'b0;
          cl_rx_data[n] <= random_word(ANSWER_STREAM + n);
          cl_rx_last[n] <= streams[ANSWER_STREAM + n].chance(50);
        end
      end
    end
  end

  // traffic manager
  logic tm_ready = 1'b1;
  logic stall_first = 1'b0;
  logic stall_last = 1'b0;
  logic egress_at_first = 1'b1;

  always @(posedge clk) begin
    if (tm_stall_period > 0 && (cycle % tm_stall_period) < tm_stall_length) tm_ready <= 1'b0;
    else tm_ready <= streams[TM_STREAM].chance(tm_ready_pct);
    stall_first <= tm_edge_stalls && streams[TM_STREAM].chance(60);
    stall_last <= tm_edge_stalls && streams[TM_STREAM].chance(60);
  end

  assign m_axis_tready = tm_ready
                       && !(stall_first && egress_at_first && m_axis_tvalid)
                       && !(stall_last && m_axis_tlast && m_axis_tvalid);

  // egress monitor
  byte unsigned    egress_bytes [$];
  logic [16:0]     egress_user = '0;
  logic [2:0]      egress_dest = '0;
  longint unsigned egress_end_cycles [$];
  bit              hold_pending = 1'b0;
  logic [511:0]    hold_data = '0;
  logic [63:0]     hold_keep = '0;
  logic            hold_last = 1'b0;
  logic [16:0]     hold_user = '0;
  logic [2:0]      hold_dest = '0;

  function automatic void finish_egress(byte unsigned bytes [$], logic [16:0] user, logic [2:0] dest);
    int found;
    int waiting;
    packet p;
    int unsigned wrong;
    int first_wrong;

    found = -1;
    waiting = -1;
    for (int i = 0; i < egress_queue[dest].size(); i++) begin
      if (egress_queue[dest][i].state == PKT_COMPLETED && egress_queue[dest][i].transmit) begin
        found = i;
        break;
      end
      if (egress_queue[dest][i].state == PKT_DELIVERED && waiting < 0) waiting = i;
    end
    if (found < 0) begin
      fail($sformatf("egress packet of %0d bytes for cluster %0d, first bytes %p, with no completed entry to match",
                     bytes.size(), dest, bytes[0:((bytes.size() < 4) ? bytes.size() : 4) - 1]));
      return;
    end
    p = egress_queue[dest][found];
    if (waiting >= 0 && waiting < found)
      fail($sformatf("cluster %0d: %s left before packet %0d, which arrived earlier and has no completion",
                     dest, p.describe(), egress_queue[dest][waiting].id));
    for (int i = found; i >= 0; i--) begin
      if (i == found || egress_queue[dest][i].state == PKT_CLUSTER_DROPPED) egress_queue[dest].delete(i);
    end

    if (bytes.size() != p.egress_length())
      fail($sformatf("%s left with %0d bytes, expected %0d (H' %0d + P %0d)",
                     p.describe(), bytes.size(), p.egress_length(), p.out_hdr_len, p.pay_len));
    wrong = 0;
    first_wrong = -1;
    foreach (bytes[k]) begin
      if (k < p.egress_length() && bytes[k] != p.egress_byte(k)) begin
        wrong++;
        if (first_wrong < 0) first_wrong = k;
      end
    end
    if (wrong > 0)
      fail($sformatf("%s left with %0d wrong bytes, first at byte %0d: %h, expected %h (H' %0d)",
                     p.describe(), wrong, first_wrong, bytes[first_wrong], p.egress_byte(first_wrong), p.out_hdr_len));
    if (user !== p.egress_user())
      fail($sformatf("%s left with tuser %h, expected %h", p.describe(), user, p.egress_user()));
    p.state = PKT_TRANSMITTED;
    tally_egress++;
    total_transmitted++;
  endfunction

  always @(posedge clk) begin
    int unsigned count;
    if (!rst_n) begin
      egress_bytes.delete();
      hold_pending = 1'b0;
      egress_at_first <= 1'b1;
    end else if (judging) begin
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid is unknown");
      if (hold_pending) begin
        if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell while the beat was stalled");
        else if (m_axis_tdata !== hold_data || m_axis_tkeep !== hold_keep || m_axis_tlast !== hold_last
                 || m_axis_tuser !== hold_user || m_axis_tdest !== hold_dest)
          fail("m_axis beat changed while stalled");
      end
      hold_pending = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      hold_data = m_axis_tdata;
      hold_keep = m_axis_tkeep;
      hold_last = m_axis_tlast;
      hold_user = m_axis_tuser;
      hold_dest = m_axis_tdest;

      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        last_activity = cycle;
        if (egress_bytes.size() == 0) begin
          egress_user = m_axis_tuser;
          egress_dest = m_axis_tdest;
        end else if (m_axis_tuser !== egress_user || m_axis_tdest !== egress_dest) begin
          fail($sformatf("m_axis tuser/tdest changed inside a packet: %h/%0d then %h/%0d",
                         egress_user, egress_dest, m_axis_tuser, m_axis_tdest));
        end
        if (!m_axis_tlast && m_axis_tkeep !== '1) fail($sformatf("m_axis_tkeep %h on a beat that is not the last", m_axis_tkeep));
        count = 0;
        while (count < BEAT_BYTES && m_axis_tkeep[count]) count++;
        if (m_axis_tlast && (count == 0 || m_axis_tkeep !== (count == 64 ? '1 : (64'd1 << count) - 64'd1)))
          fail($sformatf("m_axis_tkeep %h on the last beat is not contiguous from byte 0", m_axis_tkeep));
        for (int k = 0; k < count; k++) egress_bytes.push_back(m_axis_tdata[8*k +: 8]);
        if (m_axis_tlast) begin
          finish_egress(egress_bytes, egress_user, egress_dest);
          egress_end_cycles.push_back(cycle);
          egress_bytes.delete();
        end
        egress_at_first <= m_axis_tlast;
      end
    end
  end

  // APB master
  bit apb_abort = 1'b0;

  // pslverr is held low outside the response cycle, as AMBA recommends
  always @(posedge pclk) begin
    if (judging && presetn && pready === 1'b0 && pslverr !== 1'b0)
      fail($sformatf("pslverr is %b with pready low", pslverr));
  end

  // An access starts at the pclk edge that raises psel
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit immediate = 1'b0);
    int unsigned waited;
    longint unsigned start_edge;
    int unsigned start_releases;
    if (!immediate) @(posedge pclk);
    start_edge = pclk_count + 1;
    start_releases = core_releases;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= wdata;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && !apb_abort && waited < 400);
    rdata = prdata;
    error = pslverr;
    if (waited >= 400) begin
      fail($sformatf("APB %s of 0x%03h got no pready in 400 pclk cycles", write ? "write" : "read", address));
      error = 1'b1;
    end else if (judging && !apb_abort && rst_n === 1'b0 && core_releases == start_releases
                 && start_edge >= error_from_edge && error !== 1'b1) begin
      fail($sformatf("APB %s of 0x%03h started at pclk edge %0d, %0d edges after rst_n fell, answered pslverr %b",
                     write ? "write" : "read", address, start_edge, start_edge + 3 - error_from_edge, error));
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(1'b0, address, '0, value, error);
    if (error !== 1'b0) fail($sformatf("APB read of 0x%03h answered pslverr %b", address, error));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, value, unused, error);
    if (error !== 1'b0) fail($sformatf("APB write of 0x%03h with %h answered pslverr %b", address, value, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) fail($sformatf("%s (0x%03h) reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata, input string what);
    logic [31:0] unused;
    bit error;
    apb_access(write, address, wdata, unused, error);
    if (error !== 1'b1) fail($sformatf("%s: pslverr %b, expected 1", what, error));
  endtask

  // An access near the assertion of rst_n may answer either way, but a
  // normal read shows the value from before the reset or the reset value.
  task automatic apb_read_near_reset(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] reset_value,
                                     input string what);
    logic [31:0] value;
    bit error;
    apb_access(1'b0, address, '0, value, error);
    if (error === 1'b0 && value !== old_value && value !== reset_value)
      fail($sformatf("%s (0x%03h) reads %h, expected %h or %h", what, address, value, old_value, reset_value));
  endtask

  // Wait for the pclk edge from which the answer is fixed
  task automatic wait_apb_reset_seen();
    do @(posedge pclk); while (pclk_count + 1 < error_from_edge);
  endtask

  task automatic wait_apb_reset_gone();
    do @(posedge pclk); while (pclk_count + 1 < normal_from_edge);
  endtask

  task automatic set_hlen(input int unsigned class_id, input int unsigned length);
    apb_write(REG_CLASS_HLEN + 12'(4 * class_id), length);
    hlen_mirror[class_id] = length;
  endtask

  task automatic set_reserve(input int unsigned chunks);
    apb_write(REG_RESERVE, chunks);
    reserve_mirror = chunks;
  endtask

  // TAP driver: tms and tdi change on the falling edge, tdo is taken on the rising one
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // The controller sits in Test-Logic-Reset after trst_n until TMS is low at an edge
  bit tap_at_reset = 1'b1;

  task automatic tap_idle();
    bit unused;
    tap_step(1'b0, 1'b0, unused);
    tap_at_reset = 1'b0;
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle to Run-Test/Idle through Shift-IR
  task automatic tap_shift_ir(input logic [3:0] code);
    bit unused;
    logic [3:0] captured;
    if (tap_at_reset) tap_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== IR_CAPTURE) fail($sformatf("TAP IR captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_shift_dr(input int unsigned length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    data_out = '0;
    if (tap_at_reset) tap_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // A scan that leaves Shift for Pause after pause_at bits and comes back
  task automatic tap_scan_paused(input bit instruction, input int unsigned length, input int unsigned pause_at,
                                 input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    data_out = '0;
    if (tap_at_reset) tap_idle();
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_at - 1, data_in[i], data_out[i]);
      if (i == pause_at - 1 && i != length - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [63:0] value;
    tap_shift_dr(32, 64'hFFFF_FFFF, value);
    if (value[31:0] !== IDCODE) fail($sformatf("IDCODE %h %s, expected %h", value[31:0], when, IDCODE));
  endtask

  task automatic tap_read_status(output logic [17:0] status);
    logic [63:0] value;
    tap_shift_ir(IR_MBIST_STATUS);
    tap_shift_dr(18, '0, value);
    status = value[17:0];
  endtask

  task automatic tap_start_mbist();
    logic [63:0] unused;
    tap_shift_ir(IR_MBIST_START);
    tap_shift_dr(1, 64'd1, unused);
  endtask

  // sequencing helpers
  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  function automatic packet make_packet(int unsigned length, int unsigned class_id, int unsigned cluster);
    packet p;
    p = new(next_id, length, 4'(class_id), 3'(cluster));
    next_id++;
    return p;
  endfunction

  function automatic packet send(int unsigned length, int unsigned class_id, int unsigned cluster);
    packet p;
    p = make_packet(length, class_id, cluster);
    mac_queue.push_back(p);
    return p;
  endfunction

  task automatic wait_ingress_idle();
    while (mac_queue.size() > 0 || mac_current != null) @(posedge clk);
    wait_cycles(2);
  endtask

  function automatic int unsigned random_length(int unsigned max_length);
    int unsigned roll;
    roll = urange(0, 99);
    if (roll < 35) return urange(1, 130);
    if (roll < 70) return urange(131, 1600);
    if (roll < 90) return urange(1601, (max_length < 9216) ? max_length : 9216);
    return urange(1, max_length);
  endfunction

  function automatic bit inside_empty();
    for (int n = 0; n < CLUSTERS; n++) begin
      if (pending[n].size() > 0) return 1'b0;
      for (int i = 0; i < egress_queue[n].size(); i++) if (egress_queue[n][i].state != PKT_CLUSTER_DROPPED) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int unsigned inside_count(int unsigned n);
    int unsigned count;
    count = 0;
    foreach (egress_queue[n][i]) if (egress_queue[n][i].state != PKT_CLUSTER_DROPPED) count++;
    return count;
  endfunction

  // Wait until every packet that cluster n was given has left or was dropped
  task automatic wait_left(input int unsigned n, input int unsigned limit);
    longint unsigned start;
    start = cycle;
    while (inside_count(n) > 0 && cycle - start < limit) @(posedge clk);
    if (inside_count(n) > 0)
      fail($sformatf("cluster %0d still has %0d packets inside after %0d cycles", n, inside_count(n), limit));
  endtask

  // Wait until every admitted packet has left or been dropped, and the ports
  // have been quiet long enough for anything still inside to show.
  task automatic drain(input int unsigned limit);
    longint unsigned start;
    int unsigned outstanding;
    wait_ingress_idle();
    for (int n = 0; n < CLUSTERS; n++) begin
      answer_budget[n] = -1;
      if (tx_ready_pct[n] < 20) tx_ready_pct[n] = 50;
    end
    start = cycle;
    while (!(inside_empty() && cycle - last_activity > 150) && cycle - start < limit) @(posedge clk);
    if (!inside_empty() || cycle - last_activity <= 150) begin
      outstanding = 0;
      for (int n = 0; n < CLUSTERS; n++) begin
        for (int i = 0; i < egress_queue[n].size(); i++) begin
          if (egress_queue[n][i].state != PKT_CLUSTER_DROPPED) begin
            outstanding++;
            if (outstanding <= 5)
              fail($sformatf("not drained after %0d cycles: %s in state %s", limit,
                             egress_queue[n][i].describe(), egress_queue[n][i].state.name()));
          end
        end
      end
      fail($sformatf("not drained after %0d cycles: %0d packets outstanding", limit, outstanding));
    end
  endtask

  // After a drain, whatever a cluster never saw was dropped at ingress.
  task automatic settle_scoreboard();
    packet p;
    for (int n = 0; n < CLUSTERS; n++) begin
      while (sent_queue[n].size() > 0) begin
        p = sent_queue[n].pop_front();
        p.state = PKT_INGRESS_DROPPED;
        tally_drop[n]++;
        total_ingress_dropped++;
        if (p.must_admit) fail($sformatf("%s was dropped at ingress with resources free", p.describe()));
      end
      for (int i = 0; i < egress_queue[n].size(); i++) begin
        if (egress_queue[n][i].state != PKT_CLUSTER_DROPPED)
          fail($sformatf("%s never left (state %s)", egress_queue[n][i].describe(), egress_queue[n][i].state.name()));
      end
      egress_queue[n].delete();
    end
  endtask

  task automatic check_counters(input string when);
    int unsigned admitted;
    for (int n = 0; n < CLUSTERS; n++) begin
      apb_expect(REG_ADMIT_CNT + 12'(4 * n), tally_admit[n], $sformatf("ADMIT_CNT[%0d] %s", n, when));
      apb_expect(REG_DROP_CNT + 12'(4 * n), tally_drop[n], $sformatf("DROP_CNT[%0d] %s", n, when));
    end
    apb_expect(REG_TRUNC_CNT, tally_trunc, $sformatf("TRUNC_CNT %s", when));
    apb_expect(REG_EGRESS_CNT, tally_egress, $sformatf("EGRESS_CNT %s", when));
    apb_expect(REG_CL_DROP_CNT, tally_cl_drop, $sformatf("CL_DROP_CNT %s", when));
    admitted = 0;
    foreach (tally_admit[n]) admitted += tally_admit[n];
    if (admitted != tally_egress + tally_cl_drop)
      fail($sformatf("%s: %0d admitted but %0d transmitted and %0d dropped by clusters",
                     when, admitted, tally_egress, tally_cl_drop));
  endtask

  task automatic clear_counters();
    for (int n = 0; n < CLUSTERS; n++) begin
      apb_write(REG_ADMIT_CNT + 12'(4 * n), 32'h1);
      apb_write(REG_DROP_CNT + 12'(4 * n), 32'h0);
    end
    apb_write(REG_TRUNC_CNT, 32'hFFFF_FFFF);
    apb_write(REG_EGRESS_CNT, 32'h0);
    apb_write(REG_CL_DROP_CNT, 32'h0);
    clear_tallies();
  endtask

  // Checks at the end of every case
  int unsigned packets_made = 0;

  task automatic finish_case();
    drain(40000);
    settle_scoreboard();
    check_counters("at the end of the run");
    packets_made += next_id - 1;
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d packets made, %0d transmitted, %0d truncated, %0d dropped by clusters, %0d dropped at ingress, %0d lost in resets, %0d errors",
             test_name, packets_made, total_transmitted, total_truncated, total_cluster_dropped, total_ingress_dropped, total_lost, errors);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
      $error("run %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic wait_core_ready();
    int unsigned waited;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 64) begin
      @(posedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) fail("s_axis_tready not high 64 cycles after rst_n was released");
  endtask

  // traffic helpers
  task automatic burst(input int unsigned count, input int unsigned max_length, input int unsigned clusters, input bit admit);
    packet p;
    for (int i = 0; i < count; i++) begin
      p = send(random_length(max_length), urange(0, CLASSES - 1), urange(0, clusters - 1));
      p.must_admit = admit;
    end
  endtask

  // Every slice runs the same 256-address sequence from the same mbist_run
  // edge, so a read during a test shows either no slice done or all of them,
  // and a slice shows a fail only once it is done.
  function automatic void check_mbist_progress(logic [31:0] status);
    if (status[STATUS_BUSY] === 1'b1 && status[7:0] !== 8'h00 && status[7:0] !== 8'hFF)
      fail($sformatf("MBIST_STATUS %h during a test: done bits %b, expected none or all", status, status[7:0]));
    if ((status[15:8] & ~status[7:0]) !== 8'h00)
      fail($sformatf("MBIST_STATUS %h shows a fail for a slice that is not done", status));
  endfunction

  // Packets that start between a read showing busy and the last read still
  // showing busy arrive while admission is stopped.
  task automatic wait_mbist(output logic [31:0] status);
    longint unsigned start;
    longint unsigned busy_from;
    longint unsigned busy_until;
    longint unsigned read_start;
    int unsigned polls;
    bit seen_busy;
    polls = 0;
    seen_busy = 1'b0;
    do begin
      read_start = cycle;
      apb_read(REG_MBIST_STATUS, status);
      check_mbist_progress(status);
      seen_busy = status[STATUS_BUSY];
      polls++;
    end while (!seen_busy && polls < 30);
    if (!seen_busy) fail($sformatf("MBIST_STATUS never showed busy after a start (last %h)", status));
    start = cycle;
    busy_from = cycle;
    busy_until = cycle;
    while (status[STATUS_BUSY] === 1'b1 && cycle - start < 100000) begin
      busy_until = read_start;
      wait_cycles(100);
      read_start = cycle;
      apb_read(REG_MBIST_STATUS, status);
      check_mbist_progress(status);
    end
    if (status[STATUS_BUSY] !== 1'b0) fail($sformatf("MBIST still busy %0d cycles after it started", cycle - start));
    $display("MBIST finished in about %0d cycles, status %h", cycle - start, status);

    foreach (ingress_log[i]) begin
      if (ingress_log[i].first_cycle > busy_from && ingress_log[i].first_cycle < busy_until) begin
        if (ingress_log[i].state == PKT_SENT) ingress_log[i].must_drop = 1'b1;
        else if (ingress_log[i].state != PKT_INGRESS_DROPPED && ingress_log[i].state != PKT_LOST)
          fail($sformatf("%s was admitted at cycle %0d while MBIST was busy", ingress_log[i].describe(), ingress_log[i].first_cycle));
      end
    end
    ingress_log.delete();
  endtask

  task automatic check_mbist_status(input logic [31:0] status, input logic [7:0] fail_bits, input string when,
                                    input bit through_tap = 1'b1);
    logic [31:0] expected;
    logic [17:0] tap_status;
    expected = '0;
    expected[7:0] = 8'hFF;
    expected[15:8] = fail_bits;
    expected[STATUS_REINIT] = 1'b1;
    if (status !== expected) fail($sformatf("MBIST_STATUS %h %s, expected %h", status, when, expected));
    if (!through_tap) return;
    tap_read_status(tap_status);
    if (tap_status !== status[17:0])
      fail($sformatf("MBIST_STATUS through the TAP %h %s, through APB %h", tap_status, when, status[17:0]));
  endtask

  // The fault stays planted for the whole test, then the status must name
  // exactly the slices that hold it.
  task automatic mbist_with_fault(input string pattern, input int unsigned address, input int unsigned bit_index,
                                  input bit value, input logic [7:0] fail_bits, input string when,
                                  input bit through_tap);
    logic [31:0] status;
    sram_fault_pkg::pattern = pattern;
    sram_fault_pkg::address = address;
    sram_fault_pkg::bit_index = bit_index;
    sram_fault_pkg::stuck_value = value;
    sram_fault_pkg::enable = 1'b1;
    apb_write(REG_MBIST_CTRL, 32'd1);
    wait_mbist(status);
    sram_fault_pkg::enable = 1'b0;
    check_mbist_status(status, fail_bits, when, through_tap);
  endtask

  // Sustained minimum packets to every cluster at line rate
  task automatic test_workload();
    packet p;
    int unsigned count;
    int unsigned first;
    int unsigned last;
    int unsigned admitted;
    int unsigned drops;
    longint unsigned accept;
    int unsigned latency;
    int unsigned worst;
    real ingress_rate;
    real egress_rate;

    count = 1600;
    void'($value$plusargs("packets=%d", count));
    clusters_prompt();
    rewrite_pct = 50;
    rewrite_same_length = 1'b1;
    log_ingress = 1'b1;
    egress_end_cycles.delete();
    for (int i = 0; i < count; i++) begin
      p = send(65, 0, i % CLUSTERS);
      p.must_admit = 1'b1;
    end
    wait_ingress_idle();
    log_ingress = 1'b0;
    drain(20000);
    settle_scoreboard();

    // steady window over the middle half
    first = count / 4;
    last = 3 * count / 4;
    admitted = 0;
    drops = 0;
    foreach (ingress_log[i]) begin
      if (ingress_log[i].state == PKT_INGRESS_DROPPED) drops++;
      else if (i >= first && i < last) admitted++;
    end
    if (ingress_log.size() != count) fail($sformatf("%0d of %0d workload packets entered", ingress_log.size(), count));
    if (egress_end_cycles.size() < last + 1) begin
      fail($sformatf("only %0d workload packets left the block", egress_end_cycles.size()));
    end else begin
      ingress_rate = real'(ingress_log[last].first_cycle - ingress_log[first].first_cycle) / real'((admitted > 0) ? admitted : 1);
      egress_rate = real'(egress_end_cycles[last] - egress_end_cycles[first]) / real'(last - first);
      $display("FIGURE window_start_ns %0.1f", real'(ingress_log[first].first_cycle) * clk_period);
      $display("FIGURE window_end_ns %0.1f", real'(egress_end_cycles[last]) * clk_period);
      $display("FIGURE ingress_cycles_per_packet %0.3f", ingress_rate);
      $display("FIGURE egress_cycles_per_packet %0.3f", egress_rate);
      if (ingress_rate > 2.0) fail($sformatf("ingress takes %0.3f cycles per packet", ingress_rate));
      if (egress_rate > 2.0) fail($sformatf("egress takes %0.3f cycles per packet", egress_rate));
    end
    $display("FIGURE workload_drops %0d", drops);

    // egress latency, one lone packet per cluster
    worst = 0;
    for (int n = 0; n < CLUSTERS; n++) begin
      p = send(65, 0, n);
      p.must_admit = 1'b1;
      while (p.state != PKT_COMPLETED && p.state != PKT_TRANSMITTED && p.state != PKT_INGRESS_DROPPED) @(posedge clk);
      accept = last_completion_cycle;
      while (m_axis_tvalid !== 1'b1 && cycle - accept < 100) @(posedge clk);
      latency = cycle - accept - 1;
      if (latency > worst) worst = latency;
      wait_cycles(20);
    end
    $display("FIGURE egress_latency_cycles %0d", worst);
    if (worst > 11) fail($sformatf("egress latency %0d cycles, the limit is 11", worst));
  endtask

  // Clocks running, no traffic
  task automatic test_idle();
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high with no traffic");
      for (int n = 0; n < CLUSTERS; n++) begin
        if (cl_tx_valid[n] !== 1'b0) fail($sformatf("cl%0d_tx_valid high with no traffic", n));
      end
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    apb_expect(REG_ID, BLOCK_ID, "ID after the idle time");
  endtask

  // Bytes past h in the last beat of a message go out as zero whatever the
  // header row holds there. A bit stuck at 1 is planted in the first byte
  // past h, in the row and macro of the slot that the packet takes, for
  // every value of h mod 32. Slots are popped in index order after reset,
  // so packet k to cluster 0 takes slot k, which is also its ring index.
  task automatic header_tail_sweep();
    packet p;
    int unsigned length;
    int unsigned beat;
    int unsigned waited;
    clusters_prompt();
    drop_pct = 0;
    rewrite_pct = 0;
    set_hlen(0, 128);
    for (int slot = 0; slot < 31; slot++) begin
      length = 32 * (slot % 4) + slot + 1;
      beat = (length - 1) / 32;
      sram_fault_pkg::pattern = $sformatf("u_slice0.*g_header[%0d].u_header_ram", 2 * (slot % 2) + beat % 2);
      sram_fault_pkg::address = 2 * (slot / 2) + beat / 2;
      sram_fault_pkg::bit_index = 8 * (slot + 1) + slot % 8;
      sram_fault_pkg::stuck_value = 1'b1;
      sram_fault_pkg::enable = 1'b1;
      p = send(length, 0, 0);
      p.must_admit = 1'b1;
      waited = 0;
      while (p.state != PKT_DELIVERED && p.state != PKT_COMPLETED && p.state != PKT_TRANSMITTED && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (p.state == PKT_QUEUED || p.state == PKT_SENT)
        fail($sformatf("%s not delivered to cluster 0 within 200 cycles", p.describe()));
      else if (p.ring_index != slot)
        fail($sformatf("%s took ring index %0d, expected %0d, so the planted bit missed its header row",
                       p.describe(), p.ring_index, slot));
    end
    sram_fault_pkg::enable = 1'b0;
    drain(20000);
    settle_scoreboard();
    set_hlen(0, HLEN_DEFAULT);
  endtask

  // Lengths from 1 byte to past the reserve, every header length
  task automatic test_mixed();
    packet p;
    header_tail_sweep();
    clusters_random(85, 200);
    drop_pct = 15;
    rewrite_pct = 50;
    tm_ready_pct = 90;
    for (int set = 0; set < 2; set++) begin
      wait_ingress_idle();
      for (int c = 0; c < CLASSES; c++) set_hlen(c, (set == 0) ? 4 * (c + 1) : 68 + 4 * c);
      for (int i = 0; i < 96; i++) begin
        p = send(random_length(9216), i % CLASSES, urange(0, CLUSTERS - 1));
      end
      for (int i = 0; i < 4; i++) p = send(urange(1, 4), urange(0, CLASSES - 1), urange(0, CLUSTERS - 1));
      p = send(urange(9216 + 129, MAX_LENGTH), urange(0, CLASSES - 1), urange(0, CLUSTERS - 1));
      p = send(MAX_LENGTH, 0, urange(0, CLUSTERS - 1));
    end
  endtask

  // Four header-only packets to cluster 0, answered second, first, third
  // and fourth. The second is complete before it becomes the ring head, and
  // the first is dropped, so nothing but the slice's own work moves the
  // second on. The third and fourth completions come back to back, a little
  // later on each pass, and at some pass take the ring macro in the cycles
  // in which the new head reads its descriptor and completion rows. The
  // block is otherwise idle, so the packets must leave soon after.
  task automatic completion_behind_head_sweep();
    packet first;
    packet second;
    packet third;
    packet fourth;
    int unsigned waited;
    int unsigned saved_drop_pct;
    int unsigned saved_rewrite_pct;
    saved_drop_pct = drop_pct;
    saved_rewrite_pct = rewrite_pct;
    clusters_prompt();
    drop_pct = 0;
    rewrite_pct = 0;
    answer_in_order[0] = 1'b0;
    for (int gap = 0; gap < 24; gap++) begin
      answer_budget[0] = 0;
      first = send(urange(1, 64), 0, 0);
      first.must_admit = 1'b1;
      first.answer_drop = 1'b1;
      second = send(urange(1, 64), 0, 0);
      second.must_admit = 1'b1;
      third = send(urange(1, 64), 0, 0);
      third.must_admit = 1'b1;
      fourth = send(urange(1, 64), 0, 0);
      fourth.must_admit = 1'b1;
      waited = 0;
      while (fourth.state != PKT_DELIVERED && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      second.due_cycle = cycle;
      first.due_cycle = cycle + 8;
      third.due_cycle = cycle + 8 + gap;
      fourth.due_cycle = cycle + 9 + gap;
      answer_budget[0] = -1;
      waited = 0;
      while ((second.state != PKT_TRANSMITTED || third.state != PKT_TRANSMITTED || fourth.state != PKT_TRANSMITTED)
             && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (second.state != PKT_TRANSMITTED || third.state != PKT_TRANSMITTED || fourth.state != PKT_TRANSMITTED)
        fail($sformatf("packets %0d, %0d and %0d in states %s, %s and %s 400 cycles after their answers began (gap %0d), expected all transmitted",
                       second.id, third.id, fourth.id, second.state.name(), third.state.name(), fourth.state.name(), gap));
    end
    answer_in_order[0] = 1'b1;
    drain(20000);
    settle_scoreboard();
    drop_pct = saved_drop_pct;
    rewrite_pct = saved_rewrite_pct;
  endtask

  // Admission limits: header slots, chunks and the reserve
  task automatic test_drops();
    packet p;
    packet second;
    packet row_full [$];
    packet row_busy [$];
    int unsigned queue_drops;
    clusters_prompt();
    drop_pct = 20;

    // every header slot of cluster 5 taken
    answer_budget[5] = 0;
    for (int i = 0; i < 70; i++) begin
      p = send(65, 0, 5);
      p.must_admit = i < HEADER_SLOTS;
      p.must_drop = i >= HEADER_SLOTS;
    end
    wait_ingress_idle();
    wait_cycles(100);

    // one slot given back, then two packets back to back
    answer_budget[5] = 1;
    while (answer_budget[5] != 0 || g_cluster[5].answering != null) @(posedge clk);
    wait_cycles(150);
    p = send(65, 0, 5);
    p.must_admit = 1'b1;
    second = send(65, 0, 5);
    second.must_drop = 1'b1;
    wait_ingress_idle();
    wait_cycles(100);
    drain(20000);
    settle_scoreboard();

    // truncation at a lowered reserve with chunks free
    set_reserve(8);
    p = send(9216, 0, 1);
    p.must_admit = 1'b1;
    p = send(64 + 8 * 256, 0, 2);
    p.must_admit = 1'b1;
    p = send(64 + 8 * 256 + 1, 0, 3);
    p.must_admit = 1'b1;
    drain(20000);
    set_reserve(RESERVE_DEFAULT);

    // chunks run out: 14 packets of 36 chunks leave 8 of 512 free
    for (int n = 0; n < CLUSTERS; n++) answer_budget[n] = 0;
    for (int i = 0; i < 16; i++) begin
      p = send(9216, 0, i % CLUSTERS);
      p.must_admit = i < 14;
      p.must_drop = i >= 14;
    end
    p = send(32, 0, 6);
    p.must_drop = 1'b1;
    wait_ingress_idle();
    wait_cycles(50);

    // a lower reserve lets a header-only packet in again
    set_reserve(4);
    p = send(32, 0, 6);
    p.must_admit = 1'b1;
    wait_ingress_idle();
    wait_cycles(50);
    drain(30000);
    settle_scoreboard();
    set_reserve(RESERVE_DEFAULT);

    // One-beat packets to cluster 0 in every cycle, more than its port can
    // carry, while it answers each at once. Completions then keep meeting
    // the descriptor pushes of the packets behind them.
    for (int i = 0; i < 300; i++) p = send(urange(1, 64), 0, 0);
    drain(20000);
    settle_scoreboard();
    completion_behind_head_sweep();

    // Two-beat packets for cluster 0 end with two payload words for the
    // south row in one cycle, and header-only packets for cluster 4 put
    // their header and then their descriptor into that row. The row gets
    // four words in three cycles and its chain takes three, so admission
    // must drop for queue room, and every packet it admits must leave.
    set_hlen(1, 4);
    row_busy.delete();
    for (int i = 0; i < 150; i++) begin
      row_busy.push_back(send(100, 1, 0));
      row_busy.push_back(send(4, 1, 4));
    end
    drain(20000);
    settle_scoreboard();
    queue_drops = 0;
    foreach (row_busy[i]) if (row_busy[i].state == PKT_INGRESS_DROPPED) queue_drops++;
    $display("south row backlog: %0d of %0d packets dropped at ingress", queue_drops, row_busy.size());
    if (queue_drops == 0 || queue_drops > row_busy.size() / 2)
      fail($sformatf("%0d of %0d packets dropped with the south row taking four words in three cycles, expected some but at most half",
                     queue_drops, row_busy.size()));

    // One-chunk packets held by the north clusters take every south chunk.
    // Only a packet's first chunk is bound to the row opposite its header,
    // so longer packets could leave south chunks free.
    for (int n = 0; n < 4; n++) answer_budget[n] = 0;
    for (int i = 0; i < 4 * CHUNKS_PER_SLICE; i++) begin
      p = send(64 + CHUNK_BYTES, 0, i % 4);
      p.must_admit = 1'b1;
    end
    wait_ingress_idle();
    wait_cycles(200);
    for (int n = 0; n < 4; n++) begin
      if (pending[n].size() != CHUNKS_PER_SLICE)
        fail($sformatf("cluster %0d holds %0d entries after the south row was filled, expected %0d",
                       n, pending[n].size(), CHUNKS_PER_SLICE));
    end

    // back-to-back packets with payload for a north cluster
    row_full.delete();
    for (int i = 0; i < 16; i++) begin
      p = send(128, 1, 0);
      p.must_drop = 1'b1;
      row_full.push_back(p);
    end

    // south headers still take north chunks
    for (int i = 0; i < 16; i++) begin
      p = send(128, 1, (i % 2 == 0) ? 1 + i / 2 % 3 : 4 + i / 2 % 4);
      if (i % 2 == 0) p.must_drop = 1'b1;
      else p.must_admit = 1'b1;
      row_full.push_back(p);
    end
    wait_ingress_idle();
    wait_cycles(100);

    // the north clusters answer and the row empties
    drain(20000);
    settle_scoreboard();
    foreach (row_full[i]) begin
      if (row_full[i].must_drop && row_full[i].state != PKT_INGRESS_DROPPED)
        fail($sformatf("%s in state %s, expected dropped at ingress with the south row full",
                       row_full[i].describe(), row_full[i].state.name()));
      if (row_full[i].must_admit && row_full[i].state != PKT_TRANSMITTED && row_full[i].state != PKT_CLUSTER_DROPPED)
        fail($sformatf("%s in state %s, expected admitted with the south row full",
                       row_full[i].describe(), row_full[i].state.name()));
    end
    check_counters("after the south row was full");

    // the same packets go through once south chunks are free
    for (int i = 0; i < 16; i++) begin
      p = send(128, 1, i % 4);
      p.must_admit = 1'b1;
    end
    drain(20000);
    settle_scoreboard();
    set_hlen(1, HLEN_DEFAULT);
  endtask

  // Header frees out of ring order. The north clusters hold every south
  // chunk, and cluster 0 gives back its own, which are those of slice 4. A
  // packet for cluster 0 then has its payload row in slice 4, and four-beat
  // packets for cluster 0 behind it write that stripe in every cycle, so the
  // row's read is refused until they stop and the south row of the read
  // buffer frees nothing past it. Meanwhile cluster 5 answers six packets,
  // whose header slots wait behind that read, and drops ten, whose slots are
  // freed as their requests are taken. Slots 0 to 5 then rejoin the free
  // list behind some of the dropped ones, so one lap later the packet at
  // ring index 10 has one of them, and its rewritten header must reach that
  // slot.
  task automatic frees_behind_refused_read();
    packet blocker;
    packet held [$];
    packet p;
    int unsigned waited;
    drop_pct = 0;
    rewrite_pct = 0;
    set_hlen(1, 4);

    // cluster 0 gives back the chunks of slice 4
    answer_budget[0] = -1;
    wait_left(0, 2000);

    // cluster 5 holds six answers and ten drops
    answer_budget[5] = 0;
    held.delete();
    for (int i = 0; i < 16; i++) begin
      p = send(urange(1, 64), 0, 5);
      p.must_admit = 1'b1;
      p.answer_drop = i >= 6;
      held.push_back(p);
    end
    wait_ingress_idle();
    wait_cycles(100);

    // the refused read, then the stripe writes
    answer_budget[0] = 1;
    blocker = send(128, 0, 0);
    blocker.must_admit = 1'b1;
    for (int i = 0; i < 60; i++) begin
      p = send(256, 1, 0);
      p.must_admit = 1'b1;
    end
    waited = 0;
    while (blocker.state != PKT_COMPLETED && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    answer_budget[5] = -1;
    wait_ingress_idle();
    answer_budget[0] = -1;
    wait_left(0, 5000);
    wait_left(5, 5000);

    // one more lap of cluster 5's ring, rewritten
    rewrite_pct = 100;
    rewrite_same_length = 1'b0;
    for (int i = 0; i < HEADER_SLOTS - 16 + 11; i++) begin
      p = send(urange(1, 200), 0, 5);
      p.must_admit = 1'b1;
    end
    wait_ingress_idle();
    wait_left(5, 5000);
    if (p.ring_index != 10) fail($sformatf("%s took ring index %0d, expected 10", p.describe(), p.ring_index));
    rewrite_pct = 0;
  endtask

  // Free chunks crowded into one row while one cluster keeps reading and writing
  task automatic test_oneslice();
    packet p;
    clusters_prompt();

    // one-chunk packets for the north clusters, which hold them
    for (int n = 0; n < 4; n++) answer_budget[n] = 0;
    for (int i = 0; i < 4 * HEADER_SLOTS; i++) begin
      p = send(64 + 256, 0, i % 4);
    end
    wait_ingress_idle();
    frees_behind_refused_read();

    // Each north cluster in turn lets its packets go, which frees only the
    // south chunks it held, then takes one-beat packets with a payload and
    // holds them. These open chunks in the freed place in consecutive cycles.
    for (int n = 0; n < 4; n++) begin
      answer_budget[n] = -1;
      while (egress_queue[n].size() > 0) @(posedge clk);
      wait_cycles(50);
      answer_budget[n] = 0;
      for (int i = 0; i < HEADER_SLOTS; i++) p = send(64, 1, n);
      wait_ingress_idle();
    end

    // multi-chunk packets for the south clusters go through what is left
    for (int n = 4; n < CLUSTERS; n++) begin
      answer_delay_max[n] = 30;
      answer_in_order[n] = 1'b0;
    end
    rewrite_pct = 40;
    drop_pct = 10;
    for (int i = 0; i < 60; i++) begin
      p = send(urange(300, 3000), 0, 4 + i % 4);
    end
    wait_ingress_idle();

    // the south clusters hold too, and cluster 4 circulates through the last chunks
    for (int n = 5; n < CLUSTERS; n++) answer_budget[n] = 0;
    for (int i = 0; i < 200; i++) begin
      p = send(urange(700, 2000), 0, 5 + i % 3);
    end
    wait_ingress_idle();
    for (int i = 0; i < 40; i++) begin
      p = send(64 + 3 * 256, 0, 4);
      if (i % 4 == 3) begin
        wait_ingress_idle();
        wait_cycles(urange(0, 40));
      end
    end
    wait_ingress_idle();
  endtask

  // Line-rate 65-byte packets to random clusters that answer out of order
  task automatic random_egress_rate();
    packet p;
    int unsigned count;
    int unsigned first;
    int unsigned last;
    int unsigned drops;
    int unsigned unaccounted;
    real egress_rate;

    count = 1200;
    clusters_random(100, 16);
    rx_gap_pct = 0;
    drop_pct = 0;
    rewrite_pct = 0;
    tm_ready_pct = 100;
    tm_edge_stalls = 1'b0;
    tm_stall_period = 0;
    ingress_log.delete();
    egress_end_cycles.delete();
    log_ingress = 1'b1;
    for (int i = 0; i < count; i++) p = send(65, 0, urange(0, CLUSTERS - 1));
    wait_ingress_idle();
    log_ingress = 1'b0;
    drain(20000);
    settle_scoreboard();

    drops = 0;
    unaccounted = 0;
    foreach (ingress_log[i]) begin
      if (ingress_log[i].state == PKT_INGRESS_DROPPED) drops++;
      else if (ingress_log[i].state != PKT_TRANSMITTED) unaccounted++;
    end
    if (ingress_log.size() != count) fail($sformatf("%0d of %0d random-destination packets entered", ingress_log.size(), count));
    if (unaccounted > 0) fail($sformatf("%0d random-destination packets neither left nor were dropped at ingress", unaccounted));
    if (egress_end_cycles.size() != count - drops)
      fail($sformatf("%0d random-destination packets left, expected %0d", egress_end_cycles.size(), count - drops));

    // steady window over the middle half of the packets that left
    first = egress_end_cycles.size() / 4;
    last = 3 * egress_end_cycles.size() / 4;
    if (last <= first) begin
      fail($sformatf("only %0d random-destination packets left the block", egress_end_cycles.size()));
    end else begin
      egress_rate = real'(egress_end_cycles[last] - egress_end_cycles[first]) / real'(last - first);
      $display("FIGURE random_egress_cycles_per_packet %0.3f", egress_rate);
    end
    $display("FIGURE random_egress_drops %0d", drops);
    ingress_log.delete();
  endtask

  // Back-pressure from the traffic manager
  task automatic test_stalls();
    packet p;
    random_egress_rate();

    clusters_random(90, 40);
    rewrite_pct = 40;
    drop_pct = 10;
    tm_ready_pct = 60;
    tm_edge_stalls = 1'b1;
    tm_stall_period = 1500;
    tm_stall_length = 300;
    for (int i = 0; i < 150; i++) begin
      if (i % 30 == 29) p = send(9216, urange(0, 3), urange(0, CLUSTERS - 1));
      else if (i % 3 == 0) p = send(urange(1, 64), urange(0, 3), urange(0, CLUSTERS - 1));
      else p = send(urange(65, 1600), urange(0, 3), urange(0, CLUSTERS - 1));
    end
    wait_ingress_idle();
    wait_cycles(2000);
    tm_stall_period = 0;
    tm_ready_pct = 100;
    tm_edge_stalls = 1'b1;
    for (int i = 0; i < 40; i++) p = send(urange(60, 200), 0, urange(0, CLUSTERS - 1));
  endtask

  // Each reset alone in mid-traffic, and an access right after each
  task automatic test_resets();
    packet p;
    packet first_after;
    logic [31:0] value;
    bit error;
    longint unsigned ready_cycle;

    set_hlen(2, 20);
    clusters_random(90, 60);
    rewrite_pct = 30;
    drop_pct = 10;

    // presetn, with an access in flight
    burst(100, 600, 6, 1'b1);
    wait_cycles(150);
    fork
      apb_access(1'b0, REG_ID, '0, value, error);
      begin
        repeat (2) @(posedge pclk);
        presetn <= 1'b0;
        apb_abort = 1'b1;
      end
    join
    apb_abort = 1'b0;
    repeat (3) @(posedge pclk);
    presetn <= 1'b1;
    apb_access(1'b0, REG_CLASS_HLEN + 12'd8, '0, value, error, 1'b1);
    if (error !== 1'b0 || value !== 32'd20)
      fail($sformatf("first APB access after presetn: CLASS_HLEN[2] %h, pslverr %b (expected 00000014, 0)", value, error));

    // trst_n with BYPASS selected
    tap_shift_ir(IR_BYPASS);
    @(negedge tck);
    trst_n <= 1'b0;
    repeat (2) @(negedge tck);
    trst_n <= 1'b1;
    tms <= 1'b0;
    tap_at_reset = 1'b0;
    tap_expect_idcode("in the first scan after trst_n");
    wait_ingress_idle();

    // rst_n with traffic inside, cluster 6 idle and cluster 7 holding every
    // one of its entries, so that its header list is empty when it reloads
    answer_budget[7] = 0;
    for (int i = 0; i < HEADER_SLOTS; i++) p = send(65, 0, 7);
    burst(100, 600, 6, 1'b0);
    wait_cycles(200);
    @(negedge clk);
    rst_n <= 1'b0;
    fork
      apb_read_near_reset(REG_CLASS_HLEN + 12'd8, 32'd20, HLEN_DEFAULT, "CLASS_HLEN[2] read as rst_n falls");
      begin
        wait_cycles(8);
        mac_queue.delete();
        mac_current = null;
        first_after = send(200, 2, 6);
        first_after.must_admit = 1'b1;
        p = send(130, 2, 7);
        p.must_admit = 1'b1;
        answer_delay_max[6] = 0;
        answer_delay_max[7] = 0;
      end
    join
    wait_apb_reset_seen();
    apb_expect_error(1'b0, REG_ID, '0, "APB read while rst_n is low");
    apb_expect_error(1'b1, REG_CLASS_HLEN + 12'd8, 32'd40, "APB write while rst_n is low");
    @(negedge clk);
    rst_n <= 1'b1;
    wait_core_ready();
    ready_cycle = cycle;
    wait_cycles(2);
    $display("packet %0d held through rst_n, first beat taken at cycle %0d, s_axis_tready high from cycle %0d",
             first_after.id, first_after.first_cycle, ready_cycle);
    if (first_after.state == PKT_QUEUED || first_after.first_cycle != ready_cycle)
      fail($sformatf("first beat after rst_n taken at cycle %0d, s_axis_tready rose at %0d", first_after.first_cycle, ready_cycle));
    wait_apb_reset_gone();
    apb_access(1'b0, REG_CLASS_HLEN + 12'd8, '0, value, error, 1'b1);
    if (error !== 1'b0 || value !== HLEN_DEFAULT)
      fail($sformatf("first APB access after rst_n: CLASS_HLEN[2] %h, pslverr %b (expected %h, 0)", value, error, HLEN_DEFAULT));
    apb_expect(REG_RESERVE, RESERVE_DEFAULT, "RESERVE after rst_n");
    drain(20000);
    settle_scoreboard();

    // every header slot is free after the reset, also in cluster 7
    for (int i = 0; i < 10; i++) begin
      p = send(urange(65, 600), 0, 7);
      p.must_admit = 1'b1;
    end
    drain(20000);
    settle_scoreboard();
    answer_budget[6] = 0;
    answer_budget[7] = 0;
    for (int n = 6; n < CLUSTERS; n++) begin
      for (int i = 0; i < 65; i++) begin
        p = send(65, 0, n);
        p.must_admit = i < HEADER_SLOTS;
        p.must_drop = i >= HEADER_SLOTS;
      end
    end
    wait_ingress_idle();
    wait_cycles(100);
  endtask

  // MBIST from APB and from the TAP in mid-traffic, and a planted fault
  task automatic test_mbist();
    logic [31:0] status;
    logic [17:0] tap_status;
    bit error;
    packet p;
    packet held;
    packet early;
    packet undelivered;
    packet stopped [$];
    packet after [$];
    longint unsigned start;
    longint unsigned released;
    int unsigned waited;
    int unsigned cluster;
    bit reported;

    clusters_random(90, 80);
    rewrite_pct = 30;
    drop_pct = 10;
    log_ingress = 1'b1;

    // from APB
    burst(120, 1500, CLUSTERS, 1'b0);
    wait_cycles(200);
    apb_write(REG_MBIST_CTRL, 32'd1);
    wait_mbist(status);
    check_mbist_status(status, 8'h00, "after a start from APB");
    wait_ingress_idle();
    burst(30, 1500, CLUSTERS, 1'b1);
    wait_ingress_idle();

    // from the TAP; a second start while busy is ignored
    burst(80, 1500, CLUSTERS, 1'b0);
    wait_cycles(100);
    tap_start_mbist();
    apb_read(REG_MBIST_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1) fail($sformatf("MBIST_STATUS %h after a start from the TAP, busy expected", status));
    apb_write(REG_MBIST_CTRL, 32'd1);
    wait_mbist(status);
    check_mbist_status(status, 8'h00, "after a start from the TAP");
    wait_cycles(600);
    apb_read(REG_MBIST_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b0) fail("a start written while MBIST was busy started a second test");
    wait_ingress_idle();
    burst(30, 1500, CLUSTERS, 1'b1);
    drain(20000);

    // The compare ORs a read word that should be zero and ANDs one that
    // should be all ones, so faults of both values are planted, one test
    // each and each in its own slice.
    mbist_with_fault("u_slice3.*g_stripe[2].u_stripe_ram", 5, 3, 1'b1, 8'h08, "with a stripe bit stuck at 1 in slice 3", 1'b1);
    mbist_with_fault("u_slice0.*g_stripe[1].u_stripe_ram", 130, 100, 1'b0, 8'h01, "with a stripe bit stuck at 0 in slice 0", 1'b0);
    mbist_with_fault("u_slice6.*g_header[2].u_header_ram", 63, 200, 1'b0, 8'h40, "with a header bit stuck at 0 in slice 6", 1'b0);
    mbist_with_fault("u_slice5.*u_ring_ram", 77, 40, 1'b1, 8'h20, "with a ring bit stuck at 1 in slice 5", 1'b0);

    // rst_n clears the status, and the TAP reads zero meanwhile
    @(negedge clk);
    rst_n <= 1'b0;
    fork
      begin
        wait_cycles(10);
        tap_read_status(tap_status);
        if (tap_status !== '0) fail($sformatf("MBIST_STATUS through the TAP %h while rst_n is low", tap_status));
      end
      begin
        wait_apb_reset_seen();
        apb_expect_error(1'b0, REG_MBIST_STATUS, '0, "APB read of MBIST_STATUS while rst_n is low");
      end
    join
    @(negedge clk);
    rst_n <= 1'b1;
    wait_core_ready();
    wait_apb_reset_gone();
    apb_access(1'b0, REG_MBIST_STATUS, '0, status, error, 1'b1);
    if (error !== 1'b0 || status !== 32'd0)
      fail($sformatf("first APB access after rst_n: MBIST_STATUS %h, pslverr %b (expected 00000000, 0)", status, error));

    // A start from the TAP, then a short rst_n pulse that ends while the
    // start pulse is still high in the core. The reset stops that test, and
    // the same pulse must not begin another one.
    tap_start_mbist();
    wait_cycles(8);
    @(negedge clk);
    rst_n <= 1'b0;
    wait_cycles(8);
    @(negedge clk);
    rst_n <= 1'b1;
    wait_core_ready();
    wait_apb_reset_gone();
    apb_access(1'b0, REG_MBIST_STATUS, '0, status, error, 1'b1);
    if (error !== 1'b0 || status !== 32'd0)
      fail($sformatf("MBIST_STATUS %h, pslverr %b after a TAP start cut short by rst_n (expected 00000000, 0)", status, error));
    burst(30, 1500, CLUSTERS, 1'b1);
    drain(20000);
    settle_scoreboard();

    // A start from APB while cluster 2 holds the completion of a delivered
    // entry, cluster 5 holds one for a while and cluster 6 has not yet
    // taken its entry. Status reads zero here since the rst_n above.
    clusters_prompt();
    drop_pct = 0;
    rewrite_pct = 100;
    rewrite_same_length = 1'b0;
    answer_budget[2] = 0;
    answer_budget[5] = 0;
    tx_ready_pct[6] = 0;
    held = send(300, 0, 2);
    held.must_admit = 1'b1;
    early = send(200, 0, 5);
    early.must_admit = 1'b1;
    undelivered = send(150, 0, 6);
    undelivered.must_admit = 1'b1;
    wait_ingress_idle();
    waited = 0;
    while ((held.state != PKT_DELIVERED || early.state != PKT_DELIVERED) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (held.state != PKT_DELIVERED || early.state != PKT_DELIVERED || undelivered.state != PKT_SENT)
      fail($sformatf("before the start: packets %0d, %0d and %0d in states %s, %s and %s, expected delivered, delivered and sent",
                     held.id, early.id, undelivered.id, held.state.name(), early.state.name(), undelivered.state.name()));

    apb_write(REG_MBIST_CTRL, 32'd1);
    start = cycle;
    apb_expect(REG_MBIST_STATUS, 32'h0001_0000, "MBIST_STATUS after a start with completions outstanding");

    // admission stops, while the cluster and egress ports stay open
    stopped.delete();
    for (int n = 0; n < CLUSTERS; n++) begin
      p = send(urange(1, 600), 0, n);
      p.must_drop = 1'b1;
      stopped.push_back(p);
    end
    wait_ingress_idle();
    tx_ready_pct[6] = 100;
    answer_budget[5] = -1;
    waited = 0;
    while ((early.state != PKT_TRANSMITTED || undelivered.state != PKT_TRANSMITTED) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (early.state != PKT_TRANSMITTED || undelivered.state != PKT_TRANSMITTED)
      fail($sformatf("packets %0d and %0d in states %s and %s %0d cycles after the start, expected both transmitted",
                     early.id, undelivered.id, early.state.name(), undelivered.state.name(), cycle - start));
    for (int n = 0; n < CLUSTERS; n++) begin
      p = send(urange(1, 600), 0, n);
      p.must_drop = 1'b1;
      stopped.push_back(p);
    end
    wait_ingress_idle();

    // The hold lasts twice as long as a whole test (about 2,800 cycles), so
    // a test that started early would show its done bits.
    reported = 1'b0;
    while (cycle - start < 6000) begin
      apb_read(REG_MBIST_STATUS, status);
      if (status !== 32'h0001_0000 && !reported) begin
        fail($sformatf("MBIST_STATUS %h %0d cycles after the start with a completion held, expected 00010000",
                       status, cycle - start));
        reported = 1'b1;
      end
    end
    if (held.state != PKT_DELIVERED)
      fail($sformatf("%s in state %s while its completion was held", held.describe(), held.state.name()));

    // release it, then the test runs
    answer_budget[2] = -1;
    released = cycle;
    waited = 0;
    while (held.state != PKT_TRANSMITTED && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (held.state != PKT_TRANSMITTED)
      fail($sformatf("%s in state %s %0d cycles after its completion was released",
                     held.describe(), held.state.name(), waited));
    wait_mbist(status);
    check_mbist_status(status, 8'h00, "after a start with a completion held");
    $display("MBIST started at cycle %0d, held completion released at cycle %0d, test finished by cycle %0d",
             start, released, cycle);
    wait_ingress_idle();
    settle_scoreboard();
    foreach (stopped[i]) begin
      if (stopped[i].state != PKT_INGRESS_DROPPED)
        fail($sformatf("%s in state %s, expected dropped at ingress while MBIST waited",
                       stopped[i].describe(), stopped[i].state.name()));
    end

    // A stale completion would send one of these before the cluster answers
    answer_budget[2] = 0;
    after.delete();
    for (int i = 0; i < HEADER_SLOTS; i++) begin
      p = send(65, 0, 2);
      p.must_admit = 1'b1;
      after.push_back(p);
    end
    for (int i = 0; i < 30; i++) begin
      cluster = urange(0, CLUSTERS - 2);
      p = send(random_length(1500), urange(0, CLASSES - 1), (cluster >= 2) ? cluster + 1 : cluster);
      p.must_admit = 1'b1;
    end
    wait_ingress_idle();
    wait_cycles(300);
    foreach (after[i]) begin
      if (after[i].state != PKT_DELIVERED)
        fail($sformatf("%s in state %s before cluster 2 answered it", after[i].describe(), after[i].state.name()));
    end
    answer_budget[2] = -1;
  endtask

  // TAP instructions and the APB register map
  task automatic test_tap();
    logic [63:0] value;
    logic [63:0] pattern;
    logic [3:0] codes [5];
    logic [17:0] tap_status;
    packet p;

    // IDCODE is selected by trst_n and by five TMS ones
    tap_idle();
    tap_expect_idcode("after trst_n");
    tap_shift_ir(IR_BYPASS);
    tap_reset_by_tms();
    tap_expect_idcode("after a reset by TMS");
    tap_shift_ir(IR_IDCODE);
    tap_expect_idcode("with IDCODE loaded");

    // scans through Pause-IR and Pause-DR
    tap_shift_ir(IR_BYPASS);
    tap_scan_paused(1'b1, 4, 2, 64'(IR_IDCODE), value);
    if (value[3:0] !== IR_CAPTURE) fail($sformatf("TAP IR captured %b in a paused scan, expected %b", value[3:0], IR_CAPTURE));
    tap_scan_paused(1'b0, 32, 13, 64'hFFFF_FFFF, value);
    if (value[31:0] !== IDCODE) fail($sformatf("IDCODE %h in a scan paused after 13 bits, expected %h", value[31:0], IDCODE));

    // BYPASS and every unlisted code: one-bit delay that captures 0
    codes = '{IR_BYPASS, 4'b0000, 4'b0111, 4'b1000, 4'b0100};
    foreach (codes[i]) begin
      tap_shift_ir(codes[i]);
      pattern = {rand32(), rand32()};
      tap_shift_dr(24, pattern, value);
      if (value[23:0] !== {pattern[22:0], 1'b0})
        fail($sformatf("IR %b: 24 bits out %h for %h in, expected %h", codes[i], value[23:0], pattern[23:0], {pattern[22:0], 1'b0}));
    end
    tap_read_status(tap_status);
    if (tap_status !== '0) fail($sformatf("MBIST_STATUS through the TAP %h before any test", tap_status));

    // reset values
    apb_expect(REG_ID, BLOCK_ID, "ID");
    apb_expect(REG_RESERVE, RESERVE_DEFAULT, "RESERVE after reset");
    apb_expect(REG_MBIST_STATUS, 32'd0, "MBIST_STATUS after reset");
    for (int c = 0; c < CLASSES; c++) apb_expect(REG_CLASS_HLEN + 12'(4 * c), HLEN_DEFAULT, $sformatf("CLASS_HLEN[%0d] after reset", c));
    check_counters("after reset");

    // writes, illegal values and unlisted addresses
    set_reserve(17);
    apb_expect(REG_RESERVE, 17, "RESERVE after a write");
    set_hlen(5, 100);
    set_hlen(9, 4);
    set_hlen(12, 128);
    apb_expect(REG_CLASS_HLEN + 12'd20, 100, "CLASS_HLEN[5] after a write");
    apb_expect_error(1'b1, REG_RESERVE, 32'd0, "RESERVE written with 0");
    apb_expect_error(1'b1, REG_RESERVE, 32'd64, "RESERVE written with 64");
    apb_expect(REG_RESERVE, 17, "RESERVE after illegal writes");
    apb_expect_error(1'b1, REG_CLASS_HLEN + 12'd20, 32'd0, "CLASS_HLEN written with 0");
    apb_expect_error(1'b1, REG_CLASS_HLEN + 12'd20, 32'd3, "CLASS_HLEN written with 3");
    apb_expect_error(1'b1, REG_CLASS_HLEN + 12'd20, 32'd6, "CLASS_HLEN written with 6");
    apb_expect_error(1'b1, REG_CLASS_HLEN + 12'd20, 32'd132, "CLASS_HLEN written with 132");
    apb_expect(REG_CLASS_HLEN + 12'd20, 100, "CLASS_HLEN[5] after illegal writes");
    apb_expect_error(1'b1, REG_ID, 32'h1234_5678, "write to ID");
    apb_expect_error(1'b1, REG_MBIST_STATUS, 32'hFFFF_FFFF, "write to MBIST_STATUS");
    apb_expect_error(1'b0, 12'h01C, '0, "read of unlisted 0x01C");
    apb_expect_error(1'b0, 12'h100, '0, "read of unlisted 0x100");
    apb_expect_error(1'b1, 12'hFFC, 32'd1, "write to unlisted 0xFFC");
    apb_expect(REG_ID, BLOCK_ID, "ID after a write");

    // traffic through the new settings, then clear on write
    clusters_random(90, 30);
    rewrite_pct = 50;
    drop_pct = 20;
    for (int i = 0; i < 48; i++) begin
      p = send((i % 4 == 3) ? 64 + 17 * 256 + urange(1, 500) : urange(1, 300), (i % 3 == 0) ? 5 : ((i % 3 == 1) ? 9 : 12), urange(0, CLUSTERS - 1));
      p.must_admit = 1'b1;
    end
    drain(20000);
    settle_scoreboard();
    check_counters("after traffic");
    clear_counters();
    check_counters("after clearing");
  endtask

  // Seeded mix of everything
  task automatic test_random();
    packet p;
    int unsigned phases;
    phases = 4;
    void'($value$plusargs("phases=%d", phases));
    for (int phase = 0; phase < phases; phase++) begin
      wait_ingress_idle();
      if (chance(50)) set_reserve(urange(20, 63));
      for (int c = 0; c < CLASSES; c++) if (chance(30)) set_hlen(c, 4 * urange(1, 32));
      clusters_random(urange(30, 100), urange(0, 300));
      drop_pct = urange(0, 40);
      rewrite_pct = urange(0, 100);
      rewrite_same_length = chance(20);
      tm_ready_pct = urange(40, 100);
      tm_edge_stalls = chance(50);
      tm_stall_period = chance(30) ? urange(500, 1500) : 0;
      tm_stall_length = urange(50, 300);
      if (chance(40)) answer_budget[urange(0, CLUSTERS - 1)] = urange(0, 20);
      for (int i = 0; i < 60; i++) begin
        p = send(random_length(MAX_LENGTH), urange(0, CLASSES - 1), chance(25) ? 3 : urange(0, CLUSTERS - 1));
      end
    end
    wait_ingress_idle();
    tm_stall_period = 0;
  endtask

  // Admission counters of one cluster against the scoreboard
  task automatic check_cluster_counts(input int unsigned n, input string when);
    logic [31:0] admitted;
    logic [31:0] dropped;
    apb_read(REG_ADMIT_CNT + 12'(4 * n), admitted);
    apb_read(REG_DROP_CNT + 12'(4 * n), dropped);
    if (admitted !== tally_admit[n] || dropped !== tally_drop[n])
      fail($sformatf("%s: ADMIT_CNT[%0d] %0d and DROP_CNT[%0d] %0d, but cluster %0d received %0d and %0d never reached it",
                     when, n, admitted, n, dropped, n, tally_admit[n], tally_drop[n]));
  endtask

  // Whatever cluster n has not received once it is empty was dropped at
  // ingress. The other clusters may still hold their entries.
  task automatic settle_cluster(input int unsigned n, input int unsigned limit);
    packet p;
    wait_ingress_idle();
    wait_cycles(100);
    wait_left(n, limit);
    wait_cycles(100);
    wait_left(n, limit);
    while (sent_queue[n].size() > 0) begin
      p = sent_queue[n].pop_front();
      p.state = PKT_INGRESS_DROPPED;
      tally_drop[n]++;
      total_ingress_dropped++;
      if (p.must_admit) fail($sformatf("%s was dropped at ingress with resources free", p.describe()));
    end
  endtask

  // Cycle in which each watched packet left the block
  packet           watched [$];
  longint unsigned watched_left [int unsigned];

  always @(posedge clk) begin
    foreach (watched[i]) begin
      if (watched[i].state == PKT_TRANSMITTED && !watched_left.exists(watched[i].id)) watched_left[watched[i].id] = cycle;
    end
  end

  // Free chunks in all and in the south row. Only a packet's first chunk is
  // bound to the row opposite its header, so the south count is kept as a
  // range, which every admission and drop narrows.
  localparam int unsigned ROW_CHUNKS = TOTAL_CHUNKS / 2;

  int unsigned free_chunks = TOTAL_CHUNKS;
  int unsigned south_low = ROW_CHUNKS;
  int unsigned south_high = ROW_CHUNKS;

  function automatic void rows_reset();
    free_chunks = TOTAL_CHUNKS;
    south_low = ROW_CHUNKS;
    south_high = ROW_CHUNKS;
  endfunction

  function automatic void rows_limit();
    if (south_high > free_chunks) south_high = free_chunks;
    if (south_high > ROW_CHUNKS) south_high = ROW_CHUNKS;
    if (free_chunks > ROW_CHUNKS && south_low < free_chunks - ROW_CHUNKS) south_low = free_chunks - ROW_CHUNKS;
  endfunction

  // Judge one packet with the block quiet and no cluster answering, so
  // that every chunk taken so far is still held.
  function automatic void judge_admission(packet p, int unsigned reserve, string what, inout int unsigned wrong);
    bit admitted;
    bit north_header;
    bit slots_full;
    int unsigned chunks;
    int unsigned opposite_low;
    int unsigned opposite_high;
    string row;

    admitted = p.state == PKT_DELIVERED;
    north_header = p.cluster < 4;
    row = north_header ? "south" : "north";
    chunks = chunks_of(p.pay_len);
    slots_full = pending[p.cluster].size() - admitted >= HEADER_SLOTS;
    opposite_low = north_header ? south_low : free_chunks - south_high;
    opposite_high = north_header ? south_high : free_chunks - south_low;

    if (admitted) begin
      if (slots_full || free_chunks < reserve || (chunks > 0 && opposite_high == 0)) begin
        wrong++;
        fail($sformatf("%s: %s admitted with %0d chunks free (at most %0d in the %s row), RESERVE %0d",
                       what, p.describe(), free_chunks, opposite_high, row, reserve));
      end
      if (chunks == 0) return;
      if (north_header) begin
        if (south_low == 0) south_low = 1;
        south_low = (south_low > chunks) ? south_low - chunks : 0;
        if (south_high > 0) south_high--;
      end else begin
        if (south_high + 1 > free_chunks) south_high = (free_chunks > 0) ? free_chunks - 1 : 0;
        south_low = (south_low > chunks - 1) ? south_low - (chunks - 1) : 0;
      end
      free_chunks = (free_chunks > chunks) ? free_chunks - chunks : 0;
    end else if (!slots_full && free_chunks >= reserve && chunks > 0) begin
      if (opposite_low > 0) begin
        wrong++;
        fail($sformatf("%s: %s dropped with %0d chunks free, at least %0d of them in the %s row opposite its header, RESERVE %0d",
                       what, p.describe(), free_chunks, opposite_low, row, reserve));
      end else if (north_header) begin
        south_high = 0;
      end else begin
        south_low = free_chunks;
      end
    end
    rows_limit();
  endfunction

  // One packet after the last has been taken and a quiet gap
  task automatic send_judged(input int unsigned length, input int unsigned cluster, input int unsigned reserve,
                             input int unsigned gap, input string what, inout int unsigned wrong, inout int unsigned admitted);
    packet p;
    int unsigned waited;
    p = send(length, 0, cluster);
    wait_ingress_idle();
    waited = 0;
    while (p.state == PKT_SENT && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited < gap) wait_cycles(gap - waited);
    if (p.state == PKT_DELIVERED) admitted++;
    judge_admission(p, reserve, what, wrong);
  endtask

  // Cycles before a packet's first beat whose first beats still have their
  // chunks in flight when it is judged
  localparam int unsigned IN_FLIGHT_CYCLES = 9;

  // Every chunk in north slice 3 after one-chunk packets of the south
  // clusters fill the north row and cluster 7 gives its own back
  task automatic test_first_chunk();
    packet p;
    packet probes [$];
    int unsigned rounds;
    int unsigned admitted;
    int unsigned dropped;
    int unsigned held;
    int unsigned slot_free_drops;
    int unsigned wrong;
    int unsigned accepted;
    int unsigned in_flight;

    clusters_prompt();
    drop_pct = 0;
    rewrite_pct = 0;
    set_reserve(1);
    set_hlen(1, 4);

    // north row filled by the south clusters
    for (int n = 0; n < CLUSTERS; n++) answer_budget[n] = 0;
    for (int i = 0; i < 4 * CHUNKS_PER_SLICE; i++) begin
      p = send(urange(65, 320), 0, 4 + i % 4);
      p.must_admit = 1'b1;
    end
    wait_ingress_idle();
    wait_cycles(200);
    for (int n = 4; n < CLUSTERS; n++) begin
      if (pending[n].size() != CHUNKS_PER_SLICE)
        fail($sformatf("cluster %0d holds %0d entries after the north row was filled, expected %0d",
                       n, pending[n].size(), CHUNKS_PER_SLICE));
    end

    // cluster 7 answers at once from here on
    answer_budget[7] = -1;
    wait_left(7, 3000);
    wait_cycles(50);

    // One-beat packets, one a cycle, put exactly one word into each row's
    // chain, so no queue backlog builds, and each opens one chunk, always in
    // north slice 3. The allocator sees a pop nine cycles after it, so at the
    // cycle after a packet's first beat the chunks of the packets whose first
    // beats came in the nine cycles before are still in flight. The packet
    // must be dropped exactly when eight of those were admitted.
    probes.delete();
    for (int i = 0; i < 40; i++) begin
      p = send(urange(5, 64), 1, 7);
      probes.push_back(p);
    end
    settle_cluster(7, 3000);
    admitted = 0;
    wrong = 0;
    foreach (probes[i]) begin
      in_flight = 0;
      for (int k = 0; k < i; k++) begin
        if (probes[k].state == PKT_TRANSMITTED && probes[k].first_cycle + IN_FLIGHT_CYCLES >= probes[i].first_cycle)
          in_flight++;
      end
      if (probes[i].state == PKT_TRANSMITTED) begin
        admitted++;
        if (in_flight >= 8) begin
          wrong++;
          fail($sformatf("%s admitted with %0d chunks of north slice 3 in flight", probes[i].describe(), in_flight));
        end
      end else if (probes[i].state == PKT_INGRESS_DROPPED) begin
        if (in_flight < 8) begin
          wrong++;
          fail($sformatf("%s dropped with %0d chunks of north slice 3 in flight and slots and queue room free",
                         probes[i].describe(), in_flight));
        end
      end else begin
        wrong++;
        fail($sformatf("%s in state %s after cluster 7 settled", probes[i].describe(), probes[i].state.name()));
      end
    end
    $display("one-beat packets into north slice 3: %0d of %0d admitted, %0d against the in-flight rule",
             admitted, probes.size(), wrong);
    check_cluster_counts(7, "after the one-beat packets");

    // Rounds of mixed one- and two-beat packets. Drops for header slots
    // and queue room depend on the rate, so only the outcome is checked.
    rounds = 4;
    void'($value$plusargs("rounds=%d", rounds));
    for (int round = 0; round < rounds; round++) begin
      probes.delete();
      for (int i = 0; i < 200; i++) begin
        p = send(chance(35) ? urange(69, 128) : urange(5, 64), 1, 7);
        probes.push_back(p);
      end
      watched = probes;
      settle_cluster(7, 5000);
      watched.delete();

      // A packet that left 16 cycles before a first beat has given its
      // slot back by then, so such drops had a slot and a north chunk.
      admitted = 0;
      dropped = 0;
      slot_free_drops = 0;
      foreach (probes[d]) begin
        if (probes[d].state == PKT_TRANSMITTED) admitted++;
        if (probes[d].state != PKT_INGRESS_DROPPED) continue;
        dropped++;
        held = 0;
        foreach (probes[a]) begin
          if (probes[a].state == PKT_TRANSMITTED && probes[a].first_cycle < probes[d].first_cycle
              && watched_left[probes[a].id] + 16 > probes[d].first_cycle) held++;
        end
        if (held < HEADER_SLOTS) slot_free_drops++;
      end
      watched_left.delete();
      $display("round %0d: %0d of %0d packets left, %0d dropped at ingress, %0d of them with a header slot free",
               round, admitted, probes.size(), dropped, slot_free_drops);
      check_cluster_counts(7, $sformatf("after round %0d", round));
    end

    // Every packet here has one chunk, so with cluster 7 holding the same
    // one-beat packets each row's free count is known exactly. The north
    // clusters must then fill every south chunk, and a first chunk that
    // went into the south row shows as a drop.
    answer_budget[7] = 0;
    for (int i = 0; i < 40; i++) p = send(urange(5, 64), 1, 7);
    wait_ingress_idle();
    wait_cycles(200);
    admitted = pending[7].size();
    rows_reset();
    free_chunks = TOTAL_CHUNKS - 3 * CHUNKS_PER_SLICE - admitted;
    rows_limit();
    wrong = 0;
    accepted = 0;
    for (int i = 0; i < ROW_CHUNKS; i++) send_judged(urange(65, 320), i % 4, 1, 10, "south row census", wrong, accepted);
    $display("south row census: %0d of %0d one-chunk packets admitted after cluster 7 took %0d of 40 one-beat packets",
             accepted, ROW_CHUNKS, admitted);
    set_hlen(1, HLEN_DEFAULT);
    set_reserve(RESERVE_DEFAULT);
  endtask

  task automatic test_reserve_floor();
    int unsigned order [8];
    int unsigned wrong;
    int unsigned admitted;

    clusters_prompt();
    drop_pct = 0;
    rewrite_pct = 0;
    rows_reset();

    // three chunks each take 504 of 512 chunks
    set_reserve(3);
    for (int n = 0; n < CLUSTERS; n++) answer_budget[n] = 0;
    wrong = 0;
    admitted = 0;
    for (int i = 0; i < 168; i++) send_judged(urange(577, 832), i % CLUSTERS, 3, 20, "RESERVE 3 fill", wrong, admitted);
    $display("RESERVE 3: %0d of 168 three-chunk packets admitted, %0d chunks free, %0d to %0d of them south",
             admitted, free_chunks, south_low, south_high);

    // one-chunk packets alternating between the rows
    order = '{0, 3, 6, 1, 4, 7, 2, 5};
    admitted = 0;
    foreach (order[i]) send_judged(urange(65, 265), order[i], 3, 40, "RESERVE 3", wrong, admitted);
    $display("RESERVE 3: %0d of 8 one-chunk packets admitted, %0d chunks free, %0d judged against the rule",
             admitted, free_chunks, wrong);
    drain(20000);
    settle_scoreboard();

    // south row filled, then the north row to its last chunk
    rows_reset();
    set_reserve(1);
    for (int n = 0; n < CLUSTERS; n++) answer_budget[n] = 0;
    wrong = 0;
    admitted = 0;
    for (int i = 0; i < 2 * ROW_CHUNKS; i++) send_judged(urange(65, 265), (i < ROW_CHUNKS) ? i % 4 : 4 + i % 4, 1, 20, "RESERVE 1", wrong, admitted);
    $display("RESERVE 1: %0d of %0d one-chunk packets admitted, %0d chunks free, %0d judged against the rule",
             admitted, 2 * ROW_CHUNKS, free_chunks, wrong);
    drain(40000);
    settle_scoreboard();
    set_reserve(RESERVE_DEFAULT);
  endtask

  // Two-beat packets to random clusters with a fixed idle gap, sent until
  // traffic_on falls. Each packet waits for the last beat of the one before.
  bit traffic_on = 1'b0;
  bit traffic_done = 1'b1;

  task automatic paced_traffic(input int unsigned gap);
    packet p;
    traffic_done = 1'b0;
    while (traffic_on) begin
      p = send(urange(65, 128), 0, urange(0, CLUSTERS - 1));
      do @(negedge clk); while (p.last_cycle == 0);
      repeat (gap - 1) @(negedge clk);
    end
    traffic_done = 1'b1;
  endtask

  // The rings drain in a few hundred cycles at this load and March C- takes
  // 2,560 cycles on the payload macros. 440 cycles more cover the start,
  // the reinitialization and the polling.
  localparam int unsigned MBIST_DRAIN_CYCLES = 500;
  localparam int unsigned MARCH_CYCLES = 2560;
  localparam int unsigned MBIST_BOUND = MBIST_DRAIN_CYCLES + MARCH_CYCLES + 440;

  task automatic mbist_under_traffic(input int unsigned gap);
    logic [31:0] status;
    longint unsigned start;
    longint unsigned written;
    longint unsigned read_start;
    longint unsigned last_busy;
    longint unsigned idle_from;
    longint unsigned stopped;
    int unsigned early_packets;
    int unsigned held_packets;
    int unsigned late_packets;
    int unsigned wrong;
    bit busy_seen;

    clusters_prompt();
    for (int n = 0; n < CLUSTERS; n++) answer_delay_max[n] = 2;
    drop_pct = 0;
    rewrite_pct = 0;
    tm_ready_pct = 100;
    ingress_log.delete();
    log_ingress = 1'b1;
    traffic_on = 1'b1;
    fork
      paced_traffic(gap);
    join_none
    wait_cycles(300);

    // start, then poll until the test ends or the bound passes
    start = cycle;
    apb_write(REG_MBIST_CTRL, 32'd1);
    written = cycle;
    busy_seen = 1'b0;
    last_busy = written;
    do begin
      read_start = cycle;
      apb_read(REG_MBIST_STATUS, status);
      check_mbist_progress(status);
      if (status[STATUS_BUSY] === 1'b1) begin
        busy_seen = 1'b1;
        last_busy = read_start;
      end
    end while ((status[STATUS_BUSY] === 1'b1 || !busy_seen) && cycle - start < MBIST_BOUND);
    idle_from = cycle;
    if (!busy_seen) fail($sformatf("MBIST_STATUS %h, never busy after the start with an idle gap of %0d", status, gap));

    // Past the bound the stream pauses until the test ends, so that the
    // rest of the case still runs.
    if (status[STATUS_BUSY] !== 1'b0) begin
      fail($sformatf("MBIST_STATUS %h %0d cycles after the start with packets every %0d cycles, expected done within %0d",
                     status, cycle - start, gap + 2, MBIST_BOUND));
      traffic_on = 1'b0;
      while (!traffic_done) @(posedge clk);
      stopped = cycle;
      do begin
        read_start = cycle;
        apb_read(REG_MBIST_STATUS, status);
        check_mbist_progress(status);
        if (status[STATUS_BUSY] === 1'b1) last_busy = read_start;
      end while (status[STATUS_BUSY] === 1'b1 && cycle - stopped < 20000);
      idle_from = cycle;
      $display("MBIST with an idle gap of %0d: traffic paused %0d cycles after the start, test ended %0d cycles later",
               gap, stopped - start, cycle - stopped);
      traffic_on = 1'b1;
      fork
        paced_traffic(gap);
      join_none
    end else begin
      $display("MBIST with an idle gap of %0d ended within %0d cycles of the start", gap, cycle - start);
    end
    check_mbist_status(status, 8'h00, $sformatf("after a start under traffic with an idle gap of %0d", gap), 1'b0);

    // traffic goes on after the test
    wait_cycles(1000);
    traffic_on = 1'b0;
    while (!traffic_done) @(posedge clk);
    log_ingress = 1'b0;
    drain(20000);
    settle_scoreboard();

    // Packets that began between the write and the last busy read must
    // be dropped, and those before the start or after the end must leave.
    early_packets = 0;
    held_packets = 0;
    late_packets = 0;
    wrong = 0;
    foreach (ingress_log[i]) begin
      if (ingress_log[i].first_cycle < start || ingress_log[i].first_cycle > idle_from) begin
        if (ingress_log[i].first_cycle < start) early_packets++;
        else late_packets++;
        if (ingress_log[i].state != PKT_TRANSMITTED) begin
          wrong++;
          if (wrong <= 5)
            fail($sformatf("%s, first beat at cycle %0d, in state %s, expected transmitted (MBIST from %0d to %0d)",
                           ingress_log[i].describe(), ingress_log[i].first_cycle, ingress_log[i].state.name(),
                           start, idle_from));
        end
      end else if (ingress_log[i].first_cycle > written && ingress_log[i].first_cycle < last_busy) begin
        held_packets++;
        if (ingress_log[i].state != PKT_INGRESS_DROPPED) begin
          wrong++;
          if (wrong <= 5)
            fail($sformatf("%s, first beat at cycle %0d, in state %s while MBIST was busy (%0d to %0d)",
                           ingress_log[i].describe(), ingress_log[i].first_cycle, ingress_log[i].state.name(),
                           written, last_busy));
        end
      end
    end
    $display("idle gap %0d: %0d packets before the start, %0d while MBIST was busy, %0d after it, %0d in the wrong state",
             gap, early_packets, held_packets, late_packets, wrong);
    if (late_packets == 0) fail($sformatf("no packet followed MBIST with an idle gap of %0d", gap));
    check_counters($sformatf("after MBIST under traffic with an idle gap of %0d", gap));
    ingress_log.delete();
  endtask

  task automatic test_mbist_traffic();
    mbist_under_traffic(1);
    mbist_under_traffic(2);
  endtask

  // Watchdog, restarted for every case of a list
  realtime case_start = 0.0;
  string   case_name = "";

  initial begin
    int unsigned limit_us;
    limit_us = 200;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    do #(case_start + limit_us * 1000.0 - $realtime); while ($realtime < case_start + limit_us * 1000.0);
    $display("BENCH FAIL watchdog: run %s still going after %0d us in case %s (cycle %0d)", test_name, limit_us, case_name, cycle);
    $error("run %s hung", test_name);
    $finish;
  end

  // Core reset around APB writes. A write of RESERVE starts, rst_n falls 0 to
  // 40 clk cycles into it and is released later. An answer given from the
  // third pclk edge after the assertion until s_axis_tready rises must carry
  // pslverr, one given after the third edge after that rise must not, and
  // either is allowed in between. RESERVE then shows the write only if it
  // was answered without pslverr after the core came out of reset.
  realtime pclk_rise_time = 0.0;
  realtime clk_rise_time = 0.0;

  always @(posedge pclk) pclk_rise_time = $realtime;

  always @(posedge clk) clk_rise_time = $realtime;

  task automatic test_apb_reset();
    logic [31:0] value;
    bit error;
    int unsigned written;
    int unsigned hold_cycles;
    real delay;
    realtime assert_time;
    realtime answer_time;
    longint unsigned answer_edge;
    longint unsigned first_error_edge;
    longint unsigned first_normal_edge;
    bit after_ready;
    logic [31:0] expected;
    int unsigned in_window;
    int unsigned answered_error;

    in_window = 0;
    answered_error = 0;
    for (int trial = 0; trial < 80; trial++) begin
      written = urange(1, 35);
      delay = clk_period * real'(urange(0, 4000)) / 100.0;
      hold_cycles = urange(20, 120);

      @(posedge pclk);
      fork
        begin
          apb_access(1'b1, REG_RESERVE, written, value, error, 1'b1);
          answer_edge = pclk_count;
          answer_time = $realtime;
        end
        begin
          #(delay);
          // keep the assertion off the clock edges, so that the edge counts are exact
          while ($realtime - pclk_rise_time < 0.02 || $realtime - pclk_rise_time > 9.98
                 || $realtime - clk_rise_time < 0.02 || $realtime - clk_rise_time > clk_period - 0.02) #0.05;
          rst_n = 1'b0;
          assert_time = $realtime;
          repeat (hold_cycles) @(posedge clk);
          #(clk_period * real'(urange(10, 90)) / 100.0);
          rst_n = 1'b1;
        end
      join
      wait_core_ready();
      wait_apb_reset_gone();
      first_error_edge = error_from_edge;
      first_normal_edge = normal_from_edge;

      // answer_edge is the edge at which the bridge drove the answer, the
      // one before the edge that sampled pready
      after_ready = answer_time > assert_time && answer_edge + 2 >= first_normal_edge;
      if (answer_time > assert_time && answer_edge >= first_error_edge && answer_edge + 3 <= first_normal_edge) begin
        in_window++;
        if (error !== 1'b1)
          fail($sformatf("trial %0d: write of %0d to RESERVE answered at pclk edge %0d after rst_n fell (s_axis_tready rose before edge %0d) without pslverr",
                         trial, written, answer_edge + 3 - first_error_edge, first_normal_edge - first_error_edge + 1));
      end
      if (answer_time > assert_time && answer_edge > first_normal_edge && error !== 1'b0)
        fail($sformatf("trial %0d: write of %0d to RESERVE answered %0d pclk edges after the third edge after s_axis_tready rose, with pslverr",
                       trial, written, answer_edge - first_normal_edge));
      if (error === 1'b1) answered_error++;

      expected = (error === 1'b0 && after_ready) ? written : RESERVE_DEFAULT;
      apb_read(REG_RESERVE, value);
      if (value !== expected)
        fail($sformatf("trial %0d: RESERVE reads %0d after a write of %0d answered with pslverr %b %s s_axis_tready rose, expected %0d",
                       trial, value, written, error, after_ready ? "after" : "before", expected));
      apb_write(REG_RESERVE, RESERVE_DEFAULT);
    end
    $display("apb_reset: %0d of 80 writes answered while the core was in reset, %0d with pslverr", in_window, answered_error);
    if (in_window == 0) fail("no write was answered while the core was in reset");
  endtask

  // Stream handshakes against the clk edges. Every change of s_axis_tready
  // or m_axis_tvalid must follow a rising clk edge within a few picoseconds,
  // because the MAC and the traffic manager sample them with clk.
  bit watch_handshakes = 1'b0;

  always @(s_axis_tready or m_axis_tvalid) begin
    if (watch_handshakes && $realtime - clk_rise_time > 0.005)
      fail($sformatf("s_axis_tready %b and m_axis_tvalid %b changed %0.3f ns after the last rising clk edge (rst_n %b)",
                     s_axis_tready, m_axis_tvalid, $realtime - clk_rise_time, rst_n));
  end

  // rst_n at random phases of clk while a packet enters and another leaves.
  // The stream handshakes must fall just after the third clk edge. A packet
  // with beats taken until then is either lost or, offered again from its
  // first beat, delivered whole. The packet presented when s_axis_tready
  // rises again must be admitted, and the scoreboard rejects anything from
  // before the reset that comes out.
  task automatic test_reset_handshake();
    packet first_after;
    packet offered;
    packet taken [$];
    int unsigned both_busy;
    int unsigned waited;
    int unsigned hold;
    int unsigned valid_at_third;
    int unsigned lost;
    int unsigned whole;

    clusters_random(95, 20);
    rewrite_pct = 30;
    drop_pct = 10;
    tm_ready_pct = 80;
    watch_handshakes = 1'b1;
    both_busy = 0;
    valid_at_third = 0;
    for (int round = 0; round < 24; round++) begin
      burst(30, 1200, CLUSTERS, 1'b0);
      waited = 0;
      while (!(mac_current != null && mac_beat > 0 && m_axis_tvalid === 1'b1) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (mac_current != null && mac_beat > 0 && m_axis_tvalid === 1'b1) both_busy++;

      #(clk_period * real'(urange(4, 96)) / 100.0);
      rst_n = 1'b0;
      hold = urange(8, 40);

      // handshakes as the MAC and the traffic manager sample them
      for (int k = 1; k <= 4; k++) begin
        offered = mac_current;
        @(posedge clk);
        if (k <= 3 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && offered != null
            && (taken.size() == 0 || taken[$] != offered)) taken.push_back(offered);
        if (s_axis_tready !== (k <= 3))
          fail($sformatf("round %0d: s_axis_tready is %b at clk edge %0d after rst_n fell, expected %b", round, s_axis_tready, k, k <= 3));
        if (k == 3 && m_axis_tvalid === 1'b1) valid_at_third++;
        if (k == 4 && m_axis_tvalid !== 1'b0)
          fail($sformatf("round %0d: m_axis_tvalid is %b at clk edge 4 after rst_n fell", round, m_axis_tvalid));
        #0.1;
      end
      repeat (hold - 4) @(posedge clk);
      #(clk_period * real'(urange(4, 96)) / 100.0);
      rst_n = 1'b1;

      while (s_axis_tready !== 1'b1 && release_edges < 64) @(posedge clk);
      if (s_axis_tready !== 1'b1) fail("s_axis_tready not high 64 cycles after rst_n was released");
      first_after = mac_current;
      if (first_after != null && mac_beat == 0) first_after.must_admit = 1'b1;
      wait_cycles(urange(100, 400));
    end
    watch_handshakes = 1'b0;
    $display("reset_handshake: %0d of 24 resets with a packet entering and a beat offered on egress", both_busy);
    if (both_busy < 12) fail($sformatf("only %0d of 24 resets hit both streams busy", both_busy));

    // packets with beats taken after rst_n fell
    drain(20000);
    settle_scoreboard();
    lost = 0;
    whole = 0;
    foreach (taken[i]) begin
      if (taken[i].state == PKT_LOST) lost++;
      else if (taken[i].state == PKT_TRANSMITTED || taken[i].state == PKT_CLUSTER_DROPPED) whole++;
      else fail($sformatf("%s, with beats taken up to the third clk edge after rst_n fell, ended %s",
                          taken[i].describe(), taken[i].state.name()));
    end
    $display("reset_handshake: m_axis_tvalid high at the third clk edge in %0d resets, %0d packets with beats taken after rst_n fell, %0d lost, %0d delivered whole",
             valid_at_third, taken.size(), lost, whole);
    if (taken.size() == 0) fail("no beat was taken between rst_n falling and the third clk edge");
  endtask

  // main sequence
  function automatic void seed_streams();
    main_stream = new(64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15));
    foreach (streams[i]) streams[i] = new(main_stream.state ^ (64'(i + 1) * 64'hD1B5_4A32_D192_ED03));
  endfunction

  // The ingress, cluster and egress monitors empty their own queues while
  // rst_n is low. Everything else a case may have set is put back here.
  function automatic void clear_bench();
    mac_queue.delete();
    mac_current = null;
    mac_beat = 0;
    ingress_log.delete();
    log_ingress = 1'b0;
    for (int n = 0; n < CLUSTERS; n++) begin
      sent_queue[n].delete();
      pending[n].delete();
      egress_queue[n].delete();
    end
    next_id = 1;
    clear_tallies();
    reset_mirror();
    clusters_prompt();
    drop_pct = 0;
    rewrite_pct = 0;
    rewrite_same_length = 1'b0;
    last_completion_cycle = 0;
    tm_ready_pct = 100;
    tm_stall_period = 0;
    tm_stall_length = 0;
    tm_edge_stalls = 1'b0;
    egress_end_cycles.delete();
    apb_abort = 1'b0;
    watched.delete();
    watched_left.delete();
    rows_reset();
    traffic_on = 1'b0;
    watch_handshakes = 1'b0;
    sram_fault_pkg::enable = 1'b0;
  endfunction

  // All three domains back in reset between two cases, then released as at
  // power-on. Each assertion falls on its own clock's falling edge.
  task automatic reset_between_cases();
    judging = 1'b0;
    traffic_on = 1'b0;
    while (!traffic_done) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge tck);
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    tap_at_reset = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    clear_bench();
    seed_streams();
    case_start = $realtime;
    repeat (4) @(posedge pclk);
    @(posedge tck);
    @(negedge clk);
    rst_n <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    @(negedge tck);
    trst_n <= 1'b1;
  endtask

  task automatic first_access(input string when);
    logic [31:0] id_value;
    bit id_error;
    wait_core_ready();
    judging = 1'b1;
    wait_apb_reset_gone();
    apb_access(1'b0, REG_ID, '0, id_value, id_error, 1'b1);
    if (id_error !== 1'b0 || id_value !== BLOCK_ID)
      fail($sformatf("first APB access after the %s: ID %h, pslverr %b (expected %h, 0)", when, id_value, id_error, BLOCK_ID));
  endtask

  task automatic run_case(input string name);
    case (name)
      "workload": test_workload();
      "idle":     test_idle();
      "mixed":    test_mixed();
      "drops":    test_drops();
      "oneslice": test_oneslice();
      "stalls":   test_stalls();
      "resets":   test_resets();
      "mbist":    test_mbist();
      "tap":      test_tap();
      "random":   test_random();
      "first_chunk":   test_first_chunk();
      "reserve_floor": test_reserve_floor();
      "mbist_traffic": test_mbist_traffic();
      "apb_reset":       test_apb_reset();
      "reset_handshake": test_reset_handshake();
      default:    fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one case or a comma-separated list
  initial begin
    string cases [$];
    int unsigned from;
    int unsigned case_errors;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        cases.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    seed_streams();
    reset_mirror();
    clear_tallies();
    clusters_prompt();
    for (int n = 0; n < CLUSTERS; n++) begin
      cl_tx_ready[n] = 1'b0;
      cl_rx_valid[n] = 1'b0;
      cl_rx_last[n] = 1'b0;
      cl_rx_data[n] = '0;
    end

    // Power-on reset of all three domains. The resets fall shortly after time
    // zero, before the first clock edge, so that asynchronous clears see an
    // edge whatever state the flops start in.
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    // rst_n changes on the falling clk edge, so that every simulator agrees
    // on the first rising edge that sees it
    repeat (4) @(posedge pclk);
    @(posedge tck);
    @(negedge clk);
    rst_n <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    @(negedge tck);
    trst_n <= 1'b1;
    first_access("power-on reset");

    foreach (cases[k]) begin
      if (k > 0) begin
        reset_between_cases();
        first_access($sformatf("reset before case %s", cases[k]));
      end
      case_name = cases[k];
      case_errors = errors;
      run_case(cases[k]);
      finish_case();
      if (cases.size() > 1)
        $display("case %s: %0d packets made, %0d errors, ended at cycle %0d", cases[k], next_id - 1, errors - case_errors, cycle);
    end
    finish_run();
  end

endmodule
