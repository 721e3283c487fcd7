// Extraction lane
module ctu_lane
  import ctu_pkg::*;
  import ctu_slice_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         reverse,

  // column access, one cycle after issue
  input  logic         access_read,
  input  logic         access_write,
  input  lane_access_t access,

  // read register, two cycles after issue
  input  logic [255:0] read_data,

  // reverse chunk input and window release
  input  logic         dispatch,
  input  logic         dispatch_half,
  input  logic [255:0] dispatch_data,
  input  logic         consume,
  input  logic         consume_half,
  output logic [1:0]   half_held,
  output logic [1:0]   half_free,

  // forward chunk, three cycles after issue
  output logic         chunk_valid,
  output logic [255:0] chunk_data,
  output logic [5:0]   chunk_column,
  output logic [4:0]   chunk_index,
  output logic         chunk_last,

  // reverse scatter, two cycles after issue
  output logic [255:0] scatter_data,
  output logic [31:0]  scatter_bytes,

  output logic         idle
);

  logic active;
  assign active = (access_read || access_write) && access.valid;

  // place each field byte: bit position and rank within the word
  logic [2:0] position [8];
  logic [2:0] rank [8];

  always_comb begin
    logic [2:0] seen;
    seen = '0;
    for (int t = 0; t < 8; t++) begin
      position[t] = '0;
    end
    for (int b = 0; b < 8; b++) begin
      rank[b] = seen;
      if (access.mask[b]) begin
        position[seen] = 3'(b);
        seen = seen + 1'b1;
      end
    end
  end

  // forward gather order: byte n of the access comes from row n / w
  logic [4:0] gather_source [32];
  logic       gather_valid [32];

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      gather_source[n] = '0;
      gather_valid[n] = 1'b0;
      for (int w = 1; w <= 8; w++) begin
        if (access.width == 4'(w) && n < 4*w) begin
          gather_source[n] = {2'(n / w), position[n % w]};
          gather_valid[n] = 1'b1;
        end
      end
    end
  end

  // precompute the crossbar selects; the window offset is a multiple of four bytes
  logic [4:0] select_next [32];
  logic       select_valid_next [32];
  logic       select_half_next [32];

  always_comb begin
    logic [4:0] shift;
    shift = {access.offset, 2'b00};
    for (int k = 0; k < 32; k++) begin
      select_half_next[k] = (5'(k) >= shift) ? access.start_half : !access.start_half;
      if (reverse) begin
        select_next[k] = 5'((k / 8) * access.width) + {2'b00, rank[k % 8]} + shift;
        select_valid_next[k] = access.mask[k % 8];
      end else begin
        select_next[k] = gather_source[5'(k) - shift];
        select_valid_next[k] = gather_valid[5'(k) - shift];
      end
    end
  end

  logic       select_clk;
  logic [4:0] select [32];
  logic       select_valid [32];
  logic       select_half [32];

  ctu_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select <= select_next;
    select_valid <= select_valid_next;
    select_half <= select_half_next;
  end

  // carry the chunk details along
  logic       stage_read;
  logic       stage_write;
  logic       stage_complete;
  logic [5:0] stage_column;
  logic [4:0] stage_chunk;
  logic       stage_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_read <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      stage_read <= access_read && access.valid;
      stage_write <= access_write && access.valid;
    end
    if (active) begin
      stage_complete <= access.complete;
      stage_column <= access.column;
      stage_chunk <= access.chunk;
      stage_last <= access.last;
    end
  end

  // crossbar: rows from the read register (forward) or the window (reverse)
  logic [7:0] window [2][32];
  logic [7:0] cross_input [32];
  logic [7:0] cross_output [32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (reverse) begin
        cross_input[i] = select_half[i] ? window[1][i] : window[0][i];
      end else begin
        cross_input[i] = read_data[8*i +: 8];
      end
    end
    for (int k = 0; k < 32; k++) begin
      cross_output[k] = cross_input[select[k]];
    end
  end

  // write the window a byte at a time behind clock gates
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar k = 0; k < 32; k++) begin : g_byte
      logic byte_write;
      logic byte_clk;

      assign byte_write = (stage_read && select_valid[k] && select_half[k] == 1'(h))
                       || (dispatch && dispatch_half == 1'(h));

      ctu_clock_gate u_gate (
        .clk       (clk),
        .enable    (byte_write),
        .scan_en   (scan_en),
        .gated_clk (byte_clk)
      );

      logic [7:0] stored;

      always_ff @(posedge byte_clk) begin
        stored <= reverse ? dispatch_data[8*k +: 8] : cross_output[k];
      end

      assign window[h][k] = stored;
    end
  end

  // forward chunk leaves from its completed half
  logic chunk_half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= stage_read && stage_complete;
    end
    if (stage_read) begin
      chunk_half <= stage_chunk[0];
      chunk_column <= stage_column;
      chunk_index <= stage_chunk;
      chunk_last <= stage_last;
    end
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      chunk_data[8*k +: 8] = window[chunk_half][k];
    end
  end

  // reverse scatter into word c of four rows
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      scatter_bytes[k] = stage_write && select_valid[k];
      scatter_data[8*k +: 8] = scatter_bytes[k] ? cross_output[k] : 8'h00;
    end
  end

  // track the halves that hold chunks (reverse); a consumed half stays
  // closed for one more cycle because the crossbar still reads it
  logic [1:0] half_draining;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_held <= '0;
      half_draining <= '0;
    end else begin
      half_draining <= '0;
      if (dispatch) begin
        half_held[dispatch_half] <= 1'b1;
      end
      if (consume) begin
        half_held[consume_half] <= 1'b0;
        half_draining[consume_half] <= 1'b1;
      end
    end
  end

  assign half_free = ~half_held & ~half_draining;

  assign idle = half_held == 0 && !stage_read && !stage_write && !chunk_valid;

endmodule
