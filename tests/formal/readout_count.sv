// Reverse read-out count proof harness
module readout_count
  import ctu_pkg::*;
  import ctu_slice_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                slice_rst_n,

  // APB requests and the top's drain and status terms
  input logic                request,
  input logic [1:0]          request_kind,
  input logic                request_write,
  input logic [7:0]          request_entry,
  input logic                request_upper,
  input logic [63:0]         request_data,
  input logic                request_mode,
  input logic                request_bank,
  input logic                input_empty,
  input logic                input_ready,
  input logic                output_idle,
  input logic [3:0]          slice_idle,
  input logic [3:0]          slice_error,
  input logic                framing_event,
  input logic                protocol_event,

  // slice segment ports
  input logic                in_valid,
  input logic                in_last,
  input logic [255:0]        in_data,
  input logic [TAG_BITS-1:0] in_tag,
  input logic                out_credit
);

  // the top's control, which sets the slices' mode and enable
  logic                  stream_enable;
  logic                  active_mode;
  logic                  cfg_enable;
  logic [3:0]            cfg_load_valid;
  logic [4:0]            cfg_load_address [SLICES];
  logic [FIELD_BITS-1:0] cfg_load_data [SLICES];

  ctu_control u_control (
    .clk (clk), .rst_n (rst_n), .request (request), .request_kind (request_kind),
    .request_write (request_write), .request_entry (request_entry), .request_upper (request_upper),
    .request_data (request_data), .request_mode (request_mode), .request_bank (request_bank),
    .acknowledge (), .response_data (), .stream_enable (stream_enable), .stop_at_boundary (), .flush (),
    .active_mode (active_mode), .has_fields (), .slot_total (), .bitmap_beats (), .nullable (),
    .nullable_any (), .cfg_enable (cfg_enable), .cfg_load_valid (cfg_load_valid),
    .cfg_load_address (cfg_load_address), .cfg_load_data (cfg_load_data), .input_empty (input_empty),
    .input_ready (input_ready), .output_idle (output_idle), .slice_idle (slice_idle),
    .slice_error (slice_error), .framing_event (framing_event), .protocol_event (protocol_event));

  // one slice as written
  ctu_slice u_slice (
    .clk (clk), .rst_n (slice_rst_n), .scan_en (1'b0), .scan_in ('0), .scan_out (),
    .in_valid (in_valid), .in_last (in_last), .in_data (in_data), .in_tag (in_tag), .in_credit (),
    .out_valid (), .out_last (), .out_data (), .out_tag (), .out_credit (out_credit),
    .cfg_mode (active_mode), .cfg_enable (cfg_enable), .cfg_load_valid (cfg_load_valid[0]),
    .cfg_load_address (cfg_load_address[0]), .cfg_load_data (cfg_load_data[0]),
    .stat_idle (), .stat_error (), .stat_release (), .stat_release_parity ());

  // The mutated engine sees exactly the inputs of the slice's own engine. The
  // script frees the inputs that the field table, input buffer, lanes and
  // output queue drive, so the proof holds whatever those units do.
  logic         row_write;
  logic         row_write_set;
  logic [6:0]   row_write_row;
  logic         read;
  logic         read_set;
  logic         read_column;
  logic [1:0]   read_word;
  logic [4:0]   read_group;
  logic [6:0]   read_row;
  logic         access_read;
  logic         access_write;
  lane_access_t lane_access [LANES];
  logic         consume [LANES];
  logic         consume_half [LANES];
  lane_config_t current_config [LANES];
  logic         current_last;
  lane_config_t next_config [LANES];
  logic         next_last;
  logic         writer_advance;
  logic         column_write;
  logic         column_write_set;
  logic [1:0]   column_write_word;
  logic [4:0]   column_write_group;
  logic         chunk_set;
  logic         row_valid;
  logic         row_set;
  logic [6:0]   row_index;
  logic         row_last;
  logic [2:0]   claim;
  logic         release_ready;
  logic         release_set;
  logic         idle;

  ctu_read_engine_mutant u_mutant (
    .clk (clk), .reset_n (u_slice.reset_n), .enable (u_slice.port_enable), .settled (u_slice.settled),
    .reverse (u_slice.mode_reverse), .entry (u_slice.entry), .word_valid (u_slice.word_valid),
    .word_passes (u_slice.word_passes), .reads_per_block (u_slice.reads_per_block),
    .no_fields (u_slice.no_fields), .head_valid (u_slice.head_valid), .row_write (row_write),
    .row_write_set (row_write_set), .row_write_row (row_write_row), .read (read), .read_set (read_set),
    .read_column (read_column), .read_word (read_word), .read_group (read_group), .read_row (read_row),
    .access_read (access_read), .access_write (access_write), .lane_access (lane_access),
    .half_held (u_slice.half_held), .consume (consume), .consume_half (consume_half),
    .current_config (current_config), .current_last (current_last), .next_config (next_config),
    .next_last (next_last), .writer_advance (writer_advance), .column_write (column_write),
    .column_write_set (column_write_set), .column_write_word (column_write_word),
    .column_write_group (column_write_group), .chunk_set (chunk_set), .row_valid (row_valid),
    .row_set (row_set), .row_index (row_index), .row_last (row_last), .claimed (u_slice.claimed),
    .claim (claim), .release_ready (release_ready), .release_set (release_set), .idle (idle));

  logic past_valid = 1'b0;
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    reset_done <= past_valid;
  end

  // start with both resets asserted
  always_comb begin
    if (!past_valid) assume (!rst_n && !slice_rst_n);
  end

  // every engine output but the release flag agrees
  always_comb begin
    assert (row_write == u_slice.row_write);
    assert (row_write_set == u_slice.row_write_set);
    assert (row_write_row == u_slice.row_write_row);
    assert (read == u_slice.read);
    assert (read_set == u_slice.read_set);
    assert (read_column == u_slice.read_column);
    assert (read_word == u_slice.read_word);
    assert (read_group == u_slice.read_group);
    assert (read_row == u_slice.read_row);
    assert (access_read == u_slice.access_read);
    assert (access_write == u_slice.access_write);
    assert (lane_access == u_slice.lane_access);
    assert (consume == u_slice.consume);
    assert (consume_half == u_slice.consume_half);
    assert (current_config == u_slice.current_config);
    assert (current_last == u_slice.current_last);
    assert (next_config == u_slice.next_config);
    assert (next_last == u_slice.next_last);
    assert (writer_advance == u_slice.writer_advance);
    assert (column_write == u_slice.column_write);
    assert (column_write_set == u_slice.column_write_set);
    assert (column_write_word == u_slice.column_write_word);
    assert (column_write_group == u_slice.column_write_group);
    assert (chunk_set == u_slice.chunk_set);
    assert (row_valid == u_slice.row_valid);
    assert (row_set == u_slice.row_set);
    assert (row_index == u_slice.row_index);
    assert (row_last == u_slice.row_last);
    assert (claim == u_slice.claim);
    assert (release_set == u_slice.release_set);
    assert (idle == u_slice.engine_idle);
  end

  // The release flag reaches the stream input through the slice's status
  // register and the top's release register, and the stream input reads it
  // only for row 127 in forward mode. Keep four cycles of differences.
  logic [3:0] release_differs;

  always_ff @(posedge clk) begin
    release_differs <= {release_differs[2:0], release_ready != u_slice.release_ready};
  end

  // the claim: in forward traffic the mutant's flag has matched for four cycles
  always_comb begin
    if (!past_valid) assume (release_differs == '0);
    if (stream_enable && !active_mode) assert (release_differs == '0 && release_ready == u_slice.release_ready);
  end

  // Lemmas for the induction, from the second cycle, once the slice's own
  // reset register has acted. The commit keeps the slices disabled from the
  // start of its load until it sets the mode, and an enabled forward slice
  // holds equal counts.
  localparam logic [2:0] COMMIT_LOAD = 3'd2;
  localparam logic [2:0] COMMIT_TOTAL = 3'd3;
  localparam logic [2:0] COMMIT_FINISH = 3'd4;

  logic [2:0] commit_state;
  logic [7:0] load_index;
  logic       counts_same;

  assign commit_state = u_control.commit_state;
  assign load_index = u_control.load_index;
  assign counts_same = u_slice.u_engine.reads_left == u_mutant.reads_left;

  function automatic logic loaded_for(input logic [7:0] cycles);
    return (commit_state == COMMIT_LOAD && load_index >= cycles)
        || commit_state == COMMIT_TOTAL || commit_state == COMMIT_FINISH;
  endfunction

  always_comb begin
    if (reset_done) begin
      assert (commit_state <= COMMIT_FINISH);
      assert (stream_enable == cfg_enable);
      if (loaded_for(8'd0)) assert (!cfg_enable);
      if (loaded_for(8'd1)) assert (!u_slice.port_enable);
      if (loaded_for(8'd2)) assert (counts_same);
      for (int j = 1; j <= 4; j++) begin
        if (loaded_for(8'(2 + j))) assert ((release_differs & 4'((1 << j) - 1)) == '0);
      end
      if (u_slice.port_enable && cfg_enable) assert (u_slice.mode_reverse == active_mode);
      if (u_slice.port_enable && u_slice.u_engine.readout_active) assert (u_slice.mode_reverse);
      if (u_slice.port_enable && !u_slice.mode_reverse) assert (counts_same);
      if (cfg_enable && !active_mode) assert (counts_same && release_differs == '0);
    end
  end

  // the engines start alike, and all their state but the count stays alike
  `define SAME(signal) \
    if (!past_valid) assume (u_slice.u_engine.signal == u_mutant.signal); \
    assert (u_slice.u_engine.signal == u_mutant.signal);

  always_comb begin
    if (!past_valid) assume (u_slice.u_engine.reads_left == u_mutant.reads_left);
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
    `SAME(issued_word)
    `SAME(issued_group)
    `SAME(issued_write_last)
    `SAME(lane_access)
    `SAME(selected_set)
    `SAME(chunk_set)
    `SAME(column_write_set)
    `SAME(column_write_word)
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
  end

  `undef SAME

endmodule
