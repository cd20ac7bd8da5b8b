// Row queue and ingress chain output register. Up to two words arrive in a
// cycle and one leaves. A word that finds no backlog goes straight into the
// chain register, so the entries hold only the words that wait.
module pbuf_split_queue
  import pbuf_pkg::*;
#(
  parameter int unsigned DEPTH = 3
)
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       active,
  input  logic [1:0]                 push_count,
  input  ig_word_t                   push_word [2],
  output logic [IG_W-1:0]            out_word,
  output logic [$clog2(DEPTH+1)-1:0] waiting,
  output logic                       empty
);

  localparam int unsigned CW = $clog2(DEPTH+1);

  ig_word_t         stored [DEPTH];
  ig_word_t         entries [DEPTH];
  logic [CW-1:0]    count;
  logic             backlog;
  logic [CW+1:0]    count_next;
  logic             head_valid;
  logic [DEPTH-1:0] shift_select;
  logic [DEPTH-1:0] first_select;

  // Words can only arrive while the push stage holds a beat or a descriptor
  // waits (active), so the storage is clocked then and while a backlog drains.
  // The backlog flag for the gates is a copy of head_valid, because
  // head_valid itself selects every bit of the chain register's input.
  logic store_clk;
  logic chain_clk;
  logic gate_backlog;

  pbuf_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (active || gate_backlog),
    .test_enable (test_mode),
    .gated_clk   (store_clk)
  );

  pbuf_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (active || gate_backlog),
    .test_enable (test_mode),
    .gated_clk   (chain_clk)
  );

  assign backlog = (count != '0);
  assign count_next = {2'b00, count} + {{CW{1'b0}}, push_count} - {{CW+1{1'b0}}, backlog || push_count != 2'd0};
  assign empty = !backlog;
  assign waiting = count;

  // Storage. The head leaves in every cycle with a backlog, so the entries
  // shift towards entry 0 and never hold, and new words land behind the
  // last one that stays. Entries past the backlog are don't care. Odd
  // entries and the chain register hold their word inverted, so that each
  // register takes the inverting output of the one behind it directly.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entries[e] = (e % 2 == 1) ? ~stored[e] : stored[e];
    end
  end

  always_ff @(posedge store_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      ig_word_t word;
      if (e + 1 < DEPTH && shift_select[e]) begin
        word = entries[(e + 1) % DEPTH];
      end else if (first_select[e]) begin
        word = push_word[0];
      end else begin
        word = push_word[1];
      end
      stored[e] <= (e % 2 == 1) ? ~word : word;
    end
  end

  // the selects are decoded from the next count to keep the count off the wide fanout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
      gate_backlog <= 1'b0;
      shift_select <= '0;
      first_select <= '0;
    end else begin
      count <= count_next[CW-1:0];
      head_valid <= (count_next != '0);
      gate_backlog <= (count_next != '0);
      for (int e = 0; e < DEPTH; e++) begin
        shift_select[e] <= (count_next > (CW+2)'(e + 1));
        first_select[e] <= (count_next == (CW+2)'(e + 1));
      end
    end
  end

  // The check starts after the first edge that samples rst_n low, for the
  // same reason as the splitter's. The flag drives nothing.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (count_next <= (CW+2)'(DEPTH));
    end
  end

  // chain output register
  ig_word_t next_word;
  ig_word_t chain_inverted;
  logic     chain_valid;
  logic     chain_lnk_valid;
  logic     chain_dsc_valid;

  assign next_word = head_valid ? entries[0] : push_word[0];

  // only the valid bits need a reset, the fields behind them are don't care
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      chain_lnk_valid <= 1'b0;
      chain_dsc_valid <= 1'b0;
    end else begin
      chain_valid <= next_word.valid;
      chain_lnk_valid <= next_word.lnk_valid;
      chain_dsc_valid <= next_word.dsc_valid;
    end
  end

  always_ff @(posedge chain_clk) begin
    chain_inverted <= ~next_word;
  end

  always_comb begin
    ig_word_t word;
    word = ~chain_inverted;
    word.valid = chain_valid;
    word.lnk_valid = chain_lnk_valid;
    word.dsc_valid = chain_dsc_valid;
    out_word = word;
  end

endmodule
