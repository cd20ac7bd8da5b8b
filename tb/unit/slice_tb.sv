// Unit testbench of pbuf_slice, driving the chains as the top does
module slice_tb;
  import pbuf_pkg::*;

  localparam logic [2:0] SLICE = 3'd5;
  localparam int unsigned POSITION = 1;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic [IG_W-1:0] ig_in;
  logic [IG_W-1:0] ig_out;
  logic [RD_W-1:0] rd_in;
  logic [RD_W-1:0] rd_out;
  logic [RT_W-1:0] rt_in;
  logic [RT_W-1:0] rt_out;
  logic [ER_W-1:0] er_in;
  logic [ER_W-1:0] er_out;
  logic [FS_W-1:0] fs_in;
  logic [FS_W-1:0] fs_out;
  logic [255:0]    cl_tx_data;
  logic            cl_tx_last;
  logic            cl_tx_valid;
  logic            cl_tx_ready;
  logic [255:0]    cl_rx_data;
  logic            cl_rx_last;
  logic            cl_rx_valid;
  logic            cl_rx_ready;
  logic            mbist_run;
  logic            mbist_done;
  logic            mbist_fail;
  logic [3:0]      scan_out;

  pbuf_slice u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_id    (SLICE),
    .ig_in       (ig_in),
    .ig_out      (ig_out),
    .rd_in       (rd_in),
    .rd_out      (rd_out),
    .rt_in       (rt_in),
    .rt_out      (rt_out),
    .er_in       (er_in),
    .er_out      (er_out),
    .fs_in       (fs_in),
    .fs_out      (fs_out),
    .cl_tx_data  (cl_tx_data),
    .cl_tx_last  (cl_tx_last),
    .cl_tx_valid (cl_tx_valid),
    .cl_tx_ready (cl_tx_ready),
    .cl_rx_data  (cl_rx_data),
    .cl_rx_last  (cl_rx_last),
    .cl_rx_valid (cl_rx_valid),
    .cl_rx_ready (cl_rx_ready),
    .mbist_run   (mbist_run),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  always #5 clk = !clk;

  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // gated clock activity
  int unsigned core_edges = 0;
  int unsigned ig_edges = 0;

  always @(posedge u_dut.core_clk) core_edges++;
  always @(posedge u_dut.ig_clk) ig_edges++;

  // cluster receive handshake
  // Every header beat taken at the port must be written, in order, into
  // exactly one header macro, and before the ring takes its message's
  // completion. A beat waits while ingress or the rejoiner holds its bank,
  // so the bound of 200 cycles only catches one that is never written. Ready must stay low in the cycle after the
  // last beat of a message.
  bit rx_last_q = 1'b0;
  int unsigned rx_write_errors = 0;
  int unsigned rx_ready_errors = 0;
  logic [255:0] rx_beats [$];
  int unsigned rx_beat_age [$];

  always @(posedge clk) begin
    if (rst_n) begin
      int unsigned writes;
      writes = 0;
      for (int m = 0; m < 4; m++) begin
        if (rx_beats.size() > 0 && u_dut.header_ce[m] && u_dut.header_we[m] && u_dut.rx_claim[m]
            && u_dut.header_wd[m] == rx_beats[0]) begin
          writes++;
        end
      end
      if (writes > 1) rx_write_errors++;
      if (u_dut.cmp_taken && rx_beats.size() > writes) rx_write_errors++;
      if (writes == 1) begin
        void'(rx_beats.pop_front());
        void'(rx_beat_age.pop_front());
      end
      foreach (rx_beat_age[i]) begin
        rx_beat_age[i]++;
        if (rx_beat_age[i] == 200) rx_write_errors++;
      end
      if (cl_rx_valid && cl_rx_ready && u_dut.rx_header_phase) begin
        rx_beats.push_back(cl_rx_data);
        rx_beat_age.push_back(0);
      end
      if (rx_last_q && cl_rx_ready) begin
        rx_ready_errors++;
      end
    end else begin
      rx_beats.delete();
      rx_beat_age.delete();
    end
    rx_last_q <= cl_rx_valid && cl_rx_ready && cl_rx_last;
  end

  // reference free lists
  int unsigned chunk_list [$];
  int unsigned hdr_list [$];

  // chain views
  er_slot_t request;
  fs_slot_t status;
  rt_word_t ret;

  assign request = er_slot_t'(er_out[POSITION * ER_SLOT_W +: ER_SLOT_W]);
  assign status = fs_slot_t'(fs_out[POSITION * FS_SLOT_W +: FS_SLOT_W]);
  assign ret = rt_word_t'(rt_out);

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic idle_cycles(input int unsigned n);
    repeat (n) @(negedge clk);
  endtask

  // ingress words go out back to back until end_ig
  task automatic send_ig(input ig_word_t word);
    @(negedge clk);
    ig_in = word;
  endtask

  task automatic end_ig();
    @(negedge clk);
    ig_in = '0;
  endtask

  function automatic logic [511:0] pattern_word(input int unsigned seed);
    logic [511:0] word;
    for (int i = 0; i < 16; i++) begin
      word[32 * i +: 32] = seed * 32'h9E37_79B9 + 32'(i) * 32'h0101_0101;
    end
    return word;
  endfunction

  // header beat, with a pop on the first beat
  task automatic send_header_beat(input bit first, input int unsigned beat, input logic [511:0] data, output int unsigned slot);
    ig_word_t word;
    word = '0;
    word.valid = 1'b1;
    word.slice = SLICE;
    word.payload = 1'b0;
    word.first = first;
    word.beat = 2'(beat);
    word.data = data;
    if (first) begin
      slot = hdr_list.pop_front();
    end
    send_ig(word);
  endtask

  // payload chunk of four beats, with the index the splitter predicts
  task automatic send_chunk(input int unsigned seed, output int unsigned index);
    ig_word_t word;
    index = chunk_list.pop_front();
    for (int b = 0; b < 4; b++) begin
      word = '0;
      word.valid = 1'b1;
      word.slice = SLICE;
      word.payload = 1'b1;
      word.first = b == 0;
      word.beat = 2'(b);
      word.index = 6'(index);
      word.data = pattern_word(seed + b);
      send_ig(word);
    end
    end_ig();
  endtask

  task automatic send_link(input int unsigned index, input logic [8:0] next);
    ig_word_t word;
    word = '0;
    word.lnk_valid = 1'b1;
    word.lnk_slice = SLICE;
    word.lnk_index = 6'(index);
    word.lnk_next = next;
    send_ig(word);
    end_ig();
  endtask

  task automatic send_descriptor(input logic [7:0] hdr_len, input logic [13:0] pay_len, input logic [8:0] first_chunk, input logic truncated, input logic [3:0] class_id);
    ig_word_t word;
    word = '0;
    word.dsc_valid = 1'b1;
    word.dsc_slice = SLICE;
    word.dsc_hdr_len = hdr_len;
    word.dsc_pay_len = pay_len;
    word.dsc_first_chunk = first_chunk;
    word.dsc_truncated = truncated;
    word.dsc_class = class_id;
    send_ig(word);
    end_ig();
  endtask

  // whole header of a packet, with bytes past its length left nonzero so that
  // the transmit side must clear them
  task automatic send_header(input int unsigned seed, input int unsigned hdr_len, output int unsigned slot, output logic [1023:0] image);
    int unsigned beats;
    int unsigned unused;
    beats = (hdr_len + 63) / 64;
    image = '0;
    for (int b = 0; b < beats; b++) begin
      logic [511:0] data;
      data = pattern_word(seed + b);
      image[512 * b +: 512] = data;
      for (int j = 0; j < 64; j++) begin
        if (64 * b + j >= hdr_len) begin
          image[512 * b + 8 * j +: 8] = 8'd0;
        end
      end
      if (b == 0) begin
        send_header_beat(1'b1, b, data, slot);
      end else begin
        send_header_beat(1'b0, b, data, unused);
      end
    end
    end_ig();
  endtask

  // cluster side: receive one message of 1 + ceil(h / 32) beats
  task automatic receive_message(output logic [255:0] beats [5], output int unsigned count);
    bit last;
    count = 0;
    last = 1'b0;
    while (!last) begin
      @(negedge clk);
      cl_tx_ready = ($urandom_range(0, 3) != 0);
      if (cl_tx_valid && cl_tx_ready) begin
        beats[count] = cl_tx_data;
        last = cl_tx_last;
        count++;
        check(count <= 5, "message longer than five beats");
      end
    end
    @(negedge clk);
    cl_tx_ready = 1'b0;
  endtask

  task automatic check_message(input int unsigned entry, input int unsigned hdr_len, input int unsigned pay_len, input bit truncated, input int unsigned class_id, input logic [1023:0] image);
    logic [255:0] beats [5];
    int unsigned count;
    logic [255:0] expected;
    receive_message(beats, count);
    check(count == 1 + (hdr_len + 31) / 32, $sformatf("entry %0d message has %0d beats", entry, count));
    expected = '0;
    expected[5:0] = 6'(entry);
    expected[13:6] = 8'(hdr_len);
    expected[27:14] = 14'(pay_len);
    expected[28] = truncated;
    expected[32:29] = 4'(class_id);
    check(beats[0] == expected, $sformatf("entry %0d descriptor beat %h", entry, beats[0][32:0]));
    for (int k = 1; k < count && k < 5; k++) begin
      check(beats[k] == image[256 * (k - 1) +: 256], $sformatf("entry %0d header beat %0d", entry, k - 1));
    end
  endtask

  // cluster side: send one completion; returns the edge that took the last beat
  int unsigned rx_waits [5];

  task automatic send_completion(input int unsigned entry, input bit transmit, input bit rewrite, input int unsigned new_len, input logic [15:0] meta, input logic [1023:0] image, output int unsigned last_edge);
    int unsigned beats;
    int unsigned waited;
    beats = rewrite ? 1 + (new_len + 31) / 32 : 1;
    for (int k = 0; k < beats; k++) begin
      @(negedge clk);
      cl_rx_valid = 1'b1;
      cl_rx_last = k == beats - 1;
      if (k == 0) begin
        cl_rx_data = '0;
        cl_rx_data[5:0] = 6'(entry);
        cl_rx_data[6] = transmit;
        cl_rx_data[7] = rewrite;
        cl_rx_data[15:8] = 8'(new_len);
        cl_rx_data[31:16] = meta;
      end else begin
        cl_rx_data = image[256 * (k - 1) +: 256];
      end
      waited = 0;
      while (!cl_rx_ready) begin
        @(negedge clk);
        waited++;
      end
      rx_waits[k] = waited;
      last_edge = cycle + 1;
    end
    @(negedge clk);
    cl_rx_valid = 1'b0;
    cl_rx_last = 1'b0;
  endtask

  // read command for one cycle; the word returns two edges after capture
  task automatic send_read(input bit payload, input bit want_data, input bit want_link, input logic [3:0] tag, input logic [7:0] addr);
    rd_cmd_t command;
    command = '0;
    command.rd_valid = 1'b1;
    command.rd_slice = SLICE;
    command.rd_payload = payload;
    command.rd_data = want_data;
    command.rd_link = want_link;
    command.rd_tag = tag;
    command.rd_addr = addr;
    rd_in = command;
  endtask

  task automatic send_free(input bit header, input int unsigned index);
    rd_cmd_t command;
    @(negedge clk);
    command = '0;
    command.fr_valid = 1'b1;
    command.fr_slice = SLICE;
    command.fr_header = header;
    command.fr_index = 6'(index);
    rd_in = command;
    if (header) begin
      hdr_list.push_back(index);
    end else begin
      chunk_list.push_back(index);
    end
    @(negedge clk);
    rd_in = '0;
  endtask

  task automatic send_ack();
    rd_cmd_t command;
    @(negedge clk);
    command = '0;
    command.ack_valid = 1'b1;
    command.ack_slice = SLICE;
    rd_in = command;
    @(negedge clk);
    rd_in = '0;
    @(negedge clk);
  endtask

  task automatic check_status(input string when);
    check(status.chunk_count == 7'(chunk_list.size()), $sformatf("%s: chunk count %0d, expected %0d", when, status.chunk_count, chunk_list.size()));
    for (int i = 0; i < 8 && i < chunk_list.size(); i++) begin
      check(status.chunk_head[6 * i +: 6] == 6'(chunk_list[i]), $sformatf("%s: chunk head entry %0d", when, i));
    end
  endtask

  task automatic reset_lists();
    chunk_list.delete();
    hdr_list.delete();
    for (int i = 0; i < CHUNKS; i++) chunk_list.push_back(i);
    for (int i = 0; i < HDR_SLOTS; i++) hdr_list.push_back(i);
  endtask

  task automatic wait_request(input int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (!request.valid && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(request.valid, "egress request did not appear");
  endtask

  task automatic run_mbist(output bit done, output bit fail);
    int unsigned waited;
    @(negedge clk);
    mbist_run = 1'b1;
    waited = 0;
    while (!mbist_done && waited < 4000) begin
      @(negedge clk);
      check(!cl_rx_ready && !cl_tx_valid, "cluster port open during MBIST");
      waited++;
    end
    done = mbist_done;
    fail = mbist_fail;
    idle_cycles(3);
    check(mbist_done == done && mbist_fail == fail, "MBIST result not held");
    mbist_run = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(!mbist_done && !mbist_fail, "MBIST result not cleared by the fall of mbist_run");
  endtask

  int unsigned slot_a;
  int unsigned slot_b;
  int unsigned slot_c;
  int unsigned slot_d;
  int unsigned slot_e;
  int unsigned chunk_a0;
  int unsigned chunk_a1;
  int unsigned chunk_b0;
  int unsigned last_edge;
  int unsigned edges_before;
  logic [1023:0] image_a;
  logic [1023:0] image_b;
  logic [1023:0] image_c;
  logic [1023:0] image_d;
  logic [1023:0] image_e;
  logic [1023:0] rewrite_d;
  logic [1023:0] rewrite_a;
  bit seq_a;
  bit done;
  bit fail;
  ig_word_t foreign;
  ig_word_t ig_seen;

  initial begin
    ig_in = '0;
    rd_in = '0;
    rt_in = '0;
    er_in = '0;
    fs_in = '0;
    cl_tx_ready = 1'b0;
    cl_rx_data = '0;
    cl_rx_last = 1'b0;
    cl_rx_valid = 1'b0;
    mbist_run = 1'b0;
    reset_lists();

    // reset
    repeat (4) @(negedge clk);
    check(!cl_tx_valid && !cl_rx_ready, "cluster port open in reset");
    check(ret == '0, "return chain not clear in reset");
    check(!request.valid, "request valid in reset");
    check_status("reset");
    rst_n = 1'b1;
    idle_cycles(2);

    // chain pass-through and slot replacement
    er_in = {ER_W{1'b1}};
    fs_in = {FS_W{1'b1}};
    rt_in = '0;
    rt_in[100] = 1'b1;
    @(negedge clk);
    check(er_out[0 +: ER_SLOT_W] == {ER_SLOT_W{1'b1}} && er_out[2 * ER_SLOT_W +: 2 * ER_SLOT_W] == {2 * ER_SLOT_W{1'b1}}, "request chain other slots changed");
    check(!request.valid, "own request slot not replaced");
    check(fs_out[0 +: FS_SLOT_W] == {FS_SLOT_W{1'b1}} && status.chunk_count == 7'(CHUNKS), "status chain slots");
    check(rt_out == rt_in, "return chain not passed through");
    er_in = '0;
    fs_in = '0;
    rt_in = '0;
    foreign = '0;
    foreign.valid = 1'b1;
    foreign.slice = 3'd2;
    foreign.data = pattern_word(77);
    send_ig(foreign);
    end_ig();
    ig_seen = ig_word_t'(ig_out);
    check(ig_seen == foreign, "ingress chain not delayed by one cycle");
    @(negedge clk);
    ig_seen = ig_word_t'(ig_out);
    check(!ig_seen.valid, "ingress chain valid not cleared");
    check_status("foreign beat");

    // packet A: 100-byte header, two chunks
    send_header(100, 100, slot_a, image_a);
    check(slot_a == 0, "first header slot");
    send_chunk(200, chunk_a0);
    send_link(chunk_a0, {SLICE, 6'd9});
    send_chunk(300, chunk_a1);
    send_descriptor(8'd100, 14'd400, {SLICE, 6'(chunk_a0)}, 1'b0, 4'd3);
    @(negedge clk);
    check_status("after packet A");
    check(status.pop_count == 4'd2, "pop count after two chunks");

    // cluster transmit of entry 0
    check_message(0, 100, 400, 1'b0, 3, image_a);

    // completion for the head with a 40-byte rewritten header
    rewrite_a = '0;
    rewrite_a[511:0] = pattern_word(900);
    rewrite_a[1023:320] = '0;
    send_completion(0, 1'b1, 1'b1, 40, 16'hBEEF, rewrite_a, last_edge);
    check(rx_waits[0] == 1, $sformatf("completion beat taken %0d cycles after valid on an idle slice", rx_waits[0]));
    check(rx_waits[1] == 1 && rx_waits[2] == 0, $sformatf("header beats taken %0d and %0d cycles after valid", rx_waits[1], rx_waits[2]));
    check(!request.valid && cycle == last_edge, "request before the edge after the last completion beat");
    @(negedge clk);
    check(request.valid && cycle == last_edge + 1, $sformatf("head request at edge %0d, last beat at edge %0d", cycle, last_edge));
    check(request.slot == 6'(slot_a) && request.hdr_len == 8'd40 && request.transmit && request.meta == 16'hBEEF, "request fields of packet A");
    check(request.first_chunk == {SLICE, 6'(chunk_a0)} && request.pay_len == 14'd400 && !request.truncated, "request descriptor fields of packet A");
    check(request.seq == 1'b0, "first request sequence bit");
    seq_a = request.seq;

    // header read of row 0 returns the rewritten header
    @(negedge clk);
    send_read(1'b0, 1'b1, 1'b0, 4'd3, {1'b0, 6'(slot_a), 1'b0});
    @(negedge clk);
    rd_in = '0;
    @(negedge clk);
    check(!ret.valid && !ret.lnk_valid, "return before c+2");
    @(negedge clk);
    check(ret.valid && !ret.miss && ret.tag == 4'd3, "header read return");
    check(ret.data == rewrite_a[511:0], "header read data");
    @(negedge clk);
    check(ret == '0, "return register not cleared");

    // payload read with link of chunk a0 row 2
    send_read(1'b1, 1'b1, 1'b1, 4'd7, {6'(chunk_a0), 2'd2});
    @(negedge clk);
    rd_in = '0;
    @(negedge clk);
    check(ret.lnk_valid && ret.lnk_tag == 4'd7 && ret.lnk == {SLICE, 6'd9} && !ret.valid, "link return at c+1");
    @(negedge clk);
    check(ret.valid && !ret.miss && ret.tag == 4'd7 && !ret.lnk_valid, "payload read return");
    check(ret.data == pattern_word(202), "payload read data");
    @(negedge clk);

    // a read that meets an ingress write on the stripe returns miss
    begin
      ig_word_t word;
      chunk_b0 = chunk_list.pop_front();
      word = '0;
      word.valid = 1'b1;
      word.slice = SLICE;
      word.payload = 1'b1;
      word.first = 1'b1;
      word.beat = 2'd0;
      word.index = 6'(chunk_b0);
      word.data = pattern_word(500);
      ig_in = word;
      send_read(1'b1, 1'b1, 1'b0, 4'd9, {6'(chunk_a1), 2'd1});
      for (int b = 1; b < 4; b++) begin
        word.first = 1'b0;
        word.beat = 2'(b);
        word.data = pattern_word(500 + b);
        send_ig(word);
        rd_in = '0;
      end
      check(ret.valid && ret.miss && ret.tag == 4'd9 && ret.data == '0, "collision read must return miss");
      end_ig();
    end

    // the reissued read succeeds
    send_read(1'b1, 1'b1, 1'b0, 4'd10, {6'(chunk_a1), 2'd1});
    @(negedge clk);
    rd_in = '0;
    @(negedge clk);
    @(negedge clk);
    check(ret.valid && !ret.miss && ret.data == pattern_word(301), "reissued payload read");

    // ack takes the request
    send_ack();
    check(!request.valid, "request not cleared by ack");

    // frees: two chunks and the header slot with its ring entry
    send_free(1'b0, chunk_a0);
    send_free(1'b0, chunk_a1);
    @(negedge clk);
    check_status("after chunk frees");
    @(negedge clk);
    send_free(1'b1, slot_a);
    check(!status.hdr_freed, "hdr_freed before the free is taken");
    @(negedge clk);
    check(status.hdr_freed, "hdr_freed not set after header free");
    @(negedge clk);
    check(!status.hdr_freed, "hdr_freed longer than one cycle");

    // packets B and C; C completes first and waits in the ring. A header read
    // on the bank that B's first beat writes is refused, and one on the other
    // bank during C's first beat is served.
    fork
      send_header(1000, 64, slot_b, image_b);
      begin
        @(negedge clk);
        send_read(1'b0, 1'b1, 1'b0, 4'd11, {1'b0, 6'd3, 1'b0});
        @(negedge clk);
        rd_in = '0;
      end
    join
    idle_cycles(2);
    check(ret.valid && ret.miss && ret.tag == 4'd11, "header read on the bank written by ingress must return miss");
    send_descriptor(8'd64, 14'd0, 9'd0, 1'b0, 4'd1);
    fork
      send_header(2000, 128, slot_c, image_c);
      begin
        @(negedge clk);
        send_read(1'b0, 1'b1, 1'b0, 4'd12, {1'b0, 6'(slot_b), 1'b0});
        @(negedge clk);
        rd_in = '0;
      end
    join
    idle_cycles(1);
    check(ret.valid && !ret.miss && ret.tag == 4'd12 && ret.data == image_b[511:0], "header read on the other bank during an ingress write");
    send_descriptor(8'd128, 14'd256, {SLICE, 6'(chunk_b0)}, 1'b1, 4'd15);
    check(slot_b == 1 && slot_c == 2, "header slots of B and C");
    check_message(1, 64, 0, 1'b0, 1, image_b);
    check_message(2, 128, 256, 1'b1, 15, image_c);
    send_completion(2, 1'b0, 1'b0, 0, 16'h1234, '0, last_edge);
    idle_cycles(4);
    check(!request.valid, "request offered for an entry that is not the head");
    send_completion(1, 1'b1, 1'b0, 0, 16'h5678, '0, last_edge);
    @(negedge clk);
    check(request.valid && cycle == last_edge + 1, "head request latency with a non-rewrite completion");
    check(request.slot == 6'(slot_b) && request.hdr_len == 8'd64 && request.meta == 16'h5678 && request.seq == !seq_a, "request fields of packet B");
    send_ack();
    wait_request(10);
    check(request.slot == 6'(slot_c) && request.hdr_len == 8'd128 && !request.transmit && request.meta == 16'h1234, "request fields of packet C from the ring");
    check(request.truncated && request.pay_len == 14'd256 && request.seq == seq_a, "request descriptor fields of packet C");
    send_ack();
    send_free(1'b1, slot_b);
    send_free(1'b0, chunk_b0);
    send_free(1'b1, slot_c);
    idle_cycles(4);

    // packet D gets a four-beat rewritten header while packet E's header and
    // descriptor arrive on the ingress chain and the rejoiner reads packet B's
    // old header from the bank that D's write-back uses
    send_header(4000, 128, slot_d, image_d);
    send_descriptor(8'd128, 14'd0, 9'd0, 1'b0, 4'd4);
    check_message(3, 128, 0, 1'b0, 4, image_d);

    // an entry delivered and waiting for its completion needs no clock
    idle_cycles(4);
    edges_before = core_edges + ig_edges;
    idle_cycles(10);
    check(core_edges + ig_edges == edges_before, "gated clocks toggled while waiting for a completion");
    for (int k = 0; k < 4; k++) begin
      rewrite_d[256 * k +: 256] = pattern_word(6000 + k);
    end
    fork
      begin
        send_completion(3, 1'b1, 1'b1, 100, 16'h0D0D, rewrite_d, last_edge);
        @(negedge clk);
        check(request.valid && cycle == last_edge + 1 && request.hdr_len == 8'd100, "head request after a four-beat rewrite");
      end
      begin
        idle_cycles(2);
        send_header(5000, 64, slot_e, image_e);
        send_descriptor(8'd64, 14'd0, 9'd0, 1'b0, 4'd5);
      end
      begin
        idle_cycles(3);
        for (int k = 0; k < 12; k++) begin
          send_read(1'b0, 1'b1, 1'b0, 4'(k), {1'b0, 6'(slot_b), 1'b0});
          @(negedge clk);
        end
        rd_in = '0;
      end
      begin
        idle_cycles(6);
        for (int k = 0; k < 12; k++) begin
          check(ret.valid && !ret.miss && ret.tag == 4'(k) && ret.data == image_b[511:0], $sformatf("header read %0d during a write-back on its bank", k));
          @(negedge clk);
        end
      end
    join
    check(slot_b % 2 == slot_d % 2, "packet B's slot on the bank of packet D's write-back");
    check(slot_d == 3 && slot_e == 4, "header slots of D and E");
    for (int row = 0; row < 2; row++) begin
      @(negedge clk);
      send_read(1'b0, 1'b1, 1'b0, 4'(row), {1'b0, 6'(slot_d), 1'(row)});
      @(negedge clk);
      rd_in = '0;
      idle_cycles(2);
      check(ret.valid && !ret.miss && ret.data == rewrite_d[512 * row +: 512], $sformatf("rewritten header row %0d of packet D", row));
    end
    check_message(4, 64, 0, 1'b0, 5, image_e);
    send_ack();
    send_completion(4, 1'b1, 1'b0, 0, 16'h0E0E, '0, last_edge);
    wait_request(4);
    check(request.slot == 6'(slot_e) && request.hdr_len == 8'd64, "request fields of packet E");
    send_ack();
    send_free(1'b1, slot_d);
    send_free(1'b1, slot_e);
    idle_cycles(4);

    // no traffic, no gated clock edges
    edges_before = core_edges + ig_edges;
    idle_cycles(20);
    check(core_edges + ig_edges == edges_before, $sformatf("gated clocks toggled while idle (%0d edges)", core_edges + ig_edges - edges_before));

    // MBIST without a fault
    run_mbist(done, fail);
    check(done && !fail, "MBIST on good macros");
    reset_lists();
    @(negedge clk);
    check_status("after MBIST");
    check(status.pop_count == 4'd3, "pop count kept over MBIST");
    check(!request.valid, "request after MBIST");

    // MBIST with a stuck bit in one stripe macro
    sram_fault_pkg::pattern = "g_stripe[2].u_stripe_ram";
    sram_fault_pkg::address = 200;
    sram_fault_pkg::bit_index = 77;
    sram_fault_pkg::stuck_value = 1'b1;
    sram_fault_pkg::enable = 1'b1;
    run_mbist(done, fail);
    check(done && fail, "MBIST missed a stuck bit in a stripe macro");
    sram_fault_pkg::pattern = "u_ring_ram";
    sram_fault_pkg::address = 5;
    sram_fault_pkg::bit_index = 3;
    sram_fault_pkg::stuck_value = 1'b0;
    run_mbist(done, fail);
    check(done && fail, "MBIST missed a stuck bit in the ring macro");
    sram_fault_pkg::pattern = "g_header[3].u_header_ram";
    sram_fault_pkg::address = 63;
    sram_fault_pkg::bit_index = 255;
    sram_fault_pkg::stuck_value = 1'b1;
    run_mbist(done, fail);
    check(done && fail, "MBIST missed a stuck bit at the last header address");
    sram_fault_pkg::pattern = "g_stripe[0].u_stripe_ram";
    sram_fault_pkg::address = 255;
    sram_fault_pkg::bit_index = 0;
    sram_fault_pkg::stuck_value = 1'b0;
    run_mbist(done, fail);
    check(done && fail, "MBIST missed a stuck bit at the last stripe address");
    sram_fault_pkg::enable = 1'b0;

    // traffic after MBIST starts from the reinitialized lists
    send_header(3000, 32, slot_a, image_a);
    check(slot_a == 0, "header slot after MBIST");
    send_descriptor(8'd32, 14'd0, 9'd0, 1'b0, 4'd2);
    check_message(0, 32, 0, 1'b0, 2, image_a);
    send_completion(0, 1'b1, 1'b0, 0, 16'h0042, '0, last_edge);
    @(negedge clk);
    check(request.valid && request.slot == 6'd0 && request.hdr_len == 8'd32 && request.seq == !seq_a, "request after MBIST");

    idle_cycles(4);
    check(rx_write_errors == 0 && rx_beats.size() == 0,
          $sformatf("%0d header beats not written in order, in time or before their completion, %0d never written", rx_write_errors, rx_beats.size()));
    check(rx_ready_errors == 0, $sformatf("cluster receive ready high after the last beat %0d times", rx_ready_errors));
    if (errors == 0) begin
      $display("PASS: slice unit test, %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL: slice unit test, %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #10000000;
    $display("FAIL: slice unit test timed out");
    $fatal(1);
  end

endmodule
