// Row queue in front of an ingress chain output register, up to three pushes a cycle
module pbuf_split_queue
  import pbuf_pkg::*;
#(
  parameter int unsigned DEPTH = 8
)
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        push_count,
  input  ig_word_t          push_word [3],
  output logic [IG_W-1:0]   out_word,
  output logic [$clog2(DEPTH+1)-1:0] free_places,
  output logic              empty
);

  localparam int unsigned PW = $clog2(DEPTH);
  localparam int unsigned CW = $clog2(DEPTH+1);

  ig_word_t        entries [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [PW-1:0]   read_pointer;
  logic [CW-1:0]   count;
  logic            pop;
  logic [CW+1:0]   count_next;

  assign pop = (count != '0);
  assign empty = (count == '0);
  assign free_places = CW'(DEPTH) - count;
  assign count_next = {2'b00, count} + {{CW{1'b0}}, push_count} - {{CW+1{1'b0}}, pop};

  // storage, addressed by a one-hot write pointer to keep the wide write short
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic first_here;
      logic second_here;
      logic third_here;
      first_here = write_select[e];
      second_here = write_select[(e + DEPTH - 1) % DEPTH];
      third_here = write_select[(e + DEPTH - 2) % DEPTH];
      if (first_here && push_count != 2'd0) begin
        entries[e] <= push_word[0];
      end else if (second_here && push_count >= 2'd2) begin
        entries[e] <= push_word[1];
      end else if (third_here && push_count == 2'd3) begin
        entries[e] <= push_word[2];
      end
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_pointer <= '0;
      count <= '0;
    end else begin
      case (push_count)
        2'd1: write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        2'd2: write_select <= {write_select[DEPTH-3:0], write_select[DEPTH-1:DEPTH-2]};
        2'd3: write_select <= {write_select[DEPTH-4:0], write_select[DEPTH-1:DEPTH-3]};
        default: write_select <= write_select;
      endcase
      read_pointer <= read_pointer + PW'(pop);
      count <= count_next[CW-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= (CW+2)'(DEPTH));
    end
  end

  // chain output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_word <= '0;
    end else if (pop) begin
      out_word <= entries[read_pointer];
    end else begin
      out_word <= '0;
    end
  end

endmodule
