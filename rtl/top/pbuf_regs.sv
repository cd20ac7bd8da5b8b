// APB register file. Registers and counters live in the core domain behind
// the APB bridge. Each access takes two clk cycles: the held address and data
// are decoded and checked, then the write is done or the read word is chosen.
// A rejected access returns an error and changes nothing.
module pbuf_regs (
  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // core
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,
  output logic [127:0] class_hlen,
  output logic [5:0]   reserve,
  output logic         mbist_start,
  input  logic [17:0]  mbist_status,
  input  logic [7:0]   admit_event,
  input  logic [7:0]   drop_event,
  input  logic         trunc_event,
  input  logic         egress_event,
  input  logic         cl_drop_event,
  input  logic         test_mode
);

  localparam logic [31:0] ID_VALUE = 32'h50B0_0001;
  localparam logic [7:0]  HLEN_RESET = 8'd64;
  localparam logic [5:0]  RESERVE_RESET = 6'd36;

  // counter order: ADMIT_CNT[0..7], DROP_CNT[0..7], TRUNC_CNT, EGRESS_CNT, CL_DROP_CNT
  localparam int unsigned COUNTERS = 19;
  localparam int unsigned TRUNC_INDEX = 16;
  localparam int unsigned EGRESS_INDEX = 17;
  localparam int unsigned CL_DROP_INDEX = 18;

  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  pbuf_apb_bridge u_bridge (
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .clk         (clk),
    .rst_n       (rst_n),
    .core_ready  (core_ready),
    .reg_request (reg_request),
    .reg_write   (reg_write),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  // address decode
  logic [9:0]          word;
  logic                aligned;
  logic                hit_id;
  logic                hit_reserve;
  logic                hit_mbist_ctrl;
  logic                hit_mbist_status;
  logic [15:0]         hit_class;
  logic [COUNTERS-1:0] hit_counter;
  logic                hit_any;
  logic                hlen_legal;
  logic                reserve_legal;
  logic                read_only;
  logic                illegal_value;

  assign word = reg_address[11:2];
  assign aligned = (reg_address[1:0] == 2'd0);
  assign hit_id = aligned && (word == 10'h000);
  assign hit_reserve = aligned && (word == 10'h001);
  assign hit_mbist_ctrl = aligned && (word == 10'h002);
  assign hit_mbist_status = aligned && (word == 10'h003);

  always_comb begin
    hit_class = '0;
    hit_counter = '0;
    if (aligned && (word[9:4] == 6'h01)) begin
      hit_class[word[3:0]] = 1'b1;
    end
    if (aligned && (word[9:3] == 7'h04)) begin
      hit_counter[{2'd0, word[2:0]}] = 1'b1;
    end
    if (aligned && (word[9:3] == 7'h06)) begin
      hit_counter[{2'd1, word[2:0]}] = 1'b1;
    end
    hit_counter[TRUNC_INDEX] = aligned && (word == 10'h004);
    hit_counter[EGRESS_INDEX] = aligned && (word == 10'h005);
    hit_counter[CL_DROP_INDEX] = aligned && (word == 10'h006);
  end

  assign hit_any = hit_id || hit_reserve || hit_mbist_ctrl || hit_mbist_status || (|hit_class) || (|hit_counter);

  // legal values
  assign hlen_legal = (reg_wdata[31:8] == 24'd0) && (reg_wdata[1:0] == 2'd0) && (reg_wdata[7:2] != 6'd0) && (reg_wdata[7:0] <= 8'd128);
  assign reserve_legal = (reg_wdata[31:6] == 26'd0) && (reg_wdata[5:0] != 6'd0);
  assign read_only = hit_id || hit_mbist_status;
  assign illegal_value = ((|hit_class) && !hlen_legal) || (hit_reserve && !reserve_legal);

  // decode stage
  logic                access_valid;
  logic                access_write;
  logic                access_error;
  logic [7:0]          access_wdata;
  logic                select_id;
  logic                select_reserve;
  logic                select_mbist_ctrl;
  logic                select_mbist_status;
  logic [15:0]         select_class;
  logic [COUNTERS-1:0] select_counter;

  // The gate enables start from lightly loaded registers: access_gate is a
  // copy of access_valid, and gate_reset opens the gates from the second
  // edge of a reset, which lasts at least five edges.
  logic access_gate;
  logic gate_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_gate <= 1'b0;
    end else begin
      access_valid <= reg_request;
      access_gate <= reg_request;
    end
  end

  always_ff @(posedge clk) begin
    gate_reset <= !rst_n;
  end

  // The selects are reset so that a netlist started from unknown values agrees
  // with the RTL, where access_valid alone keeps them unused.
  logic decode_clk;

  pbuf_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (reg_request || gate_reset),
    .test_enable (test_mode),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_error <= 1'b0;
      select_id <= 1'b0;
      select_reserve <= 1'b0;
      select_mbist_ctrl <= 1'b0;
      select_mbist_status <= 1'b0;
      select_class <= '0;
      select_counter <= '0;
    end else if (reg_request) begin
      access_write <= reg_write;
      access_error <= !hit_any || (reg_write && (read_only || illegal_value));
      access_wdata <= reg_wdata[7:0];
      select_id <= hit_id;
      select_reserve <= hit_reserve;
      select_mbist_ctrl <= hit_mbist_ctrl;
      select_mbist_status <= hit_mbist_status;
      select_class <= hit_class;
      select_counter <= hit_counter;
    end
  end

  // access stage
  logic                write_enable;
  logic [COUNTERS-1:0] counter_clear;

  assign write_enable = access_valid && access_write && !access_error;
  assign counter_clear = {COUNTERS{write_enable}} & select_counter;

  // settings, clocked only for an access
  logic setting_clk;

  pbuf_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (access_gate || gate_reset),
    .test_enable (test_mode),
    .gated_clk   (setting_clk)
  );

  // class header lengths
  logic [7:0] header_length [16];

  for (genvar c = 0; c < 16; c++) begin : g_class
    always_ff @(posedge setting_clk) begin
      if (!rst_n) begin
        header_length[c] <= HLEN_RESET;
      end else if (write_enable && select_class[c]) begin
        header_length[c] <= access_wdata[7:0];
      end
    end

    assign class_hlen[8*c +: 8] = header_length[c];
  end

  // reserve
  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      reserve <= RESERVE_RESET;
    end else if (write_enable && select_reserve) begin
      reserve <= access_wdata[5:0];
    end
  end

  // MBIST start pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_enable && select_mbist_ctrl && access_wdata[0];
    end
  end

  // event capture
  logic [COUNTERS-1:0] events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {cl_drop_event, egress_event, trunc_event, drop_event, admit_event};
    end
  end

  // saturating counters
  // A clearing write in the cycle of an event leaves the count at one, so the
  // event is not lost.
  logic [31:0] counter [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (events[i] || access_gate || gate_reset),
      .test_enable (test_mode),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else if (counter_clear[i]) begin
        count <= {31'd0, events[i]};
      end else if (events[i] && (count != 32'hFFFF_FFFF)) begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // read data
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (select_id) begin
      read_word = read_word | ID_VALUE;
    end
    if (select_reserve) begin
      read_word = read_word | {26'd0, reserve};
    end
    if (select_mbist_status) begin
      read_word = read_word | {14'd0, mbist_status};
    end
    for (int c = 0; c < 16; c++) begin
      if (select_class[c]) begin
        read_word = read_word | {24'd0, header_length[c]};
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (select_counter[i]) begin
        read_word = read_word | counter[i];
      end
    end
  end

  // answer to the bridge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= access_valid;
    end
  end

  logic answer_clk;

  pbuf_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (test_mode),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    reg_error <= access_error;
    reg_rdata <= access_write ? 32'd0 : read_word;
  end

endmodule
