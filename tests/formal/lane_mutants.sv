// Lane mutant proof harness
module lane_mutants (
  input logic         clk,
  input logic         reset_n,
  input logic         enable,
  input logic         reverse,
  input logic         load_valid,
  input logic [4:0]   load_address,
  input logic [14:0]  load_data,
  input logic         head_valid,
  input logic [3:0]   claimed,
  input logic [255:0] read_data,
  input logic [2:0]   dispatch_lanes,
  input logic         dispatch_half,
  input logic [255:0] dispatch_data,
  input logic [4:0]   gather_position
);
  import ctu_pkg::*;
  import ctu_slice_pkg::*;

  // settled trails enable as in the slice
  logic [5:0] enable_delay = '0;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) enable_delay <= '0;
    else enable_delay <= {enable_delay[4:0], 1'b1};
  end

  assign settled = enable_delay[5];

  // field table and read engine
  logic [FIELD_BITS-1:0] entry [WORDS*SLOTS];
  logic [SLOTS-1:0]      word_valid [WORDS];
  logic [3:0]            word_passes [WORDS];
  logic [7:0]            word_cover [WORDS];
  logic [10:0]           reads_per_block;
  logic                  no_fields;

  ctu_field_table u_field_table (
    .clk (clk), .reset_n (reset_n), .load_valid (load_valid), .load_address (load_address),
    .load_data (load_data), .entry (entry), .word_valid (word_valid), .word_passes (word_passes),
    .word_cover (word_cover), .reads_per_block (reads_per_block), .no_fields (no_fields));

  logic         access_read;
  logic         access_write;
  lane_access_t lane_access [LANES];
  logic [1:0]   half_held [LANES];
  logic [1:0]   half_free [LANES];
  logic         consume [LANES];
  logic         consume_half [LANES];
  lane_config_t current_config [LANES];
  lane_config_t next_config [LANES];
  logic         current_last, next_last, writer_advance;
  logic         row_write, row_write_set, read, read_set, read_column;
  logic [6:0]   row_write_row, read_row, row_index;
  logic [1:0]   read_word, column_write_word;
  logic [4:0]   read_group, column_write_group;
  logic         column_write, column_write_set, chunk_set, row_valid, row_set, row_last;
  logic [2:0]   claim;
  logic         release_ready, release_set, engine_idle;

  ctu_read_engine u_engine (
    .clk (clk), .reset_n (reset_n), .enable (enable), .settled (settled), .reverse (reverse),
    .entry (entry), .word_valid (word_valid), .word_passes (word_passes), .reads_per_block (reads_per_block),
    .no_fields (no_fields), .head_valid (head_valid), .row_write (row_write), .row_write_set (row_write_set),
    .row_write_row (row_write_row), .read (read), .read_set (read_set), .read_column (read_column),
    .read_word (read_word), .read_group (read_group), .read_row (read_row), .access_read (access_read),
    .access_write (access_write), .lane_access (lane_access), .half_held (half_held), .consume (consume),
    .consume_half (consume_half), .current_config (current_config), .current_last (current_last),
    .next_config (next_config), .next_last (next_last), .writer_advance (writer_advance),
    .column_write (column_write), .column_write_set (column_write_set), .column_write_word (column_write_word),
    .column_write_group (column_write_group), .chunk_set (chunk_set), .row_valid (row_valid), .row_set (row_set),
    .row_index (row_index), .row_last (row_last), .claimed (claimed), .claim (claim),
    .release_ready (release_ready), .release_set (release_set), .idle (engine_idle));

  // cycles in a row with enable low, up to 7
  logic [2:0] quiet = '0;

  always_ff @(posedge clk) begin
    if (enable) quiet <= '0;
    else if (quiet != 3'd7) quiet <= quiet + 3'd1;
  end

  logic [LANES-1:0] lane_idle;

  function automatic logic [2:0] rank_in(input logic [7:0] mask, input int b);
    logic [2:0] seen;
    seen = '0;
    for (int i = 0; i < 8; i++) begin
      if (i < b && mask[i]) seen = seen + 3'd1;
    end
    return seen;
  endfunction

  function automatic logic gather_valid_of(input logic [3:0] width, input logic [4:0] n);
    return width >= 4'd1 && width <= 4'd8 && {1'b0, n} < {width, 2'b00};
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         chunk_valid;
    logic [255:0] chunk_data;
    logic [5:0]   chunk_column;
    logic [4:0]   chunk_index;
    logic         chunk_last;
    logic [255:0] scatter_data;
    logic [31:0]  scatter_bytes;

    ctu_lane u_lane (
      .clk (clk), .reset_n (reset_n), .scan_en (1'b0), .reverse (reverse),
      .access_read (access_read), .access_write (access_write), .access (lane_access[l]), .read_data (read_data),
      .dispatch (dispatch_lanes[l]), .dispatch_half (dispatch_half), .dispatch_data (dispatch_data),
      .consume (consume[l]), .consume_half (consume_half[l]), .half_held (half_held[l]), .half_free (half_free[l]),
      .chunk_valid (chunk_valid), .chunk_data (chunk_data), .chunk_column (chunk_column),
      .chunk_index (chunk_index), .chunk_last (chunk_last),
      .scatter_data (scatter_data), .scatter_bytes (scatter_bytes), .idle (lane_idle[l]));

    // engine's access register, in window units of four bytes
    lane_access_t access;
    logic [3:0]   access_begin;
    logic [3:0]   access_end;

    assign access = lane_access[l];
    assign access_begin = {access.start_half, access.offset};
    assign access_end = access_begin + access.width;

    // access behind the lane's select registers, and what the mutants would have loaded
    logic        loaded = 1'b0;
    logic [3:0]  loaded_begin = '0;
    logic [3:0]  loaded_width = '0;
    logic [7:0]  loaded_mask = '0;
    logic        loaded_reverse = 1'b0;
    logic [31:0] half_mutant = '0;
    logic [31:0] gather_extra = '0;

    always_ff @(posedge clk) begin
      if (u_lane.active) begin
        loaded <= 1'b1;
        loaded_begin <= access_begin;
        loaded_width <= access.width;
        loaded_mask <= access.mask;
        loaded_reverse <= reverse;
        for (int k = 0; k < 32; k++) begin
          half_mutant[k] <= (5'(k) >= ({access.offset, 2'b00} & 5'b11011)) ? access.start_half : !access.start_half;
          gather_extra[k] <= !reverse && 5'(k) - {access.offset, 2'b00} == gather_position;
        end
      end
    end

    logic [4:0] loaded_shift;
    logic [3:0] loaded_end;
    logic       loaded_final_half;

    assign loaded_shift = {loaded_begin[2:0], 2'b00};
    assign loaded_end = loaded_begin + loaded_width;
    assign loaded_final_half = 1'((loaded_begin + loaded_width - 4'd1) >> 3);

    // window fill position after the last forward write
    logic [3:0] fill = '0;

    always_ff @(posedge clk) begin
      if (u_lane.stage_read) fill <= loaded_end;
    end

    // window bytes that only the gather mutant has written since the last common write
    logic [31:0] stray [2] = '{default: '0};

    always_ff @(posedge clk) begin
      for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < 32; k++) begin
          logic common;
          logic extra;
          common = (u_lane.stage_read && u_lane.select_valid[k] && u_lane.select_half[k] == 1'(h))
                || (dispatch_lanes[l] && dispatch_half == 1'(h));
          extra = u_lane.stage_read && gather_extra[k] && u_lane.select_half[k] == 1'(h);
          if (common) stray[h][k] <= 1'b0;
          else if (extra) stray[h][k] <= 1'b1;
        end
      end
    end

    always_comb begin
      // access register
      if (access.valid) begin
        assert (access.width == count_ones(access.mask));
        assert (access.width != 4'd8 || access.offset == 3'd0);
        assert (access.complete == ({1'b0, access.offset} + access.width >= 4'd8));
        assert (access.chunk[0] == !access_end[3]);
      end
      assert (current_config[l].width == count_ones(current_config[l].mask));
      assert (next_config[l].width == count_ones(next_config[l].mask));
      if (u_engine.group != '0) begin
        assert (access.valid == current_config[l].valid && access.width == current_config[l].width);
        assert (access_end == 4'(current_config[l].width * u_engine.group));
      end

      // select registers against the access that loaded them
      if (loaded) begin
        assert (loaded_width == count_ones(loaded_mask));
        assert (loaded_width != 4'd8 || loaded_begin[2:0] == 3'd0);
        assert (u_lane.stage_complete == ({1'b0, loaded_begin[2:0]} + loaded_width >= 4'd8));
        assert (u_lane.stage_chunk[0] == !loaded_end[3]);
        for (int k = 0; k < 32; k++) begin
          assert (u_lane.select_half[k] == ((5'(k) >= loaded_shift) ? loaded_begin[3] : !loaded_begin[3]));
          assert (half_mutant[k] == ((5'(k) >= (loaded_shift & 5'b11011)) ? loaded_begin[3] : !loaded_begin[3]));
          assert (gather_extra[k] == (!loaded_reverse && 5'(k) - loaded_shift == gather_position));
          if (!loaded_reverse) begin
            assert (u_lane.select_valid[k] == gather_valid_of(loaded_width, 5'(k) - loaded_shift));
          end else begin
            assert (u_lane.select_valid[k] == loaded_mask[k % 8]);
            assert (u_lane.select[k] == 5'(5'((k / 8) * loaded_width) + {2'b00, rank_in(loaded_mask, k % 8)}
                                           + loaded_shift));
          end
        end
      end
      if (u_lane.stage_read) assert (loaded && !loaded_reverse && !reverse);
      if (u_lane.stage_write) assert (loaded && loaded_reverse && reverse);
      if (u_lane.chunk_valid) assert (!reverse);
      if (quiet >= 3'd3) assert (!u_lane.stage_read && !u_lane.stage_write);

      // forward fill, each access starting where the last one ended or at 0
      if (access_read && access.valid) begin
        assert (access_begin == 4'd0 || access_begin == (u_lane.stage_read ? loaded_end : fill));
      end
      if (u_engine.group != '0 && !reverse && access.valid && !access_read) begin
        assert (access_end == (u_lane.stage_read ? loaded_end : fill));
      end
      if (u_lane.stage_read) assert (loaded_begin == fill || loaded_begin == 4'd0);

      // stray bytes of the fill's half lie ahead of it
      for (int k = 0; k < 32; k++) begin
        if (stray[fill[3]][k]) assert (5'(k) >= {fill[2:0], 2'b00});
      end

      // reverse reads only halves that the dispatcher wrote
      if (!reverse) assert (u_lane.half_held == 2'b00);
      for (int h = 0; h < 2; h++) begin
        if (u_lane.half_held[h]) assert (stray[h] == '0);
      end
      if (access_write && access.valid) begin
        assert (stray[access.start_half] == '0 && stray[1'((access_begin + access.width - 4'd1) >> 3)] == '0);
      end
      if (u_lane.stage_write) assert (stray[loaded_begin[3]] == '0 && stray[loaded_final_half] == '0);

      // claim: the select mutant changes no half that a write or a scatter uses
      for (int k = 0; k < 32; k++) begin
        if (u_lane.stage_read && u_lane.select_valid[k]) begin
          assert (u_lane.select_half[k] == half_mutant[k]);
        end
        if (u_lane.stage_write && u_lane.select_valid[k]) begin
          assert (u_lane.select_half[u_lane.select[k]] == half_mutant[u_lane.select[k]]);
        end
      end

      // claim: no stray byte leaves in a chunk or a scatter
      if (u_lane.chunk_valid) assert (stray[u_lane.chunk_half] == '0);
      for (int k = 0; k < 32; k++) begin
        if (u_lane.stage_write && u_lane.select_valid[k]) begin
          assert (!stray[u_lane.select_half[u_lane.select[k]]][u_lane.select[k]]);
        end
      end
    end
  end

  // engine state
  always_comb begin
    if (u_engine.group != '0 || u_engine.column_active) assert (settled);
    if (u_engine.column_active) assert (!reverse);
    if (access_read) assert (!reverse);
    if (access_write) assert (reverse);
    if (quiet >= 3'd1) assert (!u_engine.column_active && u_engine.group == '0);
    if (quiet >= 3'd2) assert (!access_read && !access_write);
    assert (enable_delay inside {6'b000000, 6'b000001, 6'b000011, 6'b000111, 6'b001111, 6'b011111, 6'b111111});
  end

  // what the slice and the top's commit guarantee
  logic past_valid = 1'b0;
  logic past_reset_n = 1'b0;
  logic past_load = 1'b0;
  logic past_reverse = 1'b0;
  logic past_idle = 1'b1;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_reset_n <= reset_n;
    past_load <= load_valid;
    past_reverse <= reverse;
    past_idle <= &lane_idle;
  end

  always_comb begin
    if (!past_valid) assume (!reset_n && !enable && !reverse);
    assume (!load_valid || !enable);
    if (past_load) assume (!enable);
    if (!past_reset_n) assume (!enable && !reverse);
    if (past_reset_n && reverse != past_reverse) assume (quiet >= 3'd4 && past_idle);
    if (dispatch_lanes != '0) assume (reverse && settled);
  end
endmodule
