// Descriptor ring macro with its MBIST input multiplexer
module pbuf_sram_128x64 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [6:0]    addr,
  input  logic [63:0]   wd,
  output logic [63:0]   rd,
  input  logic          mbist_sel,
  input  logic          mbist_ce,
  input  logic          mbist_we,
  input  logic [6:0]    mbist_addr,
  input  logic          mbist_data
);

  logic          macro_ce;
  logic          macro_we;
  logic [6:0]    macro_addr;
  logic [63:0]   macro_wd;

  assign macro_ce = mbist_sel ? mbist_ce : ce;
  assign macro_we = mbist_sel ? mbist_we : we;
  assign macro_addr = mbist_sel ? mbist_addr : addr;
  assign macro_wd = mbist_sel ? {64{mbist_data}} : wd;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (rd)
  );

endmodule
