// Null bit transposer
module ctu_transposer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        axis,
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic [63:0] write_data,
  input  logic [5:0]  read_index,
  output logic [63:0] read_data
);

  logic [63:0] matrix [64];
  logic [63:0] index_select;
  logic [63:0] column_write;
  logic [63:0] column_keep;
  logic [63:0] row_data;

  // decode the write index
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      index_select[i] = write_index == 6'(i);
    end
  end

  // Axis 0 writes row write_index and clocks only that row. Axis 1 writes column
  // write_index, so every row is clocked and keeps its other columns.
  assign column_write = {64{axis}} & index_select;
  assign column_keep = {64{axis}} & ~index_select;
  assign row_data = {64{~axis}} & write_data;

  for (genvar r = 0; r < 64; r++) begin : g_row
    logic        row_enable;
    logic        row_clk;
    logic [63:0] row_bits;

    assign row_enable = write_enable & (axis | index_select[r]);

    ctu_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_bits <= row_data | (column_write & {64{write_data[r]}}) | (column_keep & row_bits);
    end

    assign matrix[r] = row_bits;
  end

  // read a row on axis 0 and a column on axis 1
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      read_data[k] = axis ? matrix[k][read_index] : matrix[read_index][k];
    end
  end

endmodule
