// Free commands waiting for one row's command word, two pushes and one pop a cycle
module pbuf_return_free_queue #(
  parameter int unsigned DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       push_a,
  input  logic [9:0] data_a,
  input  logic       push_b,
  input  logic [9:0] data_b,
  input  logic       pop,
  output logic       head_valid,
  output logic [9:0] head,
  output logic       room,
  output logic       empty
);

  localparam int unsigned PW = $clog2(DEPTH);

  logic [9:0]  store [DEPTH];
  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic [PW:0]   count;
  logic [PW-1:0] second_ptr;
  logic [1:0]    pushes;
  logic          popped;

  assign second_ptr = write_ptr + PW'(push_a);
  assign pushes = 2'(push_a) + 2'(push_b);
  assign popped = pop && head_valid;

  logic store_clk;

  pbuf_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (push_a || push_b),
    .test_enable (test_mode),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (push_a) begin
      store[write_ptr] <= data_a;
    end
    if (push_b) begin
      store[second_ptr] <= data_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PW'(pushes);
      read_ptr <= read_ptr + PW'(popped);
      count <= count + (PW+1)'(pushes) - (PW+1)'(popped);
    end
  end

  assign head_valid = count != '0;
  assign head = store[read_ptr];
  assign empty = count == '0;

  // Both pushers check only this flag and are registered in front of the queue, so four
  // places are kept spare.
  assign room = count <= (PW+1)'(DEPTH - 4);

endmodule
