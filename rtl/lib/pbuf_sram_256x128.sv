// Payload stripe macro with its MBIST input multiplexer
module pbuf_sram_256x128 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wd,
  output logic [127:0]  rd,
  input  logic          mbist_sel,
  input  logic          mbist_ce,
  input  logic          mbist_we,
  input  logic [7:0]    mbist_addr,
  input  logic          mbist_data
);

  logic          macro_ce;
  logic          macro_we;
  logic [7:0]    macro_addr;
  logic [127:0]  macro_wd;

  assign macro_ce = mbist_sel ? mbist_ce : ce;
  assign macro_we = mbist_sel ? mbist_we : we;
  assign macro_addr = mbist_sel ? mbist_addr : addr;
  assign macro_wd = mbist_sel ? {128{mbist_data}} : wd;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (rd)
  );

endmodule
