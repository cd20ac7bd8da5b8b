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

  er_slot_t          request [SLICES];
  logic [SLICES-1:0] request_valid;
  logic [SLICES-1:0] expected_seq;
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] two_rows;
  logic [8:0]        pay_rows [SLICES];
  logic [2:0]        last_grant;
  logic              found;
  logic [2:0]        winner;

  // request registers after the chain
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      request[p] <= er_slot_t'(er_north[p*ER_SLOT_W +: ER_SLOT_W]);
      request[p+4] <= er_slot_t'(er_south[p*ER_SLOT_W +: ER_SLOT_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        request_valid[p] <= er_north[p*ER_SLOT_W + ER_SLOT_W - 1];
        request_valid[p+4] <= er_south[p*ER_SLOT_W + ER_SLOT_W - 1];
      end
    end
  end

  // per-slot checks and sizes
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      eligible[s] = request_valid[s] && (request[s].seq == expected_seq[s]);
      two_rows[s] = request[s].hdr_len > 8'd64;
      pay_rows[s] = 9'((15'(request[s].pay_len) + 15'd63) >> 6);
    end
  end

  // round robin after the last grant
  always_comb begin
    found = 1'b0;
    winner = '0;
    for (int k = 1; k <= SLICES; k++) begin
      if (!found && eligible[3'(last_grant + 3'(k))]) begin
        found = 1'b1;
        winner = 3'(last_grant + 3'(k));
      end
    end
  end

  assign accept = allow && found;
  assign accept_slice = winner;
  assign accept_request = request[winner];
  assign accept_two_rows = two_rows[winner];
  assign accept_pay_rows = pay_rows[winner];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_seq <= '0;
      last_grant <= 3'd7;
    end else if (accept) begin
      expected_seq[winner] <= ~expected_seq[winner];
      last_grant <= winner;
    end
  end

endmodule
