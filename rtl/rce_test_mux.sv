// Test-mode multiplexer

module rce_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic selected
);

  logic func_mode;

  // Build the mux from kept cells, since ASAP7 has no MUX2. Left to
  // synthesis, the select merged into a sum of products whose consensus
  // term passes test_value in function mode.
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (func_mode),
    .B2 (func_value),
    .Y  (selected)
  );

endmodule
