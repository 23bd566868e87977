module sram_1r1w_128x64 (
  input  logic clk,

  // functional ports
  input  logic ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata,

  // march access, taken while test_active is high
  input  logic test_active,
  input  logic test_ren,
  input  logic test_wen,
  input  logic [6:0] test_addr,
  input  logic test_data     // background bit, written to every bit of the word
);

  logic macro_ren;
  logic macro_wen;
  logic [6:0] macro_raddr;
  logic [6:0] macro_waddr;
  logic [63:0] macro_wdata;

  // mbist input mux
  assign macro_ren = test_active ? test_ren : ren;
  assign macro_raddr = test_active ? test_addr : raddr;
  assign macro_wen = test_active ? test_wen : wen;
  assign macro_waddr = test_active ? test_addr : waddr;
  assign macro_wdata = test_active ? {64{test_data}} : wdata;

  fakeregfile_128x64 u_macro (
    .rdata_out(rdata),
    .raddr_in(macro_raddr),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}}),
    .wen_in(macro_wen),
    .ren_in(macro_ren),
    .wclk(clk),
    .rclk(clk)
  );

endmodule
