// Row stream input
module ctu_stream_in
  import ctu_pkg::*;
#(
  parameter int BITMAP_QUEUE_DEPTH = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // row stream pins
  input  logic                in_valid,
  input  logic                in_last,
  input  logic [1023:0]       in_data,
  input  logic [3:0]          in_slot_valid,
  input  logic [51:0]         in_tag,
  output logic                in_ready_q,

  // active configuration
  input  logic                stream_enable,
  input  logic                stop_at_boundary,
  input  logic                output_backlog,
  input  logic                flush,
  input  logic                mode,
  input  logic [3:0]          has_fields,
  input  logic [10:0]         slot_total [SLICES],
  input  logic [5:0]          bitmap_beats,
  input  logic                nullable_any,

  // slice segment ports
  output logic [3:0]          slice_valid,
  output logic [3:0]          slice_last,
  output logic [255:0]        slice_data [SLICES],
  output logic [TAG_BITS-1:0] slice_tag [SLICES],
  input  logic [3:0]          slice_credit,
  input  logic [3:0]          slice_release,
  input  logic [3:0]          slice_release_parity,

  // null path
  output logic                header_valid,
  output logic [63:0]         header_data,
  output logic [6:0]          header_row,
  output logic                header_parity,
  output logic                bitmap_push,
  output logic [255:0]        bitmap_data,
  output logic [10:0]         bitmap_tag,
  output logic                bitmap_parity,
  input  logic                bitmap_pop,
  input  logic [1:0]          occupancy_clear,

  // block accounting and errors
  output logic                block_done,
  output logic                input_empty,
  output logic                framing_error,
  output logic                protocol_error
);

  localparam int CREDIT_BITS = $clog2(SLICE_INPUT_DEPTH + 1);
  localparam int BITMAP_CREDIT_BITS = $clog2(BITMAP_QUEUE_DEPTH + 1);

  // pin registers
  logic          valid_q;
  logic          ready_d;
  logic          last_q;
  logic [3:0]    slot_valid_q;
  logic [51:0]   tag_q;
  logic [1023:0] data_q;
  logic          pin_clk;
  logic          taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_d <= 1'b0;
    end else begin
      valid_q <= in_valid;
      ready_d <= in_ready_q;
    end
  end

  ctu_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (in_ready_q),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    last_q <= in_last;
    slot_valid_q <= in_slot_valid;
    tag_q <= in_tag;
    data_q <= in_data;
  end

  assign taken = valid_q && ready_d;

  // block position
  logic        block_parity;
  logic        first_block;
  logic [6:0]  row_count;
  logic [10:0] slot_count [SLICES];

  // forward rows
  logic       forward_taken;
  logic       row_is_last;
  logic [6:0] row_next;

  assign forward_taken = taken && !mode;
  assign row_is_last = row_count == 7'(ROWS - 1);
  assign row_next = row_count + 7'(forward_taken);

  // Reverse items, routed by position. Each slot counts its own items, and a slot
  // that has all of block k takes the items of block k+1 (flagged as misaligned) until
  // the block closes. A slot that runs two blocks ahead, or has no items at all, drops.
  logic        reverse_taken;
  logic [3:0]  ahead;
  logic [3:0]  ahead_held;
  logic [3:0]  ahead_next;
  logic [3:0]  slot_parity;
  logic [3:0]  item;
  logic [3:0]  beyond;
  logic [3:0]  item_used;
  logic [3:0]  slot_finish;
  logic [3:0]  slot_fresh;
  logic [3:0]  slot_near_end;
  logic [3:0]  chunk_item;
  logic [3:0]  chunk_last;
  logic [3:0]  kind_error;
  logic [3:0]  parity_error;
  logic        bitmap_position;
  logic        bitmap_item;
  logic        empty_block;
  logic        block_closes;
  logic [10:0] slot_count_after [SLICES];
  logic [10:0] slot_count_held [SLICES];
  logic [10:0] slot_count_next [SLICES];

  assign reverse_taken = taken && mode;
  assign bitmap_position = slot_count[0] < 11'(bitmap_beats);
  assign empty_block = slot_total[0] == '0 && slot_total[1] == '0 && slot_total[2] == '0 && slot_total[3] == '0;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slot_parity[s] = block_parity ^ ahead[s];
      item[s] = reverse_taken && slot_valid_q[s];
      beyond[s] = slot_count[s] >= slot_total[s];
      item_used[s] = item[s] && !beyond[s];
      slot_count_after[s] = slot_count[s] + 11'(item_used[s]);
      slot_finish[s] = item_used[s] && slot_count_after[s] == slot_total[s];
      ahead_held[s] = ahead[s] || slot_total[s] == '0 || slot_finish[s];
      slot_count_held[s] = slot_finish[s] && !ahead[s] ? 11'd0 : slot_count_after[s];
      chunk_item[s] = item_used[s] && !(s == 0 && bitmap_position);
      chunk_last[s] = chunk_item[s] && slot_finish[s];
      kind_error[s] = item_used[s] && tag_q[13*s + TAG_KIND] != (s == 0 && bitmap_position);
      parity_error[s] = item_used[s] && tag_q[13*s + TAG_PARITY] != slot_parity[s];
    end
  end

  assign bitmap_item = item_used[0] && bitmap_position;
  assign block_closes = reverse_taken && (empty_block ? last_q : &ahead_held);

  // slot state after the beat, moved on by one block where it closes
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (block_closes) begin
        ahead_next[s] = slot_count_held[s] == slot_total[s];
        slot_count_next[s] = ahead_next[s] ? 11'd0 : slot_count_held[s];
      end else begin
        ahead_next[s] = ahead_held[s];
        slot_count_next[s] = slot_count_held[s];
      end
      slot_fresh[s] = (!ahead_next[s] && slot_count_next[s] == '0) || slot_total[s] == '0;
      slot_near_end[s] = ahead_next[s] || slot_count_next[s] + 11'd1 >= slot_total[s];
    end
  end

  // block counting
  logic block_ends;
  logic parity_next;

  assign block_ends = (forward_taken && row_is_last) || block_closes;
  assign parity_next = block_parity ^ block_ends;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      block_parity <= 1'b0;
      first_block <= 1'b1;
      row_count <= '0;
      ahead <= '0;
      for (int s = 0; s < SLICES; s++) begin
        slot_count[s] <= '0;
      end
    end else begin
      block_parity <= parity_next;
      if (block_ends) begin
        first_block <= 1'b0;
      end
      row_count <= row_next;
      ahead <= mode ? ahead_next : '0;
      for (int s = 0; s < SLICES; s++) begin
        slot_count[s] <= slot_count_next[s];
      end
    end
  end

  // framing and protocol checks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      framing_error <= forward_taken && last_q != row_is_last;
      protocol_error <= (reverse_taken && last_q != block_closes) || |(item & beyond) || |(item_used & ahead) || |kind_error || |parity_error;
    end
  end

  // slice distribution registers
  logic [3:0] deliver;

  assign deliver = {4{forward_taken}} | chunk_item;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
      slice_last <= '0;
    end else begin
      slice_valid <= deliver;
      slice_last <= forward_taken ? {4{row_is_last}} : chunk_last;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                segment_clk;
    logic [255:0]        segment_data;
    logic [TAG_BITS-1:0] segment_tag;

    ctu_clock_gate u_segment_gate (
      .clk       (clk),
      .enable    (deliver[s]),
      .scan_en   (scan_en),
      .gated_clk (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      segment_data <= data_q[SEGMENT_BITS*s +: SEGMENT_BITS];
      segment_tag <= tag_q[13*s +: 13];
    end

    assign slice_data[s] = segment_data;
    assign slice_tag[s] = segment_tag;
  end

  // null path taps
  assign header_valid = forward_taken;
  assign header_data = data_q[63:0];
  assign header_row = row_count;
  assign header_parity = block_parity;
  assign bitmap_push = bitmap_item;
  assign bitmap_data = data_q[255:0];
  assign bitmap_tag = tag_q[10:0];
  assign bitmap_parity = slot_parity[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= block_ends;
    end
  end

  // Bitmap store occupancy. The flag is set when the block's first row or first
  // bitmap beat is taken, ahead of its first store write, so that it is already
  // visible when a short reverse block two later reaches its first beat.
  logic [1:0] occupied;
  logic [1:0] occupancy_set;
  logic [1:0] occupied_now;

  always_comb begin
    occupancy_set = '0;
    if (forward_taken && row_count == '0 && nullable_any) begin
      occupancy_set[block_parity] = 1'b1;
    end
    if (bitmap_item && slot_count[0] == '0) begin
      occupancy_set[slot_parity[0]] = 1'b1;
    end
  end

  assign occupied_now = occupied | occupancy_set;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      occupied <= '0;
    end else begin
      occupied <= (occupied & ~occupancy_clear) | occupancy_set;
    end
  end

  // The beat now at the pins is seen only a cycle later, so a boundary is assumed
  // wherever that beat could complete the block.
  logic at_boundary;
  logic boundary_now;
  logic boundary_soon;
  logic last_row_possible;
  logic store_start_now;
  logic store_start_soon;
  logic store_start_ahead;
  logic store_parity_now;

  assign at_boundary = mode ? &slot_fresh : row_next == '0;
  assign boundary_now = at_boundary;
  assign boundary_soon = in_ready_q && (mode ? (empty_block || &slot_near_end) : row_next == 7'd127);
  assign last_row_possible = !mode && (row_next == 7'd127 || (in_ready_q && row_next == 7'd126));

  // In reverse the store is claimed by slot 0, which may start a block on its own.
  assign store_start_now = mode ? slot_count_next[0] == '0 && slot_total[0] != '0 : boundary_now;
  assign store_start_soon = mode ? in_ready_q && !ahead_next[0] && slot_count_next[0] + 11'd1 >= slot_total[0] : boundary_soon;
  assign store_parity_now = mode ? parity_next ^ ahead_next[0] : parity_next;

  // A slot 0 that is a block ahead with at most one item left starts block k+2,
  // in the store half of block k, on the beat after one that closes block k.
  assign store_start_ahead = mode && in_ready_q && ahead_next[0] && slot_count_next[0] + 11'd1 >= slot_total[0] && &slot_near_end;

  // predictive release of row 127
  logic [3:0] release_q;
  logic [3:0] release_parity_q;
  logic       release_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= '0;
      release_parity_q <= '1;
    end else begin
      release_q <= slice_release;
      release_parity_q <= slice_release_parity;
    end
  end

  assign release_ok = (first_block && !block_ends) || &(release_q & ~(release_parity_q ^ {4{!parity_next}}));

  // Slice credits. One is reserved in every cycle that in_ready is high and given
  // back two cycles later when the distribution register shows no beat for the slice.
  logic [CREDIT_BITS-1:0] credit [SLICES];
  logic [CREDIT_BITS-1:0] credit_next [SLICES];
  logic [3:0]             reach;
  logic [3:0]             reserve;
  logic [3:0]             reserved_d;
  logic [3:0]             reserved_dd;
  logic [3:0]             refund;
  logic [3:0]             credit_return;
  logic [3:0]             credit_ok;

  assign reach = mode ? has_fields : 4'b1111;
  assign reserve = {4{in_ready_q}} & reach;
  assign refund = reserved_dd & ~slice_valid;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_next[s] = credit[s] - CREDIT_BITS'(reserve[s]) + CREDIT_BITS'(refund[s]) + CREDIT_BITS'(credit_return[s]);
      credit_ok[s] = credit_next[s] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_d <= '0;
      reserved_dd <= '0;
      credit_return <= '0;
      for (int s = 0; s < SLICES; s++) begin
        credit[s] <= CREDIT_BITS'(SLICE_INPUT_DEPTH);
      end
    end else begin
      reserved_d <= reserve;
      reserved_dd <= reserved_d;
      credit_return <= slice_credit;
      for (int s = 0; s < SLICES; s++) begin
        credit[s] <= credit_next[s];
      end
    end
  end

  // bitmap queue credits in reverse mode
  logic [BITMAP_CREDIT_BITS-1:0] bitmap_credit;
  logic [BITMAP_CREDIT_BITS-1:0] bitmap_credit_next;
  logic                          bitmap_reach;
  logic                          bitmap_reserve;
  logic                          bitmap_reserved_d;
  logic                          bitmap_reserved_dd;
  logic                          bitmap_pushed_d;
  logic                          bitmap_refund;

  assign bitmap_reach = mode && nullable_any;
  assign bitmap_reserve = in_ready_q && bitmap_reach;
  assign bitmap_refund = bitmap_reserved_dd && !bitmap_pushed_d;
  assign bitmap_credit_next = bitmap_credit - BITMAP_CREDIT_BITS'(bitmap_reserve) + BITMAP_CREDIT_BITS'(bitmap_refund) + BITMAP_CREDIT_BITS'(bitmap_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      bitmap_credit <= BITMAP_CREDIT_BITS'(BITMAP_QUEUE_DEPTH);
      bitmap_reserved_d <= 1'b0;
      bitmap_reserved_dd <= 1'b0;
      bitmap_pushed_d <= 1'b0;
    end else begin
      bitmap_credit <= bitmap_credit_next;
      bitmap_reserved_d <= bitmap_reserve;
      bitmap_reserved_dd <= bitmap_reserved_d;
      bitmap_pushed_d <= bitmap_item;
    end
  end

  // ready for the next beat
  logic hold_occupancy;
  logic hold_boundary;
  logic hold_release;
  logic credits_ready;
  logic ready_next;

  assign hold_occupancy = nullable_any && ((store_start_now && occupied_now[store_parity_now]) || (store_start_soon && occupied_now[!parity_next]) ||
                          (store_start_ahead && occupied_now[parity_next]));
  assign hold_boundary = (stop_at_boundary || output_backlog) && (boundary_now || boundary_soon);
  assign hold_release = last_row_possible && !release_ok;
  assign credits_ready = &(credit_ok | ~reach) && (!bitmap_reach || bitmap_credit_next != '0);
  assign ready_next = stream_enable && !hold_occupancy && !hold_boundary && !hold_release && credits_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= ready_next;
    end
  end

  // nothing in flight between the pins and the slices
  assign input_empty = at_boundary && !taken && !block_done && slice_valid == '0;

endmodule
