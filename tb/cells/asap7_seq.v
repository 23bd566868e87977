`timescale 1ns/1ps

module asap7_scan_flop (input CLK, input D, input SE, input SI, output reg QN);
  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

module asap7_flop (input CLK, input D, output reg QN);
  always @(posedge CLK)
    QN <= !D;
endmodule

// SETN wins when both are low, as in the Liberty clear_preset_var
module asap7_flop_set_reset (input CLK, input D, input RESETN, input SETN, output reg QN);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
endmodule

module asap7_lockup (input CLK, input D, output reg Q);
  always_latch
    if (!CLK)
      Q = D;
endmodule

module asap7_clock_gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
