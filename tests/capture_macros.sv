// With +fill_macros the bench sets every macro word and read register to 0 after the load,
// which shows whether the macros are the only unknown source of the pattern.
module capture_ram_fill;
  always @(posedge capture_tb.fill_macros) begin
    for (int i = 0; i < 128; i++)
      fakeram7_128x64.mem[i] = '0;
    fakeram7_128x64.rd_word = '0;
  end
endmodule

module capture_regfile_fill;
  always @(posedge capture_tb.fill_macros) begin
    for (int i = 0; i < 128; i++)
      fakeregfile_128x64.mem[i] = '0;
    fakeregfile_128x64.rdata_word = '0;
  end
endmodule

bind fakeram7_128x64 capture_ram_fill u_fill ();
bind fakeregfile_128x64 capture_regfile_fill u_fill ();
