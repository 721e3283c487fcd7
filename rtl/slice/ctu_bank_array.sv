// Bank array
module ctu_bank_array (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         reverse,

  // forward row write, straight from the input buffer
  input  logic         row_write,
  input  logic         row_write_set,
  input  logic [6:0]   row_write_row,
  input  logic [255:0] row_write_data,

  // reverse column write of merged lane bytes, registered here
  input  logic         column_write,
  input  logic         column_write_set,
  input  logic [1:0]   column_write_word,
  input  logic [4:0]   column_write_group,
  input  logic [255:0] column_write_data,
  input  logic [31:0]  column_write_bytes,

  // column read (forward) or row read (reverse)
  input  logic         read,
  input  logic         read_set,
  input  logic         read_column,
  input  logic [1:0]   read_word,
  input  logic [4:0]   read_group,
  input  logic [6:0]   read_row,

  output logic [255:0] read_data
);

  // merged lane bytes wait one cycle for the bank write
  logic         merged_valid;
  logic         merged_set;
  logic [1:0]   merged_word;
  logic [4:0]   merged_group;
  logic [255:0] merged_data;
  logic [31:0]  merged_bytes;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= column_write;
    end
    merged_set <= column_write_set;
    merged_word <= column_write_word;
    merged_group <= column_write_group;
    merged_data <= column_write_data;
    merged_bytes <= column_write_bytes;
  end

  // drive the two sets, with word c of row r in bank (c + r) mod 4
  logic [63:0] bank_read_data [2][4];
  logic        bank_read;
  logic        bank_row_write;

  // banks stay idle while the slice is in reset
  assign bank_read = read && reset_n;
  assign bank_row_write = row_write && reset_n;

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic [1:0]  row_word;
      logic [1:0]  column_row;
      logic [1:0]  read_row_index;
      logic [6:0]  write_address;
      logic [63:0] write_data;
      logic [63:0] write_mask;

      assign row_word = 2'(b) - row_write_row[1:0];
      assign column_row = 2'(b) - merged_word;
      assign read_row_index = 2'(b) - read_word;

      always_comb begin
        if (!reverse) begin
          write_address = row_write_row;
          write_data = row_write_data[64*row_word +: 64];
          write_mask = '1;
        end else begin
          write_address = {merged_group, column_row};
          write_data = merged_data[64*column_row +: 64];
          for (int i = 0; i < 8; i++) begin
            write_mask[8*i +: 8] = {8{merged_bytes[8*column_row + i]}};
          end
        end
      end

      ctu_bank_ram u_bank (
        .clk           (clk),
        .read_enable   (bank_read && read_set == 1'(s)),
        .read_address  (read_column ? {read_group, read_row_index} : read_row),
        .read_data     (bank_read_data[s][b]),
        .write_enable  ((bank_row_write && row_write_set == 1'(s)) || (merged_valid && merged_set == 1'(s))),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask)
      );
    end
  end

  // remember how to unskew the read
  logic       unskew_set;
  logic [1:0] unskew_turn;

  always_ff @(posedge clk) begin
    if (read) begin
      unskew_set <= read_set;
      unskew_turn <= read_column ? read_word : read_row[1:0];
    end
  end

  // register the unskewed read in the cycle of the read
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  ctu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int j = 0; j < 4; j++) begin
      read_data[64*j +: 64] <= bank_read_data[unskew_set][2'(j) + unskew_turn];
    end
  end

endmodule
