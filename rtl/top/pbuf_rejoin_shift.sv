// Payload realignment and the egress output register. Each beat's source word is rotated
// left by the header remainder in two registered steps, first by whole 8-byte groups and
// then by bytes, and its low bytes are replaced from the carry word, which holds either
// the header's last row or the rotated previous payload row. A skid register behind the
// output lets the whole pipeline stall on a registered signal instead of on tready.
module pbuf_rejoin_shift (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [511:0] beat_word,
  input  logic [5:0]   beat_amount,
  input  logic [63:0]  beat_low_mask,
  input  logic         beat_update_carry,
  input  logic [63:0]  beat_keep,
  input  logic         beat_last,
  input  logic [16:0]  beat_user,
  input  logic [2:0]   beat_dest,
  input  logic         carry_load,
  input  logic [511:0] carry_word,
  output logic         hold,
  output logic         empty,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [16:0]  m_axis_tuser,
  output logic [2:0]   m_axis_tdest,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [16:0]  user;
    logic [2:0]   dest;
  } beat_t;

  logic [511:0] coarse;
  logic         stage_valid;
  logic [511:0] stage_word;
  logic [2:0]   stage_fine;
  logic [63:0]  stage_low_mask;
  logic         stage_update_carry;
  logic [63:0]  stage_keep;
  logic         stage_last;
  logic [16:0]  stage_user;
  logic [2:0]   stage_dest;
  logic [511:0] fine;
  logic [511:0] carry;
  beat_t        merged;
  beat_t        out_beat;
  beat_t        skid_beat;
  logic         out_valid;
  logic         skid_valid;
  logic         advance;
  logic         out_free;

  assign hold = skid_valid;

  // group rotation
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      coarse[g*64 +: 64] = beat_word[{3'(g - int'(beat_amount[5:3])), 6'd0} +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      stage_word <= coarse;
      stage_fine <= beat_amount[2:0];
      stage_low_mask <= beat_low_mask;
      stage_update_carry <= beat_update_carry;
      stage_keep <= beat_keep;
      stage_last <= beat_last;
      stage_user <= beat_user;
      stage_dest <= beat_dest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (!hold) begin
      stage_valid <= beat_valid;
    end
  end

  // byte rotation and merge with the carry
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      fine[j*8 +: 8] = stage_word[{6'(j - int'(stage_fine)), 3'd0} +: 8];
    end
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      merged.data[j*8 +: 8] = stage_low_mask[j] ? carry[j*8 +: 8] : fine[j*8 +: 8];
    end
    merged.keep = stage_keep;
    merged.last = stage_last;
    merged.user = stage_user;
    merged.dest = stage_dest;
  end

  assign advance = stage_valid && !hold;

  // A new header row always wins the carry, because a beat still in the stage that wants to
  // update it is the last beat of the previous packet.
  always_ff @(posedge clk) begin
    if (!hold) begin
      if (carry_load) begin
        carry <= carry_word;
      end else if (stage_valid && stage_update_carry) begin
        carry <= fine;
      end
    end
  end

  // output and skid registers
  assign out_free = !out_valid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_beat <= skid_valid ? skid_beat : merged;
    end
    if (!out_free && advance) begin
      skid_beat <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || advance;
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b1;
    end
  end

  assign m_axis_tdata = out_beat.data;
  assign m_axis_tkeep = out_beat.keep;
  assign m_axis_tlast = out_beat.last;
  assign m_axis_tuser = out_beat.user;
  assign m_axis_tdest = out_beat.dest;
  assign m_axis_tvalid = out_valid;
  assign empty = !stage_valid && !out_valid && !skid_valid;

endmodule
