// the integrated clock gate as an AND of the clock and the enables, enough for a proof in which
// both sides gate alike
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
