// Payload realignment and the egress output register. Each word read from the buffer is
// rotated left by the beat's amount and its low bytes are replaced from the carry, which
// holds the previous word after its rotation, so the header's last row and the wrapped
// bytes of the previous payload row fill the front of the beat. There is no skid register:
// the drain sees tready through out_ready and holds its step while the output is full.
module pbuf_rejoin_shift (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         read_valid,
  input  logic [511:0] read_word,
  input  logic [5:0]   read_amount,
  input  logic         beat_valid,
  input  logic         beat_pending,
  input  logic [63:0]  beat_low_mask,
  input  logic [63:0]  beat_keep,
  input  logic         beat_last,
  input  logic [16:0]  beat_user,
  input  logic [2:0]   beat_dest,
  output logic         out_ready,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [16:0]  m_axis_tuser,
  output logic [2:0]   m_axis_tdest,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic [511:0] stage_word [7];
  logic [511:0] rotated;
  logic [511:0] carry;

  assign out_ready = !m_axis_tvalid || m_axis_tready;

  // byte rotation, one stage per amount bit
  always_comb begin
    stage_word[0] = read_word;
    for (int k = 0; k < 6; k++) begin
      for (int j = 0; j < 64; j++) begin
        if (read_amount[k]) begin
          stage_word[k+1][j*8 +: 8] = stage_word[k][((j + 64 - (1 << k)) % 64)*8 +: 8];
        end else begin
          stage_word[k+1][j*8 +: 8] = stage_word[k][j*8 +: 8];
        end
      end
    end
    rotated = stage_word[6];
  end

  // The carry and the output register are held by clock gates. Their enables
  // follow m_axis_tready and settle late in the cycle, so the carry gate's
  // margin (162 ps at synthesis) must still cover its early clock once placed.
  // The output register loads only while a packet is being drained
  // (beat_pending, a register), and keeps its data once tvalid falls.
  logic carry_clk;
  logic out_clk;

  pbuf_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_mode),
    .gated_clk   (carry_clk)
  );

  pbuf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_ready && beat_pending),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= rotated;
  end

  // The data and keep bits are held inverted, so the flops' inverting outputs
  // drive the ports without an inverter per bit.
  logic [511:0] data_inverted;
  logic [63:0]  keep_inverted;

  // merge with the carry into the output register
  always_ff @(posedge out_clk) begin
    for (int j = 0; j < 64; j++) begin
      data_inverted[j*8 +: 8] <= ~(beat_low_mask[j] ? carry[j*8 +: 8] : rotated[j*8 +: 8]);
    end
    keep_inverted <= ~beat_keep;
    m_axis_tuser <= beat_user;
    m_axis_tdest <= beat_dest;
  end

  assign m_axis_tdata = ~data_inverted;
  assign m_axis_tkeep = ~keep_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_ready) begin
      m_axis_tvalid <= beat_valid;
    end
  end

  // tlast loads with the gated output register but resets with tvalid, so
  // that it is never unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (out_ready && beat_pending) begin
      m_axis_tlast <= beat_last;
    end
  end

endmodule
