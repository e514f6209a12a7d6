// Test-mode select built from kit cells, so that the mode's case analysis holds it.

module me_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic out
);

  logic func_mode;
  logic test_term;
  logic func_term;

  INVx1_ASAP7_75t_L u_func_mode (
    .A (test_mode),
    .Y (func_mode)
  );

  AND2x2_ASAP7_75t_L u_test_term (
    .A (test_mode),
    .B (test_value),
    .Y (test_term)
  );

  AND2x2_ASAP7_75t_L u_func_term (
    .A (func_mode),
    .B (func_value),
    .Y (func_term)
  );

  OR2x2_ASAP7_75t_L u_select (
    .A (test_term),
    .B (func_term),
    .Y (out)
  );

endmodule
