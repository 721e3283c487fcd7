// Null bitmap path
module ctu_null_path
  import ctu_pkg::*;
#(
  parameter int BITMAP_QUEUE_DEPTH = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // active configuration
  input  logic                flush,
  input  logic                mode,
  input  logic [COLUMNS-1:0]  nullable,
  input  logic                nullable_any,

  // forward headers from the pin registers
  input  logic                header_valid,
  input  logic [63:0]         header_data,
  input  logic [6:0]          header_row,
  input  logic                header_parity,

  // reverse bitmap beats from the pin registers
  input  logic                bitmap_push,
  input  logic [255:0]        bitmap_data,
  input  logic [10:0]         bitmap_tag,
  input  logic                bitmap_parity,
  output logic                bitmap_pop,

  // forward bitmap beats to the output merge
  output logic                beat_valid,
  output logic                beat_last,
  output logic [255:0]        beat_data,
  output logic [TAG_BITS-1:0] beat_tag,
  input  logic                beat_take,

  // reverse row headers to the output merge
  output logic                row_header_valid,
  output logic [63:0]         row_header,
  input  logic                row_header_take,

  output logic [1:0]          occupancy_clear,
  output logic                tag_error
);

  // transposer
  logic        axis;
  logic        transposer_write;
  logic [5:0]  transposer_write_index;
  logic [63:0] transposer_write_data;
  logic [5:0]  transposer_read_index;
  logic [63:0] transposer_read_data;

  ctu_transposer u_transposer (
    .clk          (clk),
    .scan_en      (scan_en),
    .axis         (axis),
    .write_enable (transposer_write),
    .write_index  (transposer_write_index),
    .write_data   (transposer_write_data),
    .read_index   (transposer_read_index),
    .read_data    (transposer_read_data)
  );

  // bitmap store, macro 0 for rows 0 to 63 and macro 1 for rows 64 to 127
  logic [1:0]  store_read;
  logic [6:0]  store_read_address [2];
  logic [63:0] store_read_data [2];
  logic [1:0]  store_write;
  logic [6:0]  store_write_address [2];
  logic [63:0] store_write_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_store
    ctu_bank_ram u_store (
      .clk           (clk),
      .read_enable   (store_read[m]),
      .read_address  (store_read_address[m]),
      .read_data     (store_read_data[m]),
      .write_enable  (store_write[m]),
      .write_address (store_write_address[m]),
      .write_data    (store_write_data[m]),
      .write_mask    ('1)
    );
  end

  // forward readout of a filled half, one column per cycle
  logic       half_filled;
  logic       readout_active;
  logic [5:0] readout_index;
  logic       readout_half;
  logic       readout_parity;

  assign half_filled = header_valid && header_row[5:0] == 6'd63;

  // reverse load of the store into the transposer
  logic       load_issue;
  logic       load_done;
  logic       load_flip;
  logic [6:0] load_column;
  logic       load_half;
  logic       load_parity;
  logic       load_ready;
  logic       load_valid_d;
  logic       load_read_d;
  logic       load_half_d;
  logic [5:0] load_column_d;
  logic [6:0] row_pointer;
  logic [1:0] ready_blocks;

  assign load_ready = !nullable_any || ready_blocks != '0;
  assign load_issue = mode && !load_column[6] && load_ready && load_column < row_pointer;
  assign load_done = load_column[6] && !load_valid_d;
  assign load_flip = mode && load_done && row_pointer[6];

  // one axis for the half being read and the half being written
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      axis <= 1'b0;
    end else if ((!mode && half_filled) || load_flip) begin
      axis <= !axis;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      readout_active <= 1'b0;
      readout_index <= '0;
      readout_half <= 1'b0;
      readout_parity <= 1'b0;
    end else if (!mode && half_filled) begin
      readout_active <= 1'b1;
      readout_index <= '0;
      readout_half <= header_row[6];
      readout_parity <= header_parity;
    end else if (readout_active) begin
      readout_active <= readout_index != 6'd63;
      readout_index <= readout_index + 6'd1;
    end
  end

  assign transposer_write = mode ? load_valid_d : header_valid;
  assign transposer_write_index = mode ? load_column_d : header_row[5:0];
  assign transposer_write_data = mode ? (load_read_d ? store_read_data[load_half_d] : '0) : header_data;
  assign transposer_read_index = mode ? row_pointer[5:0] : readout_index;

  // forward store write stage
  logic        column_valid;
  logic        column_write;
  logic        column_half;
  logic        column_parity;
  logic [5:0]  column_index;
  logic [63:0] column_data;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      column_valid <= 1'b0;
      column_write <= 1'b0;
    end else begin
      column_valid <= readout_active;
      column_write <= readout_active && nullable[readout_index];
    end
  end

  always_ff @(posedge clk) begin
    if (readout_active) begin
      column_half <= readout_half;
      column_parity <= readout_parity;
      column_index <= readout_index;
      column_data <= transposer_read_data;
    end
  end

  // columns of each parity's second half already in macro 1
  logic [6:0] written_upper [2];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      written_upper[0] <= '0;
      written_upper[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (!mode && half_filled && header_row[6] && header_parity == p[0]) begin
          written_upper[p] <= '0;
        end else if (column_valid && column_half && column_parity == p[0]) begin
          written_upper[p] <= written_upper[p] + 7'd1;
        end
      end
    end
  end

  // lowest set bit of a column mask
  function automatic logic [5:0] lowest_column(input logic [63:0] mask);
    logic [63:0] lowest;
    logic [5:0]  column;
    lowest = mask & (~mask + 64'd1);
    column = '0;
    for (int i = 0; i < 64; i++) begin
      column = column | (6'(i) & {6{lowest[i]}});
    end
    return column;
  endfunction

  // forward bitmap reader jobs, one per block
  logic [1:0]  reader_jobs;
  logic        reader_busy;
  logic        reader_parity;
  logic        reader_upper;
  logic [63:0] reader_remaining;
  logic [5:0]  reader_column;
  logic [63:0] reader_after;
  logic        reader_issue;
  logic        reader_block_end;
  logic        job_added;
  logic [1:0]  beat_count;
  logic        assembling;

  assign job_added = !mode && half_filled && header_row[6] && nullable_any;
  assign reader_column = lowest_column(reader_remaining);
  assign reader_after = reader_remaining & (reader_remaining - 64'd1);
  assign reader_issue = reader_busy && written_upper[reader_parity] > {1'b0, reader_column} && (reader_upper || (2'(assembling) + beat_count) < 2'd2);
  assign reader_block_end = reader_issue && reader_after == '0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      reader_jobs <= '0;
      reader_busy <= 1'b0;
      reader_parity <= 1'b0;
      reader_upper <= 1'b0;
      reader_remaining <= '0;
    end else begin
      reader_jobs <= reader_jobs + 2'(job_added) - 2'(reader_block_end);
      if (!reader_busy && reader_jobs != '0) begin
        reader_busy <= 1'b1;
        reader_remaining <= nullable;
      end else if (reader_issue) begin
        reader_remaining <= reader_after;
        reader_upper <= !reader_upper && reader_after != '0;
        if (reader_block_end) begin
          reader_busy <= 1'b0;
          reader_parity <= !reader_parity;
        end
      end
    end
  end

  // read responses, one cycle after the address
  logic       response_valid;
  logic       response_upper;
  logic       response_beat_end;
  logic       response_block_end;
  logic [5:0] beat_column;
  logic       beat_upper_valid;
  logic       beat_parity;
  logic [127:0] lower_bitmap;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      response_valid <= 1'b0;
      response_upper <= 1'b0;
      response_beat_end <= 1'b0;
      response_block_end <= 1'b0;
      assembling <= 1'b0;
    end else begin
      response_valid <= reader_issue;
      response_upper <= reader_upper;
      response_beat_end <= reader_issue && (reader_upper || reader_after == '0);
      response_block_end <= reader_block_end;
      if (reader_issue && !reader_upper) begin
        assembling <= 1'b1;
      end else if (response_valid && response_beat_end) begin
        assembling <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_issue && !reader_upper) begin
      beat_column <= reader_column;
      beat_upper_valid <= reader_after != '0;
      beat_parity <= reader_parity;
    end
    if (response_valid && !response_upper) begin
      lower_bitmap <= {store_read_data[1], store_read_data[0]};
    end
  end

  // bitmap beat queue toward the merge
  logic                  beat_push;
  logic [255:0]          beat_push_data;
  logic [TAG_BITS-1:0]   beat_push_tag;
  logic [TAG_BITS+256:0] beat_entry [2];
  logic                  beat_write_pointer;
  logic                  beat_read_pointer;

  assign beat_push = response_valid && response_beat_end;
  assign beat_push_data = response_upper ? {store_read_data[1], store_read_data[0], lower_bitmap} : {128'd0, store_read_data[1], store_read_data[0]};
  assign beat_push_tag = {1'b1, beat_parity, 4'b0000, beat_upper_valid, beat_column};

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_entry[beat_write_pointer] <= {response_block_end, beat_push_tag, beat_push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      beat_write_pointer <= 1'b0;
      beat_read_pointer <= 1'b0;
      beat_count <= '0;
    end else begin
      beat_write_pointer <= beat_write_pointer ^ beat_push;
      beat_read_pointer <= beat_read_pointer ^ beat_take;
      beat_count <= beat_count + 2'(beat_push) - 2'(beat_take);
    end
  end

  assign beat_valid = beat_count != '0;
  assign beat_last = beat_entry[beat_read_pointer][TAG_BITS+256];
  assign beat_tag = beat_entry[beat_read_pointer][256 +: TAG_BITS];
  assign beat_data = beat_entry[beat_read_pointer][255:0];

  // reverse bitmap queue from the pin registers
  localparam int QUEUE_POINTER_BITS = BITMAP_QUEUE_DEPTH > 1 ? $clog2(BITMAP_QUEUE_DEPTH) : 1;

  logic [11+256:0]               queue_entry [BITMAP_QUEUE_DEPTH];
  logic [QUEUE_POINTER_BITS-1:0] queue_write_pointer;
  logic [QUEUE_POINTER_BITS-1:0] queue_read_pointer;
  logic [QUEUE_POINTER_BITS:0]   queue_count;
  logic                          queue_valid;
  logic [255:0]                  queue_data;
  logic [10:0]                   queue_tag;
  logic                          queue_parity;

  always_ff @(posedge clk) begin
    if (bitmap_push) begin
      queue_entry[queue_write_pointer] <= {bitmap_parity, bitmap_tag, bitmap_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      queue_write_pointer <= bitmap_push ? (queue_write_pointer == QUEUE_POINTER_BITS'(BITMAP_QUEUE_DEPTH - 1) ? '0 : queue_write_pointer + 1'b1) : queue_write_pointer;
      queue_read_pointer <= bitmap_pop ? (queue_read_pointer == QUEUE_POINTER_BITS'(BITMAP_QUEUE_DEPTH - 1) ? '0 : queue_read_pointer + 1'b1) : queue_read_pointer;
      queue_count <= queue_count + (QUEUE_POINTER_BITS+1)'(bitmap_push) - (QUEUE_POINTER_BITS+1)'(bitmap_pop);
    end
  end

  assign queue_valid = queue_count != '0;
  assign queue_parity = queue_entry[queue_read_pointer][11+256];
  assign queue_tag = queue_entry[queue_read_pointer][256 +: 11];
  assign queue_data = queue_entry[queue_read_pointer][255:0];

  // reverse writer, two bitmaps per beat in ascending nullable column order
  logic        writer_open;
  logic        writer_upper;
  logic [63:0] writer_remaining;
  logic [63:0] writer_mask;
  logic [5:0]  writer_column;
  logic [63:0] writer_after;
  logic        writer_active;
  logic        writer_block_end;

  assign writer_mask = writer_open ? writer_remaining : nullable;
  assign writer_column = lowest_column(writer_mask);
  assign writer_after = writer_mask & (writer_mask - 64'd1);
  assign writer_active = mode && queue_valid;
  assign writer_block_end = writer_active && writer_after == '0;
  assign bitmap_pop = writer_active && (writer_upper || writer_after == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      writer_open <= 1'b0;
      writer_upper <= 1'b0;
      writer_remaining <= '0;
    end else if (writer_active) begin
      writer_open <= writer_after != '0;
      writer_remaining <= writer_after;
      writer_upper <= !writer_upper && writer_after != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= writer_active && !writer_upper && (queue_tag[5:0] != writer_column || queue_tag[6] != (writer_after != '0) || queue_tag[10:7] != 4'b0000);
    end
  end

  // store ports
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (mode) begin
        store_write[m] = writer_active;
        store_write_address[m] = {queue_parity, writer_column};
        store_write_data[m] = writer_upper ? queue_data[128 + 64*m +: 64] : queue_data[64*m +: 64];
      end else begin
        store_write[m] = column_write && column_half == m[0];
        store_write_address[m] = {column_parity, column_index};
        store_write_data[m] = column_data;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (mode) begin
        store_read[m] = load_issue && load_half == m[0] && nullable[load_column[5:0]];
        store_read_address[m] = {load_parity, load_column[5:0]};
      end else begin
        store_read[m] = reader_issue;
        store_read_address[m] = {reader_parity, reader_column};
      end
    end
  end

  // reverse load sequencing and row headers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      load_column <= '0;
      load_half <= 1'b0;
      load_parity <= 1'b0;
      load_valid_d <= 1'b0;
      load_read_d <= 1'b0;
      row_pointer <= 7'd64;
      ready_blocks <= '0;
    end else begin
      load_valid_d <= load_issue;
      load_read_d <= load_issue && nullable[load_column[5:0]];
      if (load_flip) begin
        load_column <= '0;
        load_half <= !load_half;
        load_parity <= load_parity ^ load_half;
        row_pointer <= '0;
      end else begin
        load_column <= load_column + 7'(load_issue);
        row_pointer <= row_pointer + 7'(row_header_take);
      end
      ready_blocks <= ready_blocks + 2'(nullable_any && writer_block_end) - 2'(nullable_any && load_flip && load_half);
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      load_half_d <= load_half;
      load_column_d <= load_column[5:0];
    end
  end

  assign row_header_valid = mode && !row_pointer[6];
  assign row_header = transposer_read_data;

  // store parity freed: forward after the last read, reverse once loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_clear <= '0;
    end else begin
      occupancy_clear <= '0;
      if (reader_block_end) begin
        occupancy_clear[reader_parity] <= 1'b1;
      end
      if (nullable_any && load_flip && load_half) begin
        occupancy_clear[load_parity] <= 1'b1;
      end
    end
  end

endmodule
