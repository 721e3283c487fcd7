// Slice partition
module ctu_slice
  import ctu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // segment input
  input  logic                    in_valid,
  input  logic                    in_last,
  input  logic [255:0]            in_data,
  input  logic [TAG_BITS-1:0]     in_tag,
  output logic                    in_credit,

  // segment output
  output logic                    out_valid,
  output logic                    out_last,
  output logic [255:0]            out_data,
  output logic [TAG_BITS-1:0]     out_tag,
  input  logic                    out_credit,

  // configuration
  input  logic                    cfg_mode,
  input  logic                    cfg_enable,
  input  logic                    cfg_load_valid,
  input  logic [4:0]              cfg_load_address,
  input  logic [FIELD_BITS-1:0]   cfg_load_data,

  // status
  output logic                    stat_idle,
  output logic                    stat_error,
  output logic                    stat_release,
  output logic                    stat_release_parity
);

  import ctu_slice_pkg::*;

  // reset and port registers
  logic                  reset_n;
  logic                  port_valid;
  logic                  port_last;
  logic [255:0]          port_data;
  logic [TAG_BITS-1:0]   port_tag;
  logic                  port_credit;
  logic                  mode_reverse;
  logic                  port_enable;
  logic                  load_valid;
  logic [4:0]            load_address;
  logic [FIELD_BITS-1:0] load_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_credit <= 1'b0;
      port_enable <= 1'b0;
      load_valid <= 1'b0;
      mode_reverse <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_credit <= out_credit;
      port_enable <= cfg_enable;
      load_valid <= cfg_load_valid;
      mode_reverse <= cfg_mode;
    end
    port_last <= in_last;
    port_data <= in_data;
    port_tag <= in_tag;
    load_address <= cfg_load_address;
    load_data <= cfg_load_data;
  end

  // rows are taken at once, but reads and reverse dispatch wait until the
  // pass plan derived from the field table has settled
  logic [ENABLE_DELAY-1:0] enable_delay;
  logic                    settled;

  always_ff @(posedge clk) begin
    if (!reset_n || !port_enable) begin
      enable_delay <= '0;
    end else begin
      enable_delay <= {enable_delay[ENABLE_DELAY-2:0], 1'b1};
    end
  end

  assign settled = enable_delay[ENABLE_DELAY-1];

  // field table
  logic [FIELD_BITS-1:0] entry [WORDS*SLOTS];
  logic [SLOTS-1:0]      word_valid [WORDS];
  logic [3:0]            word_passes [WORDS];
  logic [7:0]            word_cover [WORDS];
  logic [10:0]           reads_per_block;
  logic                  no_fields;

  ctu_field_table u_field_table (
    .clk             (clk),
    .reset_n         (reset_n),
    .load_valid      (load_valid),
    .load_address    (load_address),
    .load_data       (load_data),
    .entry           (entry),
    .word_valid      (word_valid),
    .word_passes     (word_passes),
    .word_cover      (word_cover),
    .reads_per_block (reads_per_block),
    .no_fields       (no_fields)
  );

  // input buffer
  logic                head_valid;
  logic                head_last;
  logic [255:0]        head_data;
  logic [TAG_BITS-1:0] head_tag;
  logic                head_take;
  logic                input_empty;

  ctu_input_buffer u_input (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .port_valid (port_valid),
    .port_last  (port_last),
    .port_data  (port_data),
    .port_tag   (port_tag),
    .head_valid (head_valid),
    .head_last  (head_last),
    .head_data  (head_data),
    .head_tag   (head_tag),
    .head_take  (head_take),
    .empty      (input_empty)
  );

  // read engine
  logic                row_write;
  logic                row_write_set;
  logic [6:0]          row_write_row;
  logic                read;
  logic                read_set;
  logic                read_column;
  logic [1:0]          read_word;
  logic [4:0]          read_group;
  logic [6:0]          read_row;
  logic                access_read;
  logic                access_write;
  lane_access_t        lane_access [LANES];
  logic [1:0]          half_held [LANES];
  logic [1:0]          half_free [LANES];
  logic                consume [LANES];
  logic                consume_half [LANES];
  lane_config_t        current_config [LANES];
  logic                current_last;
  lane_config_t        next_config [LANES];
  logic                next_last;
  logic                writer_advance;
  logic                column_write;
  logic                column_write_set;
  logic [1:0]          column_write_word;
  logic [4:0]          column_write_group;
  logic                chunk_set;
  logic                row_valid;
  logic                row_set;
  logic [6:0]          row_index;
  logic                row_last;
  logic [3:0]          claimed;
  logic [2:0]          claim;
  logic                release_ready;
  logic                release_set;
  logic                engine_idle;

  ctu_read_engine u_engine (
    .clk                (clk),
    .reset_n            (reset_n),
    .enable             (port_enable),
    .settled            (settled),
    .reverse            (mode_reverse),
    .entry              (entry),
    .word_valid         (word_valid),
    .word_passes        (word_passes),
    .reads_per_block    (reads_per_block),
    .no_fields          (no_fields),
    .head_valid         (head_valid),
    .row_write          (row_write),
    .row_write_set      (row_write_set),
    .row_write_row      (row_write_row),
    .read               (read),
    .read_set           (read_set),
    .read_column        (read_column),
    .read_word          (read_word),
    .read_group         (read_group),
    .read_row           (read_row),
    .access_read        (access_read),
    .access_write       (access_write),
    .lane_access        (lane_access),
    .half_held          (half_held),
    .consume            (consume),
    .consume_half       (consume_half),
    .current_config     (current_config),
    .current_last       (current_last),
    .next_config        (next_config),
    .next_last          (next_last),
    .writer_advance     (writer_advance),
    .column_write       (column_write),
    .column_write_set   (column_write_set),
    .column_write_word  (column_write_word),
    .column_write_group (column_write_group),
    .chunk_set          (chunk_set),
    .row_valid          (row_valid),
    .row_set            (row_set),
    .row_index          (row_index),
    .row_last           (row_last),
    .claimed            (claimed),
    .claim              (claim),
    .release_ready      (release_ready),
    .release_set        (release_set),
    .idle               (engine_idle)
  );

  // reverse chunk dispatch
  logic dispatch_take;
  logic dispatch [LANES];
  logic dispatch_half;
  logic dispatch_error;
  logic dispatch_idle;

  ctu_chunk_dispatch u_dispatch (
    .clk            (clk),
    .reset_n        (reset_n),
    .enable         (settled),
    .reverse        (mode_reverse),
    .no_fields      (no_fields),
    .current_config (current_config),
    .current_last   (current_last),
    .next_config    (next_config),
    .next_last      (next_last),
    .writer_advance (writer_advance),
    .head_valid     (head_valid),
    .head_last      (head_last),
    .head_tag       (head_tag),
    .head_take      (dispatch_take),
    .half_free      (half_free),
    .dispatch       (dispatch),
    .dispatch_half  (dispatch_half),
    .error          (dispatch_error),
    .idle           (dispatch_idle)
  );

  assign head_take = mode_reverse ? dispatch_take : row_write;

  // bank array
  logic [255:0] merged_data;
  logic [31:0]  merged_bytes;
  logic [255:0] read_data;

  ctu_bank_array u_banks (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .reverse            (mode_reverse),
    .row_write          (row_write),
    .row_write_set      (row_write_set),
    .row_write_row      (row_write_row),
    .row_write_data     (head_data),
    .column_write       (column_write),
    .column_write_set   (column_write_set),
    .column_write_word  (column_write_word),
    .column_write_group (column_write_group),
    .column_write_data  (merged_data),
    .column_write_bytes (merged_bytes),
    .read               (read),
    .read_set           (read_set),
    .read_column        (read_column),
    .read_word          (read_word),
    .read_group         (read_group),
    .read_row           (read_row),
    .read_data          (read_data)
  );

  // extraction lanes
  logic                chunk_valid [LANES];
  logic [255:0]        chunk_data [LANES];
  logic [5:0]          chunk_column [LANES];
  logic [4:0]          chunk_index [LANES];
  logic                chunk_last [LANES];
  logic [TAG_BITS-1:0] chunk_tag [LANES];
  logic [255:0]        scatter_data [LANES];
  logic [31:0]         scatter_bytes [LANES];
  logic [LANES-1:0]    lane_idle;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ctu_lane u_lane (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .reverse       (mode_reverse),
      .access_read   (access_read),
      .access_write  (access_write),
      .access        (lane_access[l]),
      .read_data     (read_data),
      .dispatch      (dispatch[l]),
      .dispatch_half (dispatch_half),
      .dispatch_data (head_data),
      .consume       (consume[l]),
      .consume_half  (consume_half[l]),
      .half_held     (half_held[l]),
      .half_free     (half_free[l]),
      .chunk_valid   (chunk_valid[l]),
      .chunk_data    (chunk_data[l]),
      .chunk_column  (chunk_column[l]),
      .chunk_index   (chunk_index[l]),
      .chunk_last    (chunk_last[l]),
      .scatter_data  (scatter_data[l]),
      .scatter_bytes (scatter_bytes[l]),
      .idle          (lane_idle[l])
    );

    assign chunk_tag[l] = {1'b0, chunk_set, chunk_column[l], chunk_index[l]};
  end

  // merge the lanes' scattered bytes
  always_comb begin
    merged_data = '0;
    merged_bytes = '0;
    for (int l = 0; l < LANES; l++) begin
      merged_data = merged_data | scatter_data[l];
      merged_bytes = merged_bytes | scatter_bytes[l];
    end
  end

  // zero the row bytes that no field covers
  logic [255:0] row_data;

  always_comb begin
    for (int c = 0; c < WORDS; c++) begin
      for (int b = 0; b < 8; b++) begin
        row_data[64*c + 8*b +: 8] = word_cover[c][b] ? read_data[64*c + 8*b +: 8] : 8'h00;
      end
    end
  end

  // output queue and port
  logic queue_empty;

  ctu_output_queue u_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .claim       (claim),
    .claimed     (claimed),
    .chunk_valid (chunk_valid),
    .chunk_data  (chunk_data),
    .chunk_tag   (chunk_tag),
    .chunk_last  (chunk_last),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .row_tag     ({1'b0, row_set, 4'b0000, row_index}),
    .row_last    (row_last),
    .credit      (port_credit),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .empty       (queue_empty)
  );

  // status registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_credit <= 1'b0;
      stat_idle <= 1'b1;
      stat_error <= 1'b0;
      stat_release <= 1'b1;
      stat_release_parity <= 1'b1;
    end else begin
      in_credit <= head_take;
      stat_idle <= input_empty && engine_idle && dispatch_idle && &lane_idle && queue_empty;
      stat_error <= dispatch_error;
      stat_release <= release_ready;
      stat_release_parity <= release_set;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
