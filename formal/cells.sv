// ============================================================================
// cells.sv  Behavioural clock cells for the proofs
// ============================================================================

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_inv_2 (
  input  logic A,
  output logic Y
);
  assign Y = ~A;
endmodule
