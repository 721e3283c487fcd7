// Reset synchronizer
module ctu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode takes the reset straight from its pin. The bypass is built
  // from fixed kit cells, as in ctu_clock_mux, so that synthesis never
  // merges it into the reset logic behind it: with test_mode held at 0 the
  // pin then reaches no register but the two stages above.
  logic func_select;

  INVx2_ASAP7_75t_L u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (rst_n),
    .A2 (test_mode),
    .B1 (second_stage),
    .B2 (func_select),
    .Y  (rst_sync_n)
  );

endmodule
