module sram_sp_128x64 (
  input  logic clk,

  // functional port
  input  logic ce,
  input  logic we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // march access, taken while test_active is high
  input  logic test_active,
  input  logic test_ren,
  input  logic test_wen,
  input  logic [6:0] test_addr,
  input  logic test_data     // background bit, written to every bit of the word
);

  logic macro_ce;
  logic macro_we;
  logic [6:0] macro_addr;
  logic [63:0] macro_wdata;

  // mbist input mux
  assign macro_ce = test_active ? (test_ren | test_wen) : ce;
  assign macro_we = test_active ? test_wen : we;
  assign macro_addr = test_active ? test_addr : addr;
  assign macro_wdata = test_active ? {64{test_data}} : wdata;

  fakeram7_128x64 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

endmodule
