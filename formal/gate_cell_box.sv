// Integrated clock gate cell of the kit as a black box, for proofs on the gate control
(* blackbox *)
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);
endmodule
