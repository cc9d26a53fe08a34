// ============================================================================
// icg_formal.sv : transparent clock gate for the proofs
// ============================================================================

// The proofs step every flop on one global clock. A gated word flop holds
// its value unless written, and the gate is enabled exactly on those writes,
// so passing the clock through changes no value.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
