// Free list FIFO in flops. The first HEAD_DEPTH entries sit in a shift register
// so that the entry to pop is always a register output, and a backing circular
// buffer refills the shift register as entries leave. Frees join the tail.
module pbuf_slice_free_list #(
  parameter int unsigned DEPTH = 64,
  parameter int unsigned HEAD_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      init,
  input  logic                      pop,
  input  logic                      push,
  input  logic [5:0]                push_index,
  output logic [HEAD_DEPTH-1:0][5:0] head,
  output logic [6:0]                count
);

  localparam int unsigned PTR_W = $clog2(DEPTH);
  localparam int unsigned HEAD_COUNT_W = $clog2(HEAD_DEPTH + 1);
  localparam int unsigned BACK_START = DEPTH - HEAD_DEPTH;

  logic [HEAD_DEPTH-1:0][5:0] head_q;
  logic [HEAD_DEPTH-1:0][5:0] head_next;
  logic [HEAD_COUNT_W-1:0]    head_count_q;
  logic [HEAD_DEPTH:0]        at_count;
  logic [HEAD_DEPTH-1:0]      fill_here;
  logic                       back_empty_q;
  logic [6:0]                 back_count_next;
  logic [DEPTH-1:0][5:0]      store_q;
  logic [PTR_W-1:0]           read_ptr_q;
  logic [PTR_W-1:0]           write_ptr_q;
  logic [6:0]                 back_count_q;
  logic [6:0]                 count_q;
  logic                       refill;
  logic                       push_to_head;
  logic                       push_to_back;
  logic [5:0]                 refill_index;

  // placement of the refill and the free
  // The position to fill is picked from count decodes with pop as the last
  // select, because pop arrives late from the ingress decode.
  assign refill = pop && !back_empty_q;
  assign push_to_head = push && back_empty_q && (pop || !at_count[HEAD_DEPTH]);
  assign push_to_back = push && !push_to_head;
  assign refill_index = store_q[read_ptr_q];

  always_comb begin
    for (int i = 0; i <= HEAD_DEPTH; i++) begin
      at_count[i] = head_count_q == HEAD_COUNT_W'(i);
    end
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      fill_here[i] = pop ? at_count[i + 1] : at_count[i];
    end
  end

  always_comb begin
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      if (pop && i + 1 < HEAD_DEPTH) begin
        head_next[i] = head_q[i + 1];
      end else begin
        head_next[i] = head_q[i];
      end
      if (fill_here[i] && refill) begin
        head_next[i] = refill_index;
      end else if (fill_here[i] && push_to_head) begin
        head_next[i] = push_index;
      end
    end
  end

  // head registers
  always_ff @(posedge clk) begin
    if (init) begin
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        head_q[i] <= 6'(i);
      end
      head_count_q <= HEAD_COUNT_W'(HEAD_DEPTH);
    end else begin
      head_q <= head_next;
      head_count_q <= head_count_q + HEAD_COUNT_W'(push_to_head) - HEAD_COUNT_W'(pop && !refill);
    end
  end

  // backing buffer
  always_ff @(posedge clk) begin
    if (init) begin
      for (int j = 0; j < DEPTH; j++) begin
        store_q[j] <= 6'((j + HEAD_DEPTH) % DEPTH);
      end
      read_ptr_q <= '0;
      write_ptr_q <= PTR_W'(BACK_START % DEPTH);
      back_count_q <= 7'(BACK_START);
      back_empty_q <= BACK_START == 0;
    end else begin
      if (push_to_back) begin
        store_q[write_ptr_q] <= push_index;
        write_ptr_q <= write_ptr_q == PTR_W'(DEPTH - 1) ? '0 : write_ptr_q + 1'b1;
      end
      if (refill) begin
        read_ptr_q <= read_ptr_q == PTR_W'(DEPTH - 1) ? '0 : read_ptr_q + 1'b1;
      end
      back_count_q <= back_count_next;
      back_empty_q <= back_count_next == 7'd0;
    end
  end

  assign back_count_next = back_count_q + 7'(push_to_back) - 7'(refill);

  // entries on the list
  always_ff @(posedge clk) begin
    if (init) begin
      count_q <= 7'(DEPTH);
    end else begin
      count_q <= count_q + 7'(push) - 7'(pop);
    end
  end

  assign head = head_q;
  assign count = count_q;

  // list discipline
  // The checks wait until init has been high on two edges in a row. From a
  // random start, init can be high for one edge before the slice has been
  // reset, because its sources (reset_q and the MBIST finish) are registers,
  // but not for two. Synthesis drops both flags, which drive nothing.
  logic previous_init = 1'b0;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    previous_init <= init;
    if (init && previous_init) begin
      checking <= 1'b1;
    end
    if (checking && !init) begin
      assert (!(pop && count_q == 7'd0));
      assert (!(push && count_q == 7'(DEPTH) && !pop));
      assert (back_count_q == 7'd0 || head_count_q == HEAD_COUNT_W'(HEAD_DEPTH));
      assert (back_empty_q == (back_count_q == 7'd0));
    end
  end

endmodule
