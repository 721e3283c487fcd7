// Read engine and set control
module ctu_read_engine
  import ctu_pkg::*;
  import ctu_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  enable,
  input  logic                  settled,
  input  logic                  reverse,

  // field table
  input  logic [FIELD_BITS-1:0] entry [WORDS*SLOTS],
  input  logic [SLOTS-1:0]      word_valid [WORDS],
  input  logic [3:0]            word_passes [WORDS],
  input  logic [10:0]           reads_per_block,
  input  logic                  no_fields,

  // forward rows from the input buffer
  input  logic                  head_valid,
  output logic                  row_write,
  output logic                  row_write_set,
  output logic [6:0]            row_write_row,

  // bank reads
  output logic                  read,
  output logic                  read_set,
  output logic                  read_column,
  output logic [1:0]            read_word,
  output logic [4:0]            read_group,
  output logic [6:0]            read_row,

  // column access, one cycle after issue
  output logic                  access_read,
  output logic                  access_write,
  output lane_access_t          lane_access [LANES],

  // reverse lane windows
  input  logic [1:0]            half_held [LANES],
  output logic                  consume [LANES],
  output logic                  consume_half [LANES],

  // pass plan for the reverse dispatcher
  output lane_config_t          current_config [LANES],
  output logic                  current_last,
  output lane_config_t          next_config [LANES],
  output logic                  next_last,
  output logic                  writer_advance,

  // reverse column write, two cycles after issue
  output logic                  column_write,
  output logic                  column_write_set,
  output logic [1:0]            column_write_word,
  output logic [4:0]            column_write_group,

  // tags: forward chunks three cycles and reverse rows two cycles after issue
  output logic                  chunk_set,
  output logic                  row_valid,
  output logic                  row_set,
  output logic [6:0]            row_index,
  output logic                  row_last,

  // output queue room
  input  logic [3:0]            claimed,
  output logic [2:0]            claim,

  // read progress report
  output logic                  release_ready,
  output logic                  release_set,
  output logic                  idle
);

  logic active_forward;
  logic active_reverse;
  assign active_forward = enable && !reverse;
  assign active_reverse = settled && reverse;

  // pass sequence
  logic       advance;
  logic [1:0] current_word;

  ctu_pass_sequencer u_sequencer (
    .clk            (clk),
    .reset_n        (reset_n),
    .enable         (settled),
    .advance        (advance),
    .entry          (entry),
    .word_valid     (word_valid),
    .word_passes    (word_passes),
    .current_config (current_config),
    .current_word   (current_word),
    .current_last   (current_last),
    .next_config    (next_config),
    .next_last      (next_last)
  );

  // block state
  logic [6:0]  write_row;
  logic        write_set;
  logic [1:0]  block_written;
  logic        column_active;
  logic        column_set;
  logic        next_column_set;
  logic [4:0]  group;
  logic        writer_open;
  logic        readout_active;
  logic        readout_set;
  logic        next_readout_set;
  logic [6:0]  readout_row;
  logic [10:0] reads_left;
  logic        write_landed;
  logic        write_landed_set;
  logic        write_landed_last;

  // lane positions for the access at the current group
  lane_access_t     access_next [LANES];
  logic [LANES-1:0] lane_ready;
  logic [2:0]       chunks;
  logic             block_last;

  always_comb begin
    int top_lane;
    top_lane = 0;
    for (int l = 0; l < LANES; l++) begin
      if (current_config[l].valid) begin
        top_lane = l;
      end
    end
    block_last = current_last && group == 5'd31;

    chunks = '0;
    for (int l = 0; l < LANES; l++) begin
      logic [8:0] start;
      logic [8:0] finish;
      logic       final_half;

      start = 9'(current_config[l].width * group);
      finish = start + {5'b00000, current_config[l].width};
      final_half = 1'((finish - 9'd1) >> 3);

      access_next[l].valid = current_config[l].valid;
      access_next[l].mask = current_config[l].mask;
      access_next[l].width = current_config[l].width;
      access_next[l].column = current_config[l].column;
      access_next[l].offset = start[2:0];
      access_next[l].start_half = start[3];
      access_next[l].complete = finish[8:3] != start[8:3];
      access_next[l].chunk = 5'(finish[8:3] - 1'b1);
      access_next[l].last = block_last && l == top_lane;

      lane_ready[l] = !current_config[l].valid
                   || (half_held[l][start[3]] && half_held[l][final_half]);
      if (current_config[l].valid && access_next[l].complete) begin
        chunks = chunks + 1'b1;
      end
    end
  end

  // rows of each set that the next block may overwrite; a forward block frees
  // its set row by row only in its last pass, a reverse block as it is read out
  logic [7:0] free_rows [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (!reverse) begin
        if (column_active && column_set == 1'(s)) begin
          free_rows[s] = current_last ? {1'b0, group, 2'b00} : 8'd0;
        end else begin
          free_rows[s] = block_written[s] ? 8'd0 : 8'd128;
        end
      end else begin
        if (readout_active && readout_set == 1'(s)) begin
          free_rows[s] = {1'b0, readout_row};
        end else begin
          free_rows[s] = block_written[s] ? 8'd0 : 8'd128;
        end
      end
    end
  end

  // forward: write rows, then read the block pass by pass. The first read may
  // go out with the last row's write, because it reads rows 0 to 3. Each read
  // claims queue entries for the chunks that it completes.
  logic last_row;
  logic block_ready;
  logic forward_start;
  logic forward_issue;

  assign row_write = active_forward && head_valid && {1'b0, write_row} < free_rows[write_set];
  assign row_write_set = write_set;
  assign row_write_row = write_row;
  assign last_row = row_write && write_row == 7'd127;
  assign block_ready = block_written[next_column_set] || (last_row && write_set == next_column_set);
  assign forward_start = active_forward && settled && !column_active && !no_fields && block_ready;
  assign forward_issue = (column_active || forward_start)
                      && {1'b0, claimed} + {2'b00, chunks} <= 5'(QUEUE_DEPTH);

  // reverse: write merged words as the lanes fill, then read rows out
  logic reverse_write;
  logic readout_start;
  logic readout_issue;

  assign reverse_write = active_reverse && !no_fields && &lane_ready
                      && {1'b0, group, 2'b11} < free_rows[column_set];
  assign readout_start = active_reverse && !readout_active && block_written[next_readout_set];
  assign readout_issue = (readout_active || readout_start) && claimed < 4'(QUEUE_DEPTH);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      consume[l] = reverse_write && access_next[l].valid && access_next[l].complete;
      consume_half[l] = access_next[l].chunk[0];
    end
  end

  assign advance = (forward_issue || reverse_write) && group == 5'd31;
  assign writer_advance = reverse_write && group == 5'd31;
  assign claim = forward_issue ? chunks : 3'(readout_issue);

  // bank read of the access
  assign read = forward_issue || readout_issue;
  assign read_column = !reverse;
  assign read_set = reverse ? (readout_start ? next_readout_set : readout_set)
                            : (forward_start ? next_column_set : column_set);
  assign read_word = current_word;
  assign read_group = group;
  assign read_row = readout_row;

  // block control
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      write_row <= '0;
      write_set <= 1'b0;
      block_written <= '0;
      column_active <= 1'b0;
      column_set <= 1'b0;
      next_column_set <= 1'b0;
      group <= '0;
      writer_open <= 1'b0;
      readout_active <= 1'b0;
      readout_set <= 1'b0;
      next_readout_set <= 1'b0;
      readout_row <= '0;
      reads_left <= '0;
      release_set <= 1'b1;
    end else begin
      // forward row writes
      if (row_write) begin
        write_row <= write_row + 1'b1;
        if (last_row) begin
          write_set <= !write_set;
          if (no_fields) begin
            release_set <= write_set;
          end else begin
            block_written[write_set] <= 1'b1;
          end
        end
      end

      // column accesses
      if (forward_issue || reverse_write) begin
        group <= group + 1'b1;
      end
      if (forward_issue) begin
        if (forward_start) begin
          column_active <= 1'b1;
          column_set <= next_column_set;
          next_column_set <= !next_column_set;
          block_written[next_column_set] <= 1'b0;
          reads_left <= reads_per_block - 1'b1;
          release_set <= next_column_set;
        end else begin
          reads_left <= reads_left - 1'b1;
        end
        if (block_last) begin
          column_active <= 1'b0;
        end
      end
      if (reverse_write) begin
        writer_open <= !block_last;
        if (block_last) begin
          column_set <= !column_set;
        end
      end

      // reverse row read-out
      if (readout_issue) begin
        readout_row <= readout_row + 1'b1;
        if (readout_start) begin
          readout_active <= 1'b1;
          readout_set <= next_readout_set;
          next_readout_set <= !next_readout_set;
          block_written[next_readout_set] <= 1'b0;
          reads_left <= 11'd127;
          release_set <= next_readout_set;
        end else begin
          reads_left <= reads_left - 1'b1;
        end
        if (readout_row == 7'd127) begin
          readout_active <= 1'b0;
        end
      end

      // a reverse block is complete once its last merged word is in the banks
      if (write_landed && write_landed_last) begin
        block_written[write_landed_set] <= 1'b1;
      end
    end
  end

  // access pipeline
  logic       read_issued;
  logic       write_issued;
  logic       row_issued;
  logic       issued_set;
  logic       issued_write_set;
  logic [1:0] issued_word;
  logic [4:0] issued_group;
  logic       issued_write_last;
  logic [6:0] issued_row_index;
  logic       issued_row_set;
  logic       issued_row_last;
  logic       read_selected;
  logic       selected_set;
  logic       selected_write_last;
  logic       read_windowed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
      write_issued <= 1'b0;
      row_issued <= 1'b0;
      read_selected <= 1'b0;
      column_write <= 1'b0;
      row_valid <= 1'b0;
      read_windowed <= 1'b0;
      write_landed <= 1'b0;
    end else begin
      read_issued <= forward_issue;
      write_issued <= reverse_write;
      row_issued <= readout_issue;
      read_selected <= read_issued;
      column_write <= write_issued;
      row_valid <= row_issued;
      read_windowed <= read_selected;
      write_landed <= column_write;
    end

    // column accesses: forward reads and reverse writes
    if (forward_issue || reverse_write) begin
      issued_set <= read_set;
      issued_write_set <= column_set;
      issued_word <= current_word;
      issued_group <= group;
      issued_write_last <= block_last;
      lane_access <= access_next;
    end
    selected_set <= issued_set;
    chunk_set <= selected_set;
    column_write_set <= issued_write_set;
    column_write_word <= issued_word;
    column_write_group <= issued_group;
    selected_write_last <= issued_write_last;
    write_landed_set <= column_write_set;
    write_landed_last <= selected_write_last;

    // reverse row reads
    if (readout_issue) begin
      issued_row_index <= readout_row;
      issued_row_set <= read_set;
      issued_row_last <= readout_row == 7'd127;
    end
    row_set <= issued_row_set;
    row_index <= issued_row_index;
    row_last <= issued_row_last;
  end

  assign access_read = read_issued;
  assign access_write = write_issued;

  assign release_ready = reads_left <= 11'd8;

  assign idle = write_row == 0 && block_written == 0 && !column_active && !writer_open && !readout_active
             && !read_issued && !write_issued && !row_issued && !read_selected && !column_write
             && !row_valid && !read_windowed && !write_landed;

endmodule
