// March C- controller for the nine macros of a slice. One address counter runs
// over 256 addresses and each macro takes part while the address is below its
// depth. The read word of each macro is reduced to a difference bit in the
// cycle after the read, and the fail flag collects those bits a cycle later.
module pbuf_slice_mbist (
  input  logic              clk,
  input  logic              reset,
  input  logic              run,

  output logic              hold,
  output logic              finish,

  // macro controls
  output logic              header_ce,
  output logic              stripe_ce,
  output logic              ring_ce,
  output logic              write,
  output logic [7:0]        addr,
  output logic              data,
  input  logic [3:0][255:0] header_rd,
  input  logic [3:0][127:0] stripe_rd,
  input  logic [63:0]       ring_rd,

  output logic              done,
  output logic              fail,
  output logic              busy
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        seen_q;
  logic        running_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic [7:0]  addr_q;
  logic        last_addr_q;
  logic        check_q;
  logic        expect_q;
  logic        check_header_q;
  logic        check_ring_q;
  logic        draining_q;
  logic        settling_q;
  logic [8:0]  diff_q;
  logic        done_q;
  logic        fail_q;

  logic        start;
  logic        two_ops;
  logic        descending;
  logic        read_op;
  logic        op_value;
  logic        last_op;
  logic [3:0]  header_diff;
  logic [3:0]  stripe_diff;
  logic        ring_diff;

  assign start = run && !seen_q;
  assign finish = !run && seen_q;
  assign hold = run || seen_q;

  // element table: w0; r0 w1; r1 w0; down r0 w1; down r1 w0; r0
  assign two_ops = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign read_op = element_q != 3'd0 && !second_q;
  assign op_value = read_op ? (element_q == 3'd2 || element_q == 3'd4) : (element_q == 3'd1 || element_q == 3'd3);
  assign last_op = !two_ops || second_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_q <= 1'b0;
    end else begin
      seen_q <= run;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (reset || finish) begin
      running_q <= 1'b0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      addr_q <= 8'd0;
      last_addr_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      element_q <= 3'd0;
      second_q <= 1'b0;
      addr_q <= 8'd0;
      last_addr_q <= 1'b0;
    end else if (running_q) begin
      if (!last_op) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!last_addr_q) begin
          addr_q <= descending ? addr_q - 8'd1 : addr_q + 8'd1;
          last_addr_q <= descending ? addr_q == 8'd1 : addr_q == 8'd254;
        end else if (element_q == LAST_ELEMENT) begin
          running_q <= 1'b0;
        end else begin
          element_q <= element_q + 3'd1;
          addr_q <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
          last_addr_q <= 1'b0;
        end
      end
    end
  end

  assign header_ce = running_q && addr_q < 8'd64;
  assign ring_ce = running_q && addr_q < 8'd128;
  assign stripe_ce = running_q;
  assign write = !read_op;
  assign addr = addr_q;
  assign data = op_value;

  // compare one cycle after the read
  always_ff @(posedge clk) begin
    if (reset || finish) begin
      check_q <= 1'b0;
    end else begin
      check_q <= running_q && read_op;
    end
  end

  always_ff @(posedge clk) begin
    if (running_q) begin
      expect_q <= op_value;
      check_header_q <= addr_q < 8'd64;
      check_ring_q <= addr_q < 8'd128;
    end
  end

  // The expected word is all zero or all one, so each macro needs only an OR
  // and an AND of its bits, and the expected value picks one of the two.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      header_diff[m] = expect_q ? !(&header_rd[m]) : |header_rd[m];
      stripe_diff[m] = expect_q ? !(&stripe_rd[m]) : |stripe_rd[m];
    end
  end

  assign ring_diff = expect_q ? !(&ring_rd) : |ring_rd;

  always_ff @(posedge clk) begin
    if (reset || finish) begin
      diff_q <= '0;
    end else if (check_q) begin
      diff_q[3:0] <= check_header_q ? header_diff : 4'd0;
      diff_q[7:4] <= stripe_diff;
      diff_q[8] <= check_ring_q && ring_diff;
    end else begin
      diff_q <= '0;
    end
  end

  // result, held until run falls
  always_ff @(posedge clk) begin
    if (reset || finish) begin
      draining_q <= 1'b0;
      settling_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      draining_q <= running_q && last_op && last_addr_q && element_q == LAST_ELEMENT;
      settling_q <= draining_q;
      if (settling_q) begin
        done_q <= 1'b1;
      end
      if (diff_q != 9'd0) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign done = done_q;
  assign fail = done_q && fail_q;
  assign busy = hold;

endmodule
