// Field table
module ctu_field_table
  import ctu_pkg::*;
  import ctu_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       load_valid,
  input  logic [4:0]                 load_address,
  input  logic [FIELD_BITS-1:0]      load_data,

  output logic [FIELD_BITS-1:0]      entry [WORDS*SLOTS],
  output logic [SLOTS-1:0]           word_valid [WORDS],
  output logic [3:0]                 word_passes [WORDS],
  output logic [7:0]                 word_cover [WORDS],
  output logic [10:0]                reads_per_block,
  output logic                       no_fields
);

  logic [FIELD_BITS-1:0] table_entry [WORDS*SLOTS];

  // store entries; only the valid bits are reset
  always_ff @(posedge clk) begin
    if (load_valid) begin
      table_entry[load_address] <= load_data;
    end
    if (!reset_n) begin
      for (int e = 0; e < WORDS*SLOTS; e++) begin
        table_entry[e][FIELD_VALID] <= 1'b0;
      end
    end
  end

  assign entry = table_entry;

  // derive the pass plan of each word
  logic [SLOTS-1:0] valid_next [WORDS];
  logic [3:0]       passes_next [WORDS];
  logic [7:0]       cover_next [WORDS];
  logic [5:0]       total_passes;

  always_comb begin
    total_passes = '0;
    for (int c = 0; c < WORDS; c++) begin
      cover_next[c] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        valid_next[c][s] = table_entry[c*SLOTS + s][FIELD_VALID] && |table_entry[c*SLOTS + s][7:0];
        if (valid_next[c][s]) begin
          cover_next[c] = cover_next[c] | table_entry[c*SLOTS + s][7:0];
        end
      end
      passes_next[c] = 4'((32'(count_ones(valid_next[c])) + LANES - 1) / LANES);
      total_passes = total_passes + {2'b00, passes_next[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < WORDS; c++) begin
        word_valid[c] <= '0;
        word_passes[c] <= '0;
        word_cover[c] <= '0;
      end
      reads_per_block <= '0;
      no_fields <= 1'b1;
    end else begin
      word_valid <= valid_next;
      word_passes <= passes_next;
      word_cover <= cover_next;
      reads_per_block <= {total_passes, 5'b00000};
      no_fields <= total_passes == 0;
    end
  end

endmodule
