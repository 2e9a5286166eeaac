// Test-mode selection wrapper

module test_mux (
  input  logic functional,
  input  logic test,
  input  logic test_mode,
  output logic selected
);

  // A single mux cell, so that case analysis on test_mode cuts the
  // unselected input, which a merged gate network would keep on a path
  sg13g2_mux2_1 u_cell (
    .A0(functional),
    .A1(test),
    .S(test_mode),
    .X(selected)
  );

endmodule
