// Test clock mux
module ctu_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // Build the mux from fixed kit cells so that synthesis never merges it
  // with other logic, and both clocks reach the root through one known pin.
  INVx2_ASAP7_75t_L u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (test_clk),
    .A2 (test_mode),
    .B1 (func_clk),
    .B2 (func_select),
    .Y  (clk_out)
  );

endmodule
