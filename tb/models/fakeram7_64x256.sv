// Behavioural model of fakeram7_64x256: plain write, read of the stored word one
// cycle later, X on an unknown address or enable. The read word holds while
// the macro is not enabled.
module fakeram7_64x256 (
  output logic [256-1:0] rd_out,
  input  logic [6-1:0] addr_in,
  input  logic          we_in,
  input  logic [256-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [256-1:0] mem [64];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= 256'(sram_fault_pkg::enable ? sram_fault_pkg::apply($sformatf("%m"), 512'(wd_in), 32'(addr_in)) : 512'(wd_in));
        end
        rd_out <= mem[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
