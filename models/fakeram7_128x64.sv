module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [128];
  logic [63:0] rd_word;

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_word <= mem[addr_in];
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

  assign rd_out = rd_word & ~stuck_mask;
`else
  assign rd_out = rd_word;
`endif

endmodule
