// Egress request capture and round-robin grant over the eight slices
module pbuf_return_arbiter
  import pbuf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [ER_W-1:0] er_north,
  input  logic [ER_W-1:0] er_south,
  input  logic            allow,
  output logic            accept,
  output logic [2:0]      accept_slice,
  output er_slot_t        accept_request,
  output logic            accept_two_rows,
  output logic [8:0]      accept_pay_rows
);

  er_slot_t          incoming [SLICES];
  er_slot_t          request [SLICES];
  logic [SLICES-1:0] expected_seq;
  logic [SLICES-1:0] expected_next;
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] two_rows;
  logic [8:0]        pay_rows [SLICES];
  logic [SLICES-1:0] after_last;
  logic [SLICES-1:0] masked;
  logic [SLICES-1:0] candidates;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] below_grant;

  // slots from the two rows
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      incoming[p] = er_slot_t'(er_north[p*ER_SLOT_W +: ER_SLOT_W]);
      incoming[p+4] = er_slot_t'(er_south[p*ER_SLOT_W +: ER_SLOT_W]);
    end
  end

  // Request registers after the chain
  // These registers take a plain enable rather than a clock gate. The slot's valid bit
  // arrives from the end of the chain late in the cycle, and a gate, clocked ahead of
  // the registers below it, needed it about 200 ps sooner.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (incoming[s].valid) request[s] <= incoming[s];
    end
  end

  // The sequence check is made on the way into the register, against the expected value
  // after this cycle's grant, so the grant logic starts from a flop.
  assign expected_next = accept ? (expected_seq ^ grant) : expected_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        eligible[s] <= incoming[s].valid && (incoming[s].seq == expected_next[s]);
      end
    end
  end

  // per-slot checks and sizes
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      two_rows[s] = request[s].hdr_len > 8'd64;
      pay_rows[s] = 9'((15'(request[s].pay_len) + 15'd63) >> 6);
    end
  end

  // round-robin grant
  always_comb begin
    masked = eligible & after_last;
    candidates = (masked != '0) ? masked : eligible;
    below_grant = '0;
    for (int s = 1; s < SLICES; s++) begin
      below_grant[s] = below_grant[s-1] || candidates[s-1];
    end
    grant = candidates & ~below_grant;
  end

  always_comb begin
    accept_request = '0;
    accept_slice = '0;
    accept_two_rows = 1'b0;
    accept_pay_rows = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        accept_request |= request[s];
        accept_slice |= 3'(s);
        accept_two_rows |= two_rows[s];
        accept_pay_rows |= pay_rows[s];
      end
    end
  end

  assign accept = allow && (eligible != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_seq <= '0;
      after_last <= '0;
    end else if (accept) begin
      expected_seq <= expected_next;
      after_last <= below_grant;
    end
  end

endmodule
