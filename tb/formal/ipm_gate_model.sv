// Open clock gate for the rule proofs

// The registers that the rules compare run on the ungated clock, and each rule holds whatever the gated
// registers hold, so the gate is modelled as always open.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  assign GCLK = CLK;

endmodule
