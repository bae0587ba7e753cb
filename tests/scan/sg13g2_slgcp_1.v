// read_liberty leaves out the integrated clock gate
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_q;

  always @(*)
    if (!CLK)
      enable_q = GATE | SCE;

  assign GCLK = CLK & enable_q;

endmodule
