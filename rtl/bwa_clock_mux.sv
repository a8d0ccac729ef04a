// ============================================================================
// bwa_clock_mux.sv : functional or test clock at a domain root
// ============================================================================

module bwa_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // test_mode is static in every mode, so the AND-OR form cannot glitch.
  // The gate drives the root of the clock tree, so it is a strong LVT cell.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (func_select),
    .Y  (clk_out)
  );

endmodule
