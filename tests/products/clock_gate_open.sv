// ----------------------------------------------------------------------------
// clock_gate_open.sv : latch-free clock gate for equivalence
// ----------------------------------------------------------------------------
// Stands in for the library cell in the proofs, where every enable is tied
// high, so the gate reduces to a wire and the stage registers share clk.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
