// Core reset: synchronized release, then a balanced pipeline to the top and the slices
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
  logic stage1;
  logic stage2;

  pbuf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (synced_rst_n)
  );

  // Scan takes the reset straight from the pin so that the tester controls it.
  assign selected_rst_n = test_mode ? rst_n : synced_rst_n;

  // Pipeline, asserted with the synchronizer and released three edges later.
  // An asynchronous clear is used here so that the reset reaches every unit
  // from the first instant, whatever state the flops start in.
  always_ff @(posedge clk or negedge selected_rst_n) begin
    if (!selected_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The last stage is replicated, one flop per load group. Synthesis must keep
  // the copies apart, because each one is placed near its own slice.
  always_ff @(posedge clk or negedge selected_rst_n) begin
    if (!selected_rst_n) begin
      core_rst_n <= 1'b0;
      slice_rst_n <= '0;
      core_ready <= 1'b0;
    end else begin
      core_rst_n <= stage2;
      slice_rst_n <= {8{stage2}};
      core_ready <= stage2;
    end
  end

  // Port gates, one flop at each stream port, with the pipeline's last stage
  // as their next value. They clear with the synchronizer, so the ports close
  // as soon as the pin is asserted and no handshake completes into logic
  // about to be reset, and they reopen with core_ready. The synchronizer
  // sits at the die centre, so the ports' handshakes start at these flops
  // rather than at its output.
  always_ff @(posedge clk or negedge selected_rst_n) begin
    if (!selected_rst_n) begin
      ingress_open <= 1'b0;
      egress_open <= 1'b0;
    end else begin
      ingress_open <= stage2;
      egress_open <= stage2;
    end
  end

endmodule
