module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0] raddr_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic wen_in,
  input  logic ren_in,
  input  logic wclk,
  input  logic rclk
);

  logic [63:0] mem [128];
  logic [63:0] rdata_word;
  logic collision;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the entry written at the same edge returns X on the written bits
  assign collision = wen_in && (waddr_in == raddr_in);

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (collision) begin
        rdata_word <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end else begin
        rdata_word <= mem[raddr_in];
      end
    end
  end

`ifdef MACRO_FAULT
  // fault for the MBIST test: +stuck_macro=NAME holds read bit +stuck_bit (default 0) at 0
  // in every instance whose path contains NAME
  logic [63:0] stuck_mask = '0;

  function automatic bit path_contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    string target;
    int bit_index;
    bit_index = 0;
    void'($value$plusargs("stuck_bit=%d", bit_index));
    if ($value$plusargs("stuck_macro=%s", target) && path_contains($sformatf("%m"), target)) begin
      stuck_mask[bit_index] = 1'b1;
      $display("macro fault: %m reads bit %0d stuck at 0", bit_index);
    end
  end

  assign rdata_out = rdata_word & ~stuck_mask;
`else
  assign rdata_out = rdata_word;
`endif

endmodule
