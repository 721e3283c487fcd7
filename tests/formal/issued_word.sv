// Issued word proof harness
module issued_word
  import ctu_pkg::*;
  import ctu_slice_pkg::*;
(
  input logic                  clk,
  input logic                  reset_n,
  input logic                  enable,
  input logic                  settled,
  input logic                  reverse,
  input logic [FIELD_BITS-1:0] entry [WORDS*SLOTS],
  input logic [SLOTS-1:0]      word_valid [WORDS],
  input logic [3:0]            word_passes [WORDS],
  input logic [10:0]           reads_per_block,
  input logic                  no_fields,
  input logic                  head_valid,
  input logic [255:0]          head_data,
  input logic [1:0]            half_held [LANES],
  input logic [3:0]            claimed,
  input logic [255:0]          merged_data,
  input logic [31:0]           merged_bytes
);

  // read engine as written and as mutated, each with its own bank array
  logic         row_write [2];
  logic         row_write_set [2];
  logic [6:0]   row_write_row [2];
  logic         read [2];
  logic         read_set [2];
  logic         read_column [2];
  logic [1:0]   read_word [2];
  logic [4:0]   read_group [2];
  logic [6:0]   read_row [2];
  logic         access_read [2];
  logic         access_write [2];
  lane_access_t lane_access [2][LANES];
  logic         consume [2][LANES];
  logic         consume_half [2][LANES];
  lane_config_t current_config [2][LANES];
  logic         current_last [2];
  lane_config_t next_config [2][LANES];
  logic         next_last [2];
  logic         writer_advance [2];
  logic         column_write [2];
  logic         column_write_set [2];
  logic [1:0]   column_write_word [2];
  logic [4:0]   column_write_group [2];
  logic         chunk_set [2];
  logic         row_valid [2];
  logic         row_set [2];
  logic [6:0]   row_index [2];
  logic         row_last [2];
  logic [2:0]   claim [2];
  logic         release_ready [2];
  logic         release_set [2];
  logic         idle [2];
  logic [255:0] read_data [2];

  ctu_read_engine u_design (
    .clk (clk), .reset_n (reset_n), .enable (enable), .settled (settled), .reverse (reverse),
    .entry (entry), .word_valid (word_valid), .word_passes (word_passes), .reads_per_block (reads_per_block),
    .no_fields (no_fields), .head_valid (head_valid), .row_write (row_write[0]),
    .row_write_set (row_write_set[0]), .row_write_row (row_write_row[0]), .read (read[0]),
    .read_set (read_set[0]), .read_column (read_column[0]), .read_word (read_word[0]),
    .read_group (read_group[0]), .read_row (read_row[0]), .access_read (access_read[0]),
    .access_write (access_write[0]), .lane_access (lane_access[0]), .half_held (half_held),
    .consume (consume[0]), .consume_half (consume_half[0]), .current_config (current_config[0]),
    .current_last (current_last[0]), .next_config (next_config[0]), .next_last (next_last[0]),
    .writer_advance (writer_advance[0]), .column_write (column_write[0]),
    .column_write_set (column_write_set[0]), .column_write_word (column_write_word[0]),
    .column_write_group (column_write_group[0]), .chunk_set (chunk_set[0]), .row_valid (row_valid[0]),
    .row_set (row_set[0]), .row_index (row_index[0]), .row_last (row_last[0]), .claimed (claimed),
    .claim (claim[0]), .release_ready (release_ready[0]), .release_set (release_set[0]), .idle (idle[0]));

  ctu_read_engine_mutant u_mutant (
    .clk (clk), .reset_n (reset_n), .enable (enable), .settled (settled), .reverse (reverse),
    .entry (entry), .word_valid (word_valid), .word_passes (word_passes), .reads_per_block (reads_per_block),
    .no_fields (no_fields), .head_valid (head_valid), .row_write (row_write[1]),
    .row_write_set (row_write_set[1]), .row_write_row (row_write_row[1]), .read (read[1]),
    .read_set (read_set[1]), .read_column (read_column[1]), .read_word (read_word[1]),
    .read_group (read_group[1]), .read_row (read_row[1]), .access_read (access_read[1]),
    .access_write (access_write[1]), .lane_access (lane_access[1]), .half_held (half_held),
    .consume (consume[1]), .consume_half (consume_half[1]), .current_config (current_config[1]),
    .current_last (current_last[1]), .next_config (next_config[1]), .next_last (next_last[1]),
    .writer_advance (writer_advance[1]), .column_write (column_write[1]),
    .column_write_set (column_write_set[1]), .column_write_word (column_write_word[1]),
    .column_write_group (column_write_group[1]), .chunk_set (chunk_set[1]), .row_valid (row_valid[1]),
    .row_set (row_set[1]), .row_index (row_index[1]), .row_last (row_last[1]), .claimed (claimed),
    .claim (claim[1]), .release_ready (release_ready[1]), .release_set (release_set[1]), .idle (idle[1]));

  ctu_bank_array u_design_banks (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0), .reverse (reverse),
    .row_write (row_write[0]), .row_write_set (row_write_set[0]), .row_write_row (row_write_row[0]),
    .row_write_data (head_data), .column_write (column_write[0]), .column_write_set (column_write_set[0]),
    .column_write_word (column_write_word[0]), .column_write_group (column_write_group[0]),
    .column_write_data (merged_data), .column_write_bytes (merged_bytes), .read (read[0]),
    .read_set (read_set[0]), .read_column (read_column[0]), .read_word (read_word[0]),
    .read_group (read_group[0]), .read_row (read_row[0]), .read_data (read_data[0]));

  ctu_bank_array u_mutant_banks (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0), .reverse (reverse),
    .row_write (row_write[1]), .row_write_set (row_write_set[1]), .row_write_row (row_write_row[1]),
    .row_write_data (head_data), .column_write (column_write[1]), .column_write_set (column_write_set[1]),
    .column_write_word (column_write_word[1]), .column_write_group (column_write_group[1]),
    .column_write_data (merged_data), .column_write_bytes (merged_bytes), .read (read[1]),
    .read_set (read_set[1]), .read_column (read_column[1]), .read_word (read_word[1]),
    .read_group (read_group[1]), .read_row (read_row[1]), .read_data (read_data[1]));

  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // start in reset
  always_comb begin
    if (!past_valid) assume (!reset_n);
  end

  // The script frees each bank array's read register. Both copies hold the same
  // value, which holds while they drive the banks and the unskew alike.
  always_comb begin
    assume (u_design_banks.read_data == u_mutant_banks.read_data);
  end

  // banks driven alike, each input while it is used
  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_bank
      always_comb begin
        assert (u_design_banks.g_set[s].g_bank[b].u_bank.read_enable
                == u_mutant_banks.g_set[s].g_bank[b].u_bank.read_enable);
        if (u_design_banks.g_set[s].g_bank[b].u_bank.read_enable) begin
          assert (u_design_banks.g_set[s].g_bank[b].u_bank.read_address
                  == u_mutant_banks.g_set[s].g_bank[b].u_bank.read_address);
        end
        assert (u_design_banks.g_set[s].g_bank[b].u_bank.write_enable
                == u_mutant_banks.g_set[s].g_bank[b].u_bank.write_enable);
        if (u_design_banks.g_set[s].g_bank[b].u_bank.write_enable) begin
          assert (u_design_banks.g_set[s].g_bank[b].u_bank.write_address
                  == u_mutant_banks.g_set[s].g_bank[b].u_bank.write_address);
          assert (u_design_banks.g_set[s].g_bank[b].u_bank.write_data
                  == u_mutant_banks.g_set[s].g_bank[b].u_bank.write_data);
          assert (u_design_banks.g_set[s].g_bank[b].u_bank.write_mask
                  == u_mutant_banks.g_set[s].g_bank[b].u_bank.write_mask);
        end
      end
    end
  end

  // every other engine output agrees
  always_comb begin
    assert (row_write[0] == row_write[1]);
    assert (row_write_set[0] == row_write_set[1]);
    assert (row_write_row[0] == row_write_row[1]);
    assert (read[0] == read[1]);
    assert (read_set[0] == read_set[1]);
    assert (read_column[0] == read_column[1]);
    assert (read_word[0] == read_word[1]);
    assert (read_group[0] == read_group[1]);
    assert (read_row[0] == read_row[1]);
    assert (access_read[0] == access_read[1]);
    assert (access_write[0] == access_write[1]);
    assert (lane_access[0] == lane_access[1]);
    assert (consume[0] == consume[1]);
    assert (consume_half[0] == consume_half[1]);
    assert (current_config[0] == current_config[1]);
    assert (current_last[0] == current_last[1]);
    assert (next_config[0] == next_config[1]);
    assert (next_last[0] == next_last[1]);
    assert (writer_advance[0] == writer_advance[1]);
    assert (column_write[0] == column_write[1]);
    assert (column_write_set[0] == column_write_set[1]);
    assert (column_write_group[0] == column_write_group[1]);
    assert (chunk_set[0] == chunk_set[1]);
    assert (row_valid[0] == row_valid[1]);
    assert (row_set[0] == row_set[1]);
    assert (row_index[0] == row_index[1]);
    assert (row_last[0] == row_last[1]);
    assert (claim[0] == claim[1]);
    assert (release_ready[0] == release_ready[1]);
    assert (release_set[0] == release_set[1]);
    assert (idle[0] == idle[1]);
  end

  // the claim: every column write finds the word of its issue cycle
  always_comb begin
    if (u_design.write_issued) assert (u_design.issued_word == u_mutant.issued_word);
    if (column_write[0]) assert (column_write_word[0] == column_write_word[1]);
    if (u_design_banks.merged_valid) assert (u_design_banks.merged_word == u_mutant_banks.merged_word);
  end

  // both copies start alike, and the rest of their state stays alike
  `define SAME(signal) \
    if (!past_valid) assume (u_design.signal == u_mutant.signal); \
    assert (u_design.signal == u_mutant.signal);

  `define SAME_BANKS(signal) \
    if (!past_valid) assume (u_design_banks.signal == u_mutant_banks.signal); \
    assert (u_design_banks.signal == u_mutant_banks.signal);

  always_comb begin
    if (!past_valid) begin
      assume (u_design.issued_word == u_mutant.issued_word);
      assume (column_write_word[0] == column_write_word[1]);
      assume (u_design_banks.merged_word == u_mutant_banks.merged_word);
    end
    `SAME(write_row)
    `SAME(write_set)
    `SAME(block_written)
    `SAME(column_active)
    `SAME(column_set)
    `SAME(next_column_set)
    `SAME(group)
    `SAME(writer_open)
    `SAME(readout_active)
    `SAME(readout_set)
    `SAME(next_readout_set)
    `SAME(readout_row)
    `SAME(reads_left)
    `SAME(release_set)
    `SAME(read_issued)
    `SAME(write_issued)
    `SAME(row_issued)
    `SAME(read_selected)
    `SAME(column_write)
    `SAME(row_valid)
    `SAME(read_windowed)
    `SAME(write_landed)
    `SAME(issued_set)
    `SAME(issued_write_set)
    `SAME(issued_group)
    `SAME(issued_write_last)
    `SAME(lane_access)
    `SAME(selected_set)
    `SAME(chunk_set)
    `SAME(column_write_set)
    `SAME(column_write_group)
    `SAME(selected_write_last)
    `SAME(write_landed_set)
    `SAME(write_landed_last)
    `SAME(issued_row_index)
    `SAME(issued_row_set)
    `SAME(issued_row_last)
    `SAME(row_set)
    `SAME(row_index)
    `SAME(row_last)
    `SAME(u_sequencer.next_word)
    `SAME(u_sequencer.next_pass)
    `SAME(u_sequencer.current_word)
    `SAME(u_sequencer.current_pass)
    `SAME(u_sequencer.current_last)
    `SAME(u_sequencer.next_last)
    `SAME(u_sequencer.current_config)
    `SAME(u_sequencer.next_config)
    `SAME_BANKS(merged_valid)
    `SAME_BANKS(merged_set)
    `SAME_BANKS(merged_group)
    `SAME_BANKS(merged_data)
    `SAME_BANKS(merged_bytes)
    `SAME_BANKS(unskew_set)
    `SAME_BANKS(unskew_turn)
    `SAME_BANKS(read_pending)
  end

  `undef SAME
  `undef SAME_BANKS

endmodule
