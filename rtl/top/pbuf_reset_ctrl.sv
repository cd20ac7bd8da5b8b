// Core reset: asserted and released through clk flops, then fanned out to the
// top, the slices and the stream port gates from one stage. The release marker
// and the ready flag for the APB side clear with the synchronizer, each at the
// end of a two-flop chain of its own, so the ready flag falls at once.
module pbuf_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [7:0] slice_rst_n,
  output logic       core_ready,
  output logic       ingress_open,
  output logic       egress_open
);

  logic synced_rst_n;
  logic selected_rst_n;
  logic test_rst_n;
  logic release1;
  logic released;
  logic ready1;
  logic stage1;
  logic stage2;

  pbuf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (synced_rst_n)
  );

  // Scan takes the reset straight from the pin so that the tester controls it.
  assign selected_rst_n = test_mode ? rst_n : synced_rst_n;
  assign test_rst_n = rst_n || !test_mode;

  // Release marker and ready flag, cleared with the synchronizer. Each is the
  // second flop of a chain whose first flop feeds it alone: the marker rises
  // at the edge at which stage2 rises, and the ready flag one edge later, at
  // the edge at which core_rst_n rises.
  always_ff @(posedge clk or negedge selected_rst_n) begin
    if (!selected_rst_n) begin
      release1 <= 1'b0;
      released <= 1'b0;
      ready1 <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      release1 <= 1'b1;
      released <= release1;
      ready1 <= 1'b1;
      core_ready <= ready1 && stage2;
    end
  end

  // The synchronizer's output falls at any phase of clk, so it is taken
  // through two more flops before anything fans out. They clear
  // asynchronously in test mode only.
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= selected_rst_n;
      stage2 <= stage1;
    end
  end

  // Outputs, one flop per load group, each placed near its own loads, so
  // synthesis must keep the copies apart. The port gates fall at the edge
  // after stage2, and the units, which reset synchronously, take the reset
  // one edge later, so no beat is accepted into logic in reset. An output
  // that is low rises only once released is high. From a random start this
  // keeps each output from rising before the reset has gone through.
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      core_rst_n <= 1'b0;
      slice_rst_n <= '0;
      ingress_open <= 1'b0;
      egress_open <= 1'b0;
    end else begin
      core_rst_n <= stage2 && (released || core_rst_n);
      slice_rst_n <= {8{stage2}} & ({8{released}} | slice_rst_n);
      ingress_open <= stage2 && (released || ingress_open);
      egress_open <= stage2 && (released || egress_open);
    end
  end

endmodule
