// Bitmap beat push proof harness
module beat_push
  import ctu_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                flush,
  input logic                mode,
  input logic [COLUMNS-1:0]  nullable,
  input logic                nullable_any,
  input logic                header_valid,
  input logic [63:0]         header_data,
  input logic [6:0]          header_row,
  input logic                header_parity,
  input logic                bitmap_push,
  input logic [255:0]        bitmap_data,
  input logic [10:0]         bitmap_tag,
  input logic                bitmap_parity,
  input logic                beat_take,
  input logic                row_header_take
);

  // design and mutant on the same inputs, as the top instantiates them
  localparam int BITMAP_QUEUE_DEPTH = 2;

  logic                bitmap_pop [2];
  logic                beat_valid [2];
  logic                beat_last [2];
  logic [255:0]        beat_data [2];
  logic [TAG_BITS-1:0] beat_tag [2];
  logic                row_header_valid [2];
  logic [63:0]         row_header [2];
  logic [1:0]          occupancy_clear [2];
  logic                tag_error [2];

  ctu_null_path #(.BITMAP_QUEUE_DEPTH (BITMAP_QUEUE_DEPTH)) u_design (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .flush (flush), .mode (mode), .nullable (nullable),
    .nullable_any (nullable_any), .header_valid (header_valid), .header_data (header_data),
    .header_row (header_row), .header_parity (header_parity), .bitmap_push (bitmap_push),
    .bitmap_data (bitmap_data), .bitmap_tag (bitmap_tag), .bitmap_parity (bitmap_parity),
    .bitmap_pop (bitmap_pop[0]), .beat_valid (beat_valid[0]), .beat_last (beat_last[0]),
    .beat_data (beat_data[0]), .beat_tag (beat_tag[0]), .beat_take (beat_take),
    .row_header_valid (row_header_valid[0]), .row_header (row_header[0]), .row_header_take (row_header_take),
    .occupancy_clear (occupancy_clear[0]), .tag_error (tag_error[0]));

  ctu_null_path_mutant #(.BITMAP_QUEUE_DEPTH (BITMAP_QUEUE_DEPTH)) u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .flush (flush), .mode (mode), .nullable (nullable),
    .nullable_any (nullable_any), .header_valid (header_valid), .header_data (header_data),
    .header_row (header_row), .header_parity (header_parity), .bitmap_push (bitmap_push),
    .bitmap_data (bitmap_data), .bitmap_tag (bitmap_tag), .bitmap_parity (bitmap_parity),
    .bitmap_pop (bitmap_pop[1]), .beat_valid (beat_valid[1]), .beat_last (beat_last[1]),
    .beat_data (beat_data[1]), .beat_tag (beat_tag[1]), .beat_take (beat_take),
    .row_header_valid (row_header_valid[1]), .row_header (row_header[1]), .row_header_take (row_header_take),
    .occupancy_clear (occupancy_clear[1]), .tag_error (tag_error[1]));

  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // start in core reset, and the merge takes a beat only while one is valid
  always_comb begin
    if (!past_valid) assume (!rst_n);
    if (beat_take) assume (beat_valid[0]);
  end

  // The script frees the read data of the transposer and of both bitmap macros.
  // Both copies read the same values, which holds while they drive these
  // blocks alike.
  always_comb begin
    assume (u_design.transposer_read_data == u_mutant.transposer_read_data);
    for (int m = 0; m < 2; m++) begin
      assume (u_design.store_read_data[m] == u_mutant.store_read_data[m]);
    end
  end

  // transposer and bitmap macros driven alike
  always_comb begin
    assert (u_design.axis == u_mutant.axis);
    assert (u_design.transposer_read_index == u_mutant.transposer_read_index);
    assert (u_design.transposer_write == u_mutant.transposer_write);
    if (u_design.transposer_write) begin
      assert (u_design.transposer_write_index == u_mutant.transposer_write_index);
      assert (u_design.transposer_write_data == u_mutant.transposer_write_data);
    end
    for (int m = 0; m < 2; m++) begin
      assert (u_design.store_read[m] == u_mutant.store_read[m]);
      if (u_design.store_read[m]) begin
        assert (u_design.store_read_address[m] == u_mutant.store_read_address[m]);
      end
      assert (u_design.store_write[m] == u_mutant.store_write[m]);
      if (u_design.store_write[m]) begin
        assert (u_design.store_write_address[m] == u_mutant.store_write_address[m]);
        assert (u_design.store_write_data[m] == u_mutant.store_write_data[m]);
      end
    end
  end

  // outputs agree, a beat's contents while it is valid
  always_comb begin
    assert (bitmap_pop[0] == bitmap_pop[1]);
    assert (beat_valid[0] == beat_valid[1]);
    if (beat_valid[0]) begin
      assert (beat_last[0] == beat_last[1]);
      assert (beat_data[0] == beat_data[1]);
      assert (beat_tag[0] == beat_tag[1]);
    end
    assert (row_header_valid[0] == row_header_valid[1]);
    assert (row_header[0] == row_header[1]);
    assert (occupancy_clear[0] == occupancy_clear[1]);
    assert (tag_error[0] == tag_error[1]);
  end

  // the claim: a beat end comes only with a valid response
  always_comb begin
    if (past_valid && u_design.response_beat_end) assert (u_design.response_valid);
  end

  // Entries of the beat queue are compared once written since reset. In the
  // first reset cycle the mutant may push a power-up beat end into an entry.
  logic [1:0] filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (u_design.beat_push) begin
      filled[u_design.beat_write_pointer] <= 1'b1;
    end
  end

  always_comb begin
    if (!past_valid) assume (u_design.beat_entry == u_mutant.beat_entry);
    for (int e = 0; e < 2; e++) begin
      if (past_valid && filled[e]) assert (u_design.beat_entry[e] == u_mutant.beat_entry[e]);
    end
    if (past_valid) begin
      if (beat_valid[0]) assert (filled[u_design.beat_read_pointer]);
      assert (u_design.beat_write_pointer == (u_design.beat_read_pointer ^ u_design.beat_count[0]));
      if (!filled[0]) assert (u_design.beat_count == 2'd0 && !u_design.beat_read_pointer && !filled[1]);
      if (!filled[1]) assert (u_design.beat_count <= 2'd1 && (u_design.beat_count == 2'd0 || !u_design.beat_read_pointer));
    end
  end

  // both copies start alike and stay alike
  `define SAME(signal) \
    if (!past_valid) assume (u_design.signal == u_mutant.signal); \
    assert (u_design.signal == u_mutant.signal);

  always_comb begin
    `SAME(axis)
    `SAME(readout_active)
    `SAME(readout_index)
    `SAME(readout_half)
    `SAME(readout_parity)
    `SAME(column_valid)
    `SAME(column_write)
    `SAME(column_half)
    `SAME(column_parity)
    `SAME(column_index)
    `SAME(column_data)
    `SAME(written_upper[0])
    `SAME(written_upper[1])
    `SAME(reader_jobs)
    `SAME(reader_busy)
    `SAME(reader_parity)
    `SAME(reader_upper)
    `SAME(reader_remaining)
    `SAME(response_valid)
    `SAME(response_upper)
    `SAME(response_beat_end)
    `SAME(response_block_end)
    `SAME(assembling)
    `SAME(beat_column)
    `SAME(beat_upper_valid)
    `SAME(beat_parity)
    `SAME(lower_bitmap)
    `SAME(beat_write_pointer)
    `SAME(beat_read_pointer)
    `SAME(beat_count)
    `SAME(queue_entry[0])
    `SAME(queue_entry[1])
    `SAME(queue_write_pointer)
    `SAME(queue_read_pointer)
    `SAME(queue_count)
    `SAME(writer_open)
    `SAME(writer_upper)
    `SAME(writer_remaining)
    `SAME(tag_error)
    `SAME(load_column)
    `SAME(load_half)
    `SAME(load_parity)
    `SAME(load_valid_d)
    `SAME(load_read_d)
    `SAME(load_half_d)
    `SAME(load_column_d)
    `SAME(row_pointer)
    `SAME(ready_blocks)
    `SAME(occupancy_clear)
  end

  `undef SAME

endmodule
