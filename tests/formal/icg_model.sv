// the integrated clock gate as an AND of the clock and the functional enable; the proof turns every
// register behind it into an enable register of clk, and runs with scan_en low
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK & ENA;

endmodule
