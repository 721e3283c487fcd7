// Output merge
module ctu_output_merge
  import ctu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // active configuration
  input  logic                flush,
  input  logic                mode,
  input  logic [3:0]          has_fields,
  input  logic                nullable_any,

  // a block closed at the input
  input  logic                block_done,

  // receive queue heads
  input  logic [3:0]          head_valid,
  input  logic [3:0]          head_last,
  input  logic [255:0]        head_data [SLICES],
  input  logic [TAG_BITS-1:0] head_tag [SLICES],
  output logic [3:0]          pop,

  // bitmap beats
  input  logic                beat_valid,
  input  logic                beat_last,
  input  logic [255:0]        beat_data,
  input  logic [TAG_BITS-1:0] beat_tag,
  output logic                beat_take,

  // reverse row headers
  input  logic                row_header_valid,
  input  logic [63:0]         row_header,
  output logic                row_header_take,

  // output skid
  input  logic                space,
  output logic                push,
  output logic                push_last,
  output logic [3:0]          push_slot_valid,
  output logic [51:0]         push_tag,
  output logic [8*ROW_BYTES-1:0] push_data,

  output logic                blocks_clear,
  output logic                blocks_backlog
);

  // Each source counts the blocks that it has finished beyond the oldest block
  // still without out_last (0 to 2). A source at 2 waits, so that no item of
  // block k+2 leaves before the out_last of block k. Index 4 is the bitmap source.
  logic [1:0] finished [5];
  logic [4:0] active;
  logic [4:0] source_done;
  logic [4:0] source_open;
  logic [3:0] blocks_pending;

  assign active = {nullable_any, has_fields};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      source_done[i] = !active[i] || finished[i] != 2'd0;
      source_open[i] = finished[i] != 2'd2;
    end
  end

  // forward slot selection
  logic       bitmap_send;
  logic [3:0] chunk_send;
  logic       last_send;
  logic       forward_push;

  assign bitmap_send = beat_valid && source_open[4];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      chunk_send[s] = head_valid[s] && source_open[s] && !(s == 0 && bitmap_send);
    end
  end

  assign last_send = blocks_pending != '0 && &source_done;
  assign forward_push = !mode && space && (bitmap_send || chunk_send != '0 || last_send);

  // reverse rows, once every slice with fields has its segment and the header is in
  logic       row_ready;
  logic       reverse_push;
  logic [6:0] row;
  logic       row_parity;

  assign row_ready = blocks_pending != '0 && row_header_valid && &(head_valid | ~has_fields);
  assign reverse_push = mode && space && row_ready;

  assign push = forward_push || reverse_push;
  assign pop = mode ? {4{reverse_push}} & has_fields : {4{forward_push}} & chunk_send;
  assign beat_take = forward_push && bitmap_send;
  assign row_header_take = reverse_push;

  // beat contents
  logic [12:0] row_tag;

  assign row_tag = {1'b0, row_parity, 4'b0000, row};

  always_comb begin
    if (mode) begin
      push_last = row == 7'd127;
      push_slot_valid = 4'b1111;
      push_tag = {4{row_tag}};
      for (int s = 0; s < SLICES; s++) begin
        push_data[256*s +: 256] = head_data[s] & {256{has_fields[s]}};
      end
      push_data[63:0] = row_header;
    end else begin
      push_last = last_send;
      push_slot_valid = {chunk_send[3:1], chunk_send[0] || bitmap_send};
      for (int s = 0; s < SLICES; s++) begin
        push_tag[13*s +: 13] = head_tag[s] & {13{chunk_send[s]}};
        push_data[256*s +: 256] = head_data[s];
      end
      if (bitmap_send) begin
        push_tag[12:0] = beat_tag;
        push_data[255:0] = beat_data;
      end
    end
  end

  // block accounting
  logic [4:0] item_last;

  assign item_last = {beat_take && beat_last, pop & head_last & {4{!mode}}};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      blocks_pending <= '0;
      row <= '0;
      row_parity <= 1'b0;
      for (int i = 0; i < 5; i++) begin
        finished[i] <= '0;
      end
    end else begin
      blocks_pending <= blocks_pending + 4'(block_done) - 4'((forward_push && last_send) || (reverse_push && row == 7'd127));
      if (reverse_push) begin
        row <= row + 7'd1;
        row_parity <= row_parity ^ (row == 7'd127);
      end
      for (int i = 0; i < 5; i++) begin
        if (active[i]) begin
          finished[i] <= finished[i] + 2'(item_last[i]) - 2'(forward_push && last_send);
        end
      end
    end
  end

  assign blocks_clear = blocks_pending == '0;

  // Blocks without fields or nullable columns meet no other hold, so the input
  // stops at a block boundary while six blocks wait for their output.
  assign blocks_backlog = blocks_pending >= 4'd6;

endmodule
