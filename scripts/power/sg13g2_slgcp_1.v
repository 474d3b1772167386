// Clock gate cell model

// Liberty describes this cell with a statetable, which read_liberty leaves out.
// The latch is open while CLK is low and takes GATE or SCE.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  /* verilator tracing_off */
  reg enable_latched;
  /* verilator tracing_on */

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
