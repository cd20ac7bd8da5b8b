// Unit test of the control units: reset pipeline, APB registers, TAP and MBIST sequencer
module ctrl_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // clocks, asynchronous to each other
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #417 clk = ~clk;
  always #5003 pclk = ~pclk;
  always #20011 tck = ~tck;

  // resets and test controls
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;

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

  // core side
  logic         core_rst_n;
  logic [7:0]   slice_rst_n;
  logic         core_ready;
  logic [127:0] class_hlen;
  logic [5:0]   reserve;
  logic         mbist_start_apb;
  logic         mbist_start_tap;
  logic [17:0]  mbist_status;
  logic [7:0]   admit_event = '0;
  logic [7:0]   drop_event = '0;
  logic         trunc_event = 1'b0;
  logic         egress_event = 1'b0;
  logic         cl_drop_event = 1'b0;
  logic         admit_stop;
  logic         mbist_run;
  logic [7:0]   slice_done = '0;
  logic [7:0]   slice_fail = '0;
  logic         splitter_idle = 1'b1;
  logic         egress_idle = 1'b1;
  logic [7:0]   hdr_credit_full = 8'hFF;

  pbuf_reset_ctrl u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .slice_rst_n  (slice_rst_n),
    .core_ready   (core_ready),
    .ingress_open (),
    .egress_open  ()
  );

  pbuf_regs u_regs (
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_ready    (core_ready),
    .class_hlen    (class_hlen),
    .reserve       (reserve),
    .mbist_start   (mbist_start_apb),
    .mbist_status  (mbist_status),
    .admit_event   (admit_event),
    .drop_event    (drop_event),
    .trunc_event   (trunc_event),
    .egress_event  (egress_event),
    .cl_drop_event (cl_drop_event),
    .test_mode     (test_mode)
  );

  // The remaining ports connect by name, so that a TAP that also takes clk
  // for its status hand-off fits as it is.
  logic        tap_status_request;
  logic        tap_status_answer;
  logic [17:0] tap_status_word;

  pbuf_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .mbist_start    (mbist_start_tap),
    .status_request (tap_status_request),
    .status_answer  (tap_status_answer),
    .status_hold    (tap_status_word)
  );

  pbuf_mbist_ctrl u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start_apb       (mbist_start_apb),
    .start_tap       (mbist_start_tap),
    .splitter_idle   (splitter_idle),
    .egress_idle     (egress_idle),
    .hdr_credit_full (hdr_credit_full),
    .slice_done      (slice_done),
    .slice_fail      (slice_fail),
    .admit_stop      (admit_stop),
    .mbist_run       (mbist_run),
    .status          (mbist_status),
    .tap_request     (tap_status_request),
    .tap_answer      (tap_status_answer),
    .tap_status      (tap_status_word)
  );

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_RESERVE = 12'h004;
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h008;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TRUNC = 12'h010;
  localparam logic [11:0] ADDR_EGRESS = 12'h014;
  localparam logic [11:0] ADDR_CL_DROP = 12'h018;
  localparam logic [11:0] ADDR_CLASS = 12'h040;
  localparam logic [11:0] ADDR_ADMIT = 12'h080;
  localparam logic [11:0] ADDR_DROP = 12'h0C0;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, what);
    end
  endtask

  // Slice MBIST model: done after a per-slice run time, fail from the mask.
  // With finish_together set, every slice is done when finish_now rises.
  logic [7:0] fail_mask = '0;
  int         run_count [8];
  bit         finish_together = 1'b0;
  bit         finish_now = 1'b0;

  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!mbist_run) begin
        run_count[s] <= 0;
        slice_done[s] <= 1'b0;
        slice_fail[s] <= 1'b0;
      end else if (finish_together) begin
        slice_done[s] <= finish_now;
        slice_fail[s] <= finish_now && fail_mask[s];
      end else begin
        run_count[s] <= run_count[s] + 1;
        if (run_count[s] == 200 + 20 * s) begin
          slice_done[s] <= 1'b1;
          slice_fail[s] <= fail_mask[s];
        end
      end
    end
  end

  // monitors
  int  clk_edges = 0;
  int  apb_start_pulses = 0;
  int  run_starts = 0;
  int  drained_cycles = 0;
  int  exit_hold = 0;
  int  last_exit_hold = -1;
  logic run_last = 1'b0;
  logic exiting = 1'b0;

  always @(posedge clk) begin
    clk_edges++;

    // Flops without a reset are unknown until the reset pipeline has filled.
    if (clk_edges > 5) begin
      if (mbist_start_apb && core_rst_n) begin
        apb_start_pulses++;
      end

      if (splitter_idle && egress_idle && (&hdr_credit_full)) begin
        drained_cycles++;
      end else begin
        drained_cycles = 0;
      end

      if (mbist_run && !run_last) begin
        run_starts++;
        check(drained_cycles >= 8, "mbist_run rose before the block had drained for eight cycles");
      end

      if (mbist_run) begin
        check(admit_stop, "admit_stop low while mbist_run is high");
      end

      if (!mbist_run && run_last && core_rst_n) begin
        exiting = 1'b1;
        exit_hold = 0;
      end
      if (exiting && admit_stop) begin
        exit_hold++;
      end
      if (exiting && !admit_stop) begin
        exiting = 1'b0;
        last_exit_hold = exit_hold;
      end
      run_last = mbist_run;

      check(slice_rst_n == {8{core_rst_n}}, "slice resets differ from core_rst_n");
      // The APB side's ready flag falls with the synchronizer, three edges
      // ahead of core_rst_n, and both rise at the same edge.
      check(!core_ready || core_rst_n, "core_ready high while core_rst_n is low");
    end
  end

  logic reserve_written = 1'b0;

  always @(posedge clk) begin
    if (reserve == 6'd10) begin
      reserve_written <= 1'b1;
    end
  end

  // APB master
  logic [31:0] read_data;
  logic        read_error;
  int          wait_cycles;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (!pready && waited < 500 && presetn);
    check(pready || !presetn, $sformatf("APB access to 0x%03h never completed", address));
    read_data = prdata;
    read_error = pslverr;
    wait_cycles = waited;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    apb(1'b0, address, 32'd0);
    check(!read_error, $sformatf("read of 0x%03h gave pslverr", address));
    check(read_data == value, $sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, read_data, value));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value);
    apb(1'b1, address, value);
    check(!read_error, $sformatf("write of 0x%08h to 0x%03h gave pslverr", value, address));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] value);
    apb(write, address, value);
    check(read_error, $sformatf("%s of 0x%03h (0x%08h) did not give pslverr", write ? "write" : "read", address, value));
  endtask

  // TAP master: tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    bit unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // clk edges from a change of rst_n to a change of core_ready
  task automatic reset_latency(input bit level, output int edges);
    edges = 0;
    @(negedge clk);
    rst_n = level;
    #1;
    while (core_ready != level && edges < 20) begin
      @(posedge clk);
      #1;
      edges++;
    end
  endtask

  task automatic pulse_events(input logic [18:0] which);
    @(negedge clk);
    admit_event = which[7:0];
    drop_event = which[15:8];
    trunc_event = which[16];
    egress_event = which[17];
    cl_drop_event = which[18];
    @(negedge clk);
    admit_event = '0;
    drop_event = '0;
    trunc_event = 1'b0;
    egress_event = 1'b0;
    cl_drop_event = 1'b0;
  endtask

  function automatic logic [11:0] counter_address(input int i);
    if (i < 8) begin
      return ADDR_ADMIT + 12'(4 * i);
    end else if (i < 16) begin
      return ADDR_DROP + 12'(4 * (i - 8));
    end else begin
      return ADDR_TRUNC + 12'(4 * (i - 16));
    end
  endfunction

  task automatic wait_core_ready();
    while (!core_ready) begin
      @(posedge clk);
    end
    repeat (40) @(posedge pclk);
  endtask

  task automatic expect_defaults();
    expect_read(ADDR_RESERVE, 32'd36);
    for (int c = 0; c < 16; c++) begin
      expect_read(ADDR_CLASS + 12'(4 * c), 32'd64);
    end
    check(class_hlen == {16{8'd64}}, "class_hlen output is not at its reset value");
    check(reserve == 6'd36, "reserve output is not at its reset value");
  endtask

  // MBIST test from start to end, with the drain held back for a while
  task automatic run_mbist(input bit from_tap, input logic [7:0] mask);
    int runs_before;
    logic [3:0] captured_ir;
    logic [63:0] captured;
    runs_before = run_starts;
    fail_mask = mask;
    splitter_idle = 1'b0;

    if (from_tap) begin
      tap_ir(4'b0010, captured_ir);
      tap_dr(1, 64'd1, captured);
    end else begin
      expect_write(ADDR_MBIST_CTRL, 32'd1);
    end

    repeat (20) @(posedge clk);
    check(admit_stop, "admit_stop not raised after a start");
    check(!mbist_run, "mbist_run raised before the block drained");
    check(mbist_status[16], "busy not set after a start");
    check(mbist_status[15:0] == 16'd0 && !mbist_status[17], "previous result not cleared at a start");

    // a start while busy is ignored
    expect_write(ADDR_MBIST_CTRL, 32'd1);
    expect_read(ADDR_MBIST_STATUS, 32'h1_0000);

    // drain: one flag at a time
    splitter_idle = 1'b1;
    egress_idle = 1'b0;
    repeat (30) @(posedge clk);
    check(!mbist_run, "mbist_run raised while egress is busy");
    egress_idle = 1'b1;
    hdr_credit_full = 8'h7F;
    repeat (30) @(posedge clk);
    check(!mbist_run, "mbist_run raised while a ring is not empty");
    hdr_credit_full = 8'hFF;

    while (!mbist_run) begin
      @(posedge clk);
    end
    expect_write(ADDR_MBIST_CTRL, 32'd1);
    check(mbist_run, "a start while running ended the run");

    // per-slice progress: slices 0 to 3 finish first
    while (!slice_done[3]) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    check(!slice_done[4], "slice model out of order");
    check(mbist_status[17:0] == {2'b01, mask & 8'h0F, 8'h0F}, $sformatf("MBIST status 0x%05h part way through the run", mbist_status));

    while (mbist_run) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    check(run_starts == runs_before + 1, "not exactly one test ran");
    check(last_exit_hold == 4, $sformatf("admit_stop held %0d cycles after the run, expected 4", last_exit_hold));
    check(!admit_stop, "admit_stop still high after the test");
    check(mbist_status == {1'b1, 1'b0, mask, 8'hFF}, $sformatf("MBIST status 0x%05h after the test", mbist_status));
  endtask

  // Status crossing into tck. Every change of MBIST_STATUS is logged with
  // its time, and every value it takes is kept.
  realtime     tck_rise = 0.0;
  logic [17:0] status_before = '0;
  realtime     change_times [$];
  string       change_names [$];
  bit          status_held [logic [17:0]];

  always @(posedge tck) tck_rise = $realtime;

  always @(mbist_status) begin
    string name;
    if (mbist_status[16] && !status_before[16]) begin
      name = "start";
    end else if (mbist_status[7:0] == 8'hFF && status_before[7:0] != 8'hFF) begin
      name = (mbist_status[15:8] != 8'h00) ? "end with fail bits" : "end without fail bits";
    end else if (!mbist_status[16] && status_before[16]) begin
      name = "exit";
    end else begin
      name = "other change";
    end
    change_times.push_back($realtime);
    change_names.push_back(name);
    status_held[mbist_status] = 1'b1;
    status_before = mbist_status;
  end

  task automatic check_captured(input logic [17:0] word, input string when);
    check(word[7:0] == 8'h00 || word[7:0] == 8'hFF,
          $sformatf("TAP MBIST_STATUS 0x%05h %s: done bits %b, expected none or all", word, when, word[7:0]));
    check((word[15:8] & ~word[7:0]) == 8'h00,
          $sformatf("TAP MBIST_STATUS 0x%05h %s: a fail bit without its done bit", word, when));
    check(!word[16] || !word[17],
          $sformatf("TAP MBIST_STATUS 0x%05h %s: busy and reinitialized together", word, when));
    check(word[16] || word == 18'd0 || (word[7:0] == 8'hFF && word[17]),
          $sformatf("TAP MBIST_STATUS 0x%05h %s: not busy without a finished result", word, when));
    check(status_held.exists(word),
          $sformatf("TAP MBIST_STATUS 0x%05h %s: a value that MBIST_STATUS never held", word, when));
  endtask

  // From Run-Test/Idle with MBIST_STATUS selected. A change before a falling
  // tck edge reaches the first synchronizer stage at the next rising edge and
  // the second one edge later, so the capture is made at the edge after that,
  // where a bit that resolved late is still the old one.
  bit watch_on = 1'b0;
  bit capturing = 1'b0;
  int aimed [string];

  task automatic watch_crossing();
    logic [17:0] word;
    bit unused;
    string events;
    while (watch_on) begin
      @(negedge tck);
      if (!watch_on) break;
      events = "";
      foreach (change_times[i]) begin
        if (change_times[i] > tck_rise) begin
          events = (events == "") ? change_names[i] : {events, " and ", change_names[i]};
          if (aimed.exists(change_names[i])) aimed[change_names[i]]++;
          else aimed[change_names[i]] = 1;
        end
      end
      change_times.delete();
      change_names.delete();
      if (events != "") begin
        capturing = 1'b1;
        tms = 1'b1;
        tdi = 1'b0;
        @(posedge tck);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        for (int i = 0; i < 18; i++) begin
          tap_step(i == 17, 1'b0, word[i]);
        end
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        check_captured(word, $sformatf("captured three tck edges after the %s", events));
        capturing = 1'b0;
      end else begin
        tms = 1'b0;
        tdi = 1'b0;
      end
    end
  endtask

  // One test started from APB in a pclk slot of the tck period. With
  // end_with_exit the slices finish right after a rising tck edge, so that
  // the end and the exit are captured together. Otherwise they finish just
  // before a rising edge, and the exit, four clk cycles later, is captured
  // on its own.
  task automatic crossing_run(input int slot, input bit end_with_exit, input logic [7:0] mask);
    logic [3:0] captured_ir;
    logic [63:0] captured;
    fail_mask = mask;
    finish_now = 1'b0;
    watch_on = 1'b1;
    fork
      watch_crossing();
      begin
        @(posedge tck);
        repeat (slot) @(posedge pclk);
        expect_write(ADDR_MBIST_CTRL, 32'd1);
        while (!mbist_run) @(posedge clk);
        do @(posedge tck); while (capturing);
        if (end_with_exit) begin
          @(negedge clk);
        end else begin
          @(negedge tck);
          #15800;
          @(negedge clk);
        end
        finish_now = 1'b1;
        while (mbist_run || admit_stop) @(posedge clk);
        finish_now = 1'b0;
        repeat (4) @(posedge tck);
        while (capturing) @(posedge tck);
        watch_on = 1'b0;
      end
    join
    tap_dr(18, 64'd0, captured);
    check(captured[17:0] == {2'b10, mask, 8'hFF},
          $sformatf("TAP MBIST_STATUS 0x%05h after a test with fail bits %b, expected 0x%05h", captured[17:0], mask, {2'b10, mask, 8'hFF}));
  endtask

  // test sequence
  logic [3:0]  ir_out;
  logic [63:0] dr_out;
  int          edges;
  string       phase = "power-up";
  int          count_value [19];

  initial begin
    repeat (10) @(posedge pclk);
    presetn = 1'b1;
    trst_n = 1'b1;

    phase = "reset pipeline: asserted at once, released after the synchronizer and three stages";
    reset_latency(1'b1, edges);
    check(edges == 5, $sformatf("core reset released %0d clk edges after rst_n, expected 5", edges));
    reset_latency(1'b0, edges);
    check(edges == 0, $sformatf("core reset asserted %0d clk edges after rst_n, expected at once", edges));
    test_mode = 1'b1;
    reset_latency(1'b1, edges);
    check(edges == 3, $sformatf("test mode: core reset released after %0d clk edges, expected 3", edges));
    reset_latency(1'b0, edges);
    check(edges == 0, $sformatf("test mode: core reset asserted after %0d clk edges, expected at once", edges));
    test_mode = 1'b0;
    reset_latency(1'b1, edges);
    wait_core_ready();

    phase = "reset values of every register";
    expect_read(ADDR_ID, 32'h50B0_0001);
    expect_read(ADDR_MBIST_CTRL, 32'd0);
    expect_read(ADDR_MBIST_STATUS, 32'd0);
    for (int i = 0; i < 19; i++) begin
      expect_read(counter_address(i), 32'd0);
    end
    expect_defaults();

    phase = "class header lengths and reserve";
    for (int c = 0; c < 16; c++) begin
      expect_write(ADDR_CLASS + 12'(4 * c), 32'(8 * c + 4));
    end
    for (int c = 0; c < 16; c++) begin
      expect_read(ADDR_CLASS + 12'(4 * c), 32'(8 * c + 4));
      check(class_hlen[8 * c +: 8] == 8'(8 * c + 4), $sformatf("class_hlen[%0d] output wrong", c));
    end
    expect_write(ADDR_CLASS + 12'd60, 32'd128);
    expect_read(ADDR_CLASS + 12'd60, 32'd128);
    expect_write(ADDR_RESERVE, 32'd1);
    expect_read(ADDR_RESERVE, 32'd1);
    check(reserve == 6'd1, "reserve output wrong");
    expect_write(ADDR_RESERVE, 32'd63);
    expect_read(ADDR_RESERVE, 32'd63);

    phase = "illegal values change nothing";
    expect_error(1'b1, ADDR_CLASS + 12'd12, 32'd0);
    expect_error(1'b1, ADDR_CLASS + 12'd12, 32'd2);
    expect_error(1'b1, ADDR_CLASS + 12'd12, 32'd6);
    expect_error(1'b1, ADDR_CLASS + 12'd12, 32'd130);
    expect_error(1'b1, ADDR_CLASS + 12'd12, 32'd132);
    expect_error(1'b1, ADDR_CLASS + 12'd12, 32'h0000_0108);
    expect_error(1'b1, ADDR_CLASS + 12'd12, 32'hFFFF_FF08);
    expect_read(ADDR_CLASS + 12'd12, 32'd28);
    check(class_hlen[31:24] == 8'd28, "class_hlen[3] output changed by an illegal write");
    expect_error(1'b1, ADDR_RESERVE, 32'd0);
    expect_error(1'b1, ADDR_RESERVE, 32'd64);
    expect_error(1'b1, ADDR_RESERVE, 32'h45);
    expect_error(1'b1, ADDR_RESERVE, 32'h8000_0001);
    expect_read(ADDR_RESERVE, 32'd63);
    check(reserve == 6'd63, "reserve output changed by an illegal write");

    phase = "read-only registers";
    expect_error(1'b1, ADDR_ID, 32'h1234_5678);
    expect_error(1'b1, ADDR_MBIST_STATUS, 32'h3_FFFF);
    expect_read(ADDR_ID, 32'h50B0_0001);
    expect_read(ADDR_MBIST_STATUS, 32'd0);

    phase = "unlisted and unaligned addresses";
    begin
      logic [11:0] unlisted [12];
      unlisted = '{12'h01C, 12'h020, 12'h03C, 12'h0A0, 12'h0BC, 12'h0E0, 12'h100, 12'h800, 12'hFFC, 12'h005, 12'h042, 12'h086};
      for (int i = 0; i < 12; i++) begin
        expect_error(1'b0, unlisted[i], 32'd0);
        expect_error(1'b1, unlisted[i], 32'd16);
      end
    end
    expect_read(ADDR_RESERVE, 32'd63);
    expect_read(ADDR_CLASS, 32'd4);
    expect_read(ADDR_CLASS + 12'd4, 32'd12);
    expect_read(ADDR_ADMIT + 12'd4, 32'd0);

    phase = "MBIST_CTRL: a zero does nothing";
    expect_write(ADDR_MBIST_CTRL, 32'd0);
    expect_write(ADDR_MBIST_CTRL, 32'hFFFF_FFFE);
    repeat (20) @(posedge clk);
    check(apb_start_pulses == 0, "MBIST_CTRL write without bit 0 gave a start");
    check(!admit_stop && !mbist_status[16], "MBIST started by a write of bit 0 = 0");

    phase = "counters: a different number of events on each, some together";
    for (int i = 0; i < 19; i++) begin
      count_value[i] = i + 3;
    end
    for (int k = 0; k < 22; k++) begin
      logic [18:0] which;
      for (int i = 0; i < 19; i++) begin
        which[i] = (k < count_value[i]);
      end
      pulse_events(which);
    end
    repeat (4) @(posedge clk);
    for (int i = 0; i < 19; i++) begin
      expect_read(counter_address(i), 32'(count_value[i]));
    end

    phase = "clear by any write, others untouched";
    expect_write(counter_address(2), 32'hDEAD_BEEF);
    expect_read(counter_address(2), 32'd0);
    expect_read(counter_address(3), 32'(count_value[3]));
    for (int i = 0; i < 19; i++) begin
      expect_write(counter_address(i), 32'd0);
      expect_read(counter_address(i), 32'd0);
    end

    phase = "idle: every register clock gate closed";
    repeat (8) @(posedge clk);
    repeat (4) begin
      logic [21:0] open_gates;
      @(posedge clk);
      open_gates = {u_regs.u_decode_gate.enable, u_regs.u_setting_gate.enable, u_regs.u_answer_gate.enable,
                    u_regs.g_counter[0].u_gate.enable, u_regs.g_counter[1].u_gate.enable,
                    u_regs.g_counter[2].u_gate.enable, u_regs.g_counter[3].u_gate.enable,
                    u_regs.g_counter[4].u_gate.enable, u_regs.g_counter[5].u_gate.enable,
                    u_regs.g_counter[6].u_gate.enable, u_regs.g_counter[7].u_gate.enable,
                    u_regs.g_counter[8].u_gate.enable, u_regs.g_counter[9].u_gate.enable,
                    u_regs.g_counter[10].u_gate.enable, u_regs.g_counter[11].u_gate.enable,
                    u_regs.g_counter[12].u_gate.enable, u_regs.g_counter[13].u_gate.enable,
                    u_regs.g_counter[14].u_gate.enable, u_regs.g_counter[15].u_gate.enable,
                    u_regs.g_counter[16].u_gate.enable, u_regs.g_counter[17].u_gate.enable,
                    u_regs.g_counter[18].u_gate.enable};
      check(open_gates == '0, $sformatf("clock gates %b open with no access and no event", open_gates));
    end

    phase = "saturation";
    @(negedge clk);
    force u_regs.g_counter[5].count = 32'hFFFF_FFFD;
    force u_regs.g_counter[12].count = 32'hFFFF_FFFD;
    force u_regs.g_counter[17].count = 32'hFFFF_FFFD;
    @(negedge clk);
    release u_regs.g_counter[5].count;
    release u_regs.g_counter[12].count;
    release u_regs.g_counter[17].count;
    for (int k = 0; k < 5; k++) begin
      pulse_events(19'h2_1020);
    end
    expect_read(counter_address(5), 32'hFFFF_FFFF);
    expect_read(counter_address(12), 32'hFFFF_FFFF);
    expect_read(counter_address(17), 32'hFFFF_FFFF);
    expect_write(counter_address(12), 32'd1);
    expect_read(counter_address(12), 32'd0);
    expect_read(counter_address(5), 32'hFFFF_FFFF);

    phase = "TAP: IDCODE after trst_n, instruction capture, BYPASS";
    tap_step(1'b0, 1'b0, dr_out[0]);
    tap_dr(32, 64'd0, dr_out);
    check(dr_out[31:0] == 32'h0A5B_0C4D, $sformatf("IDCODE read 0x%08h after trst_n", dr_out[31:0]));
    tap_ir(4'b1111, ir_out);
    check(ir_out == 4'b0101, $sformatf("instruction register captured %b", ir_out));
    tap_dr(9, 64'h1AD, dr_out);
    check(dr_out[8:0] == 9'h15A, $sformatf("BYPASS gave %h, expected captured 0 then tdi delayed by one", dr_out[8:0]));
    begin
      logic [3:0] unused_codes [7];
      unused_codes = '{4'b0000, 4'b0100, 4'b0101, 4'b0111, 4'b1000, 4'b1010, 4'b1110};
      for (int i = 0; i < 7; i++) begin
        tap_ir(unused_codes[i], ir_out);
        tap_dr(6, 64'h2D, dr_out);
        check(dr_out[5:0] == 6'h1A, $sformatf("code %b does not select BYPASS", unused_codes[i]));
      end
    end
    tap_reset_by_tms();
    tap_dr(32, 64'd0, dr_out);
    check(dr_out[31:0] == 32'h0A5B_0C4D, "IDCODE not selected after Test-Logic-Reset through tms");
    tap_ir(4'b0001, ir_out);
    tap_dr(40, 64'hA5, dr_out);
    check(dr_out[39:0] == 40'hA5_0A5B_0C4D, "IDCODE register is not 32 bits long");

    phase = "MBIST_START with a zero starts nothing";
    tap_ir(4'b0010, ir_out);
    tap_dr(1, 64'd0, dr_out);
    check(dr_out[0] == 1'b0, "MBIST_START register did not capture 0");
    repeat (200) @(posedge clk);
    check(!mbist_status[16] && run_starts == 0, "MBIST_START with 0 started a test");

    phase = "MBIST from APB and from the TAP";
    run_mbist(1'b0, 8'h24);
    expect_read(ADDR_MBIST_STATUS, 32'h2_24FF);
    tap_ir(4'b0011, ir_out);
    tap_dr(18, 64'd0, dr_out);
    check(dr_out[17:0] == 18'h2_24FF, $sformatf("TAP MBIST_STATUS read 0x%05h", dr_out[17:0]));
    tap_dr(24, 64'h33, dr_out);
    check(dr_out[23:0] == {6'h33, 18'h2_24FF}, "MBIST_STATUS register is not 18 bits long");
    run_mbist(1'b1, 8'h81);
    expect_read(ADDR_MBIST_STATUS, 32'h2_81FF);
    run_mbist(1'b1, 8'h00);
    tap_ir(4'b0011, ir_out);
    tap_dr(18, 64'd0, dr_out);
    check(dr_out[17:0] == 18'h2_00FF, $sformatf("TAP MBIST_STATUS read 0x%05h", dr_out[17:0]));

    phase = "trst_n alone in a shift of MBIST_START: TAP back to IDCODE, registers and MBIST untouched";
    tap_ir(4'b0010, ir_out);
    tap_step(1'b1, 1'b0, dr_out[0]);
    tap_step(1'b0, 1'b0, dr_out[0]);
    tap_step(1'b0, 1'b1, dr_out[0]);
    tap_step(1'b0, 1'b1, dr_out[0]);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    repeat (100) @(posedge clk);
    check(!mbist_status[16], "trst_n started a test");
    tap_step(1'b0, 1'b0, dr_out[0]);
    tap_dr(32, 64'd0, dr_out);
    check(dr_out[31:0] == 32'h0A5B_0C4D, "IDCODE not selected after trst_n");
    expect_read(ADDR_RESERVE, 32'd63);
    expect_read(ADDR_CLASS + 12'd60, 32'd128);

    phase = "core reset alone: APB answers with an error within a few cycles, TAP keeps its instruction";
    tap_ir(4'b0011, ir_out);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge pclk);
    expect_error(1'b0, ADDR_ID, 32'd0);
    check(wait_cycles <= 3, $sformatf("error answer during core reset took %0d cycles", wait_cycles));
    expect_error(1'b1, ADDR_RESERVE, 32'd10);
    check(wait_cycles <= 3, $sformatf("error answer during core reset took %0d cycles", wait_cycles));
    tap_dr(18, 64'h3_FFFF, dr_out);
    check(dr_out[17:0] == 18'd0, "MBIST_STATUS does not read zero during core reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    tap_dr(18, 64'd0, dr_out);
    check(dr_out[17:0] == 18'd0, "TAP lost its instruction in a core reset");
    expect_defaults();
    expect_read(counter_address(5), 32'd0);

    phase = "core reset with a request outstanding, at many offsets";
    for (int offset = 0; offset < 40; offset++) begin
      int waited;
      reserve_written = 1'b0;
      fork
        apb(1'b1, ADDR_RESERVE, 32'd10);
        begin
          @(posedge pclk);
          repeat (offset) #607;
          rst_n = 1'b0;
        end
      join
      check(read_error || reserve_written, $sformatf("offset %0d: write answered without error but not done", offset));
      repeat (5) @(posedge pclk);
      rst_n = 1'b1;
      wait_core_ready();
      expect_read(ADDR_RESERVE, 32'd36);
      expect_write(ADDR_RESERVE, 32'd20);
      expect_read(ADDR_RESERVE, 32'd20);
    end

    phase = "first access as the core leaves reset";
    for (int offset = 0; offset < 12; offset++) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (5) @(posedge pclk);
      rst_n = 1'b1;
      while (!core_ready) begin
        @(posedge clk);
      end
      repeat (offset) #1709;
      apb(1'b0, ADDR_RESERVE, 32'd0);
      check(read_error || read_data == 32'd36, $sformatf("offset %0d: first read after core reset gave 0x%08h", offset, read_data));
    end
    wait_core_ready();

    phase = "APB reset alone while idle: the last access is not repeated";
    expect_write(ADDR_RESERVE, 32'd5);
    for (int pass = 0; pass < 2; pass++) begin
      expect_write(counter_address(0), 32'd0);
      for (int k = 0; k < 3; k++) begin
        pulse_events(19'h0_0001);
      end
      @(negedge pclk);
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      presetn = 1'b1;
      expect_read(counter_address(0), 32'd3);
      expect_read(ADDR_RESERVE, 32'd5);
    end

    phase = "APB reset alone, in the middle of a counter clear: no late or repeated clear";
    for (int offset = 0; offset < 30; offset++) begin
      int count_before;
      int count_after;
      expect_write(counter_address(0), 32'd0);
      for (int k = 0; k < 3; k++) begin
        pulse_events(19'h0_0001);
      end
      fork
        apb(1'b1, counter_address(0), 32'd0);
        begin
          @(posedge pclk);
          repeat (offset) #1013;
          presetn = 1'b0;
        end
      join
      psel = 1'b0;
      penable = 1'b0;
      repeat (2) @(posedge pclk);
      check(!pready, "pready high during APB reset");
      presetn = 1'b1;
      expect_read(ADDR_RESERVE, 32'd5);
      for (int k = 0; k < 4; k++) begin
        pulse_events(19'h0_0001);
      end
      apb(1'b0, counter_address(0), 32'd0);
      count_before = read_data;
      check(count_before == 4 || count_before == 7, $sformatf("offset %0d: ADMIT_CNT[0] is %0d after an abandoned clear", offset, count_before));
      repeat (50) @(posedge pclk);
      pulse_events(19'h0_0001);
      pulse_events(19'h0_0001);
      apb(1'b0, counter_address(0), 32'd0);
      count_after = read_data;
      check(count_after == count_before + 2, $sformatf("offset %0d: counter went from %0d to %0d, a late clear", offset, count_before, count_after));
    end
    check(reserve == 6'd5 && class_hlen == {16{8'd64}}, "APB reset changed a core register");

    phase = "MBIST cut short by a core reset";
    splitter_idle = 1'b0;
    expect_write(ADDR_MBIST_CTRL, 32'd1);
    splitter_idle = 1'b1;
    while (!mbist_run) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    check(!mbist_run && !admit_stop && mbist_status == 18'd0, "core reset did not end the test");
    rst_n = 1'b1;
    wait_core_ready();
    expect_read(ADDR_MBIST_STATUS, 32'd0);

    phase = "TAP MBIST_STATUS captured as the status changes, each synchronizer bit resolving at random";
    begin
      logic [7:0] masks [8];
      masks = '{8'h00, 8'h24, 8'h00, 8'h81, 8'h5A, 8'h00, 8'hFF, 8'h00};
      finish_together = 1'b1;
      splitter_idle = 1'b1;
      egress_idle = 1'b1;
      hdr_credit_full = 8'hFF;
      tap_ir(4'b0011, ir_out);
      status_held.delete();
      status_held[mbist_status] = 1'b1;
      change_times.delete();
      change_names.delete();
      pbuf_sync_model_pkg::enable = 1'b1;
      for (int r = 0; r < 8; r++) begin
        crossing_run(r % 4, r % 4 < 2, masks[r]);
      end
      pbuf_sync_model_pkg::enable = 1'b0;
      finish_together = 1'b0;
      $display("status crossing: %0d synchronizers modelled, %0d bits resolved late, aimed captures %p",
               pbuf_sync_model_pkg::bound, pbuf_sync_model_pkg::resolved_old, aimed);
      check(pbuf_sync_model_pkg::resolved_old > 0, "no synchronizer bit resolved late");
      foreach (masks[i]) begin
        string name;
        name = (i == 0) ? "start" : (i == 1) ? "end with fail bits" : (i == 2) ? "end without fail bits" : "exit";
        if (i < 4) check(aimed.exists(name), $sformatf("no TAP capture aimed at a status %s", name));
      end
    end

    if (errors == 0) begin
      $display("PASS ctrl_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL ctrl_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1, "ctrl_tb failed");
    end
  end

  initial begin
    #5ms;
    $display("FAIL ctrl_tb: timeout in %s", phase);
    $fatal(1, "ctrl_tb timeout");
  end

endmodule
