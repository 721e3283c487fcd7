// Reverse chunk dispatch
module ctu_chunk_dispatch
  import ctu_pkg::*;
  import ctu_slice_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                enable,
  input  logic                reverse,
  input  logic                no_fields,

  // passes of the column writer: the current one and the one after it
  input  lane_config_t        current_config [LANES],
  input  logic                current_last,
  input  lane_config_t        next_config [LANES],
  input  logic                next_last,
  input  logic                writer_advance,

  input  logic                head_valid,
  input  logic                head_last,
  input  logic [TAG_BITS-1:0] head_tag,
  output logic                head_take,

  input  logic [1:0]          half_free [LANES],
  output logic                dispatch [LANES],
  output logic                dispatch_half,

  output logic                error,
  output logic                idle
);

  // the dispatcher runs at most one pass ahead of the writer
  logic         ahead;
  logic         parity;
  logic         block_open;
  logic [5:0]   chunk_count [LANES];
  logic [7:0]   first_row [LANES];
  logic [2:0]   row_remainder [LANES];

  lane_config_t pass_config [LANES];
  logic         pass_last;

  always_comb begin
    pass_config = ahead ? next_config : current_config;
    pass_last = ahead ? next_last : current_last;
  end

  // pick the lane whose next chunk covers the earliest row, ties in lane order
  logic [LANES-1:0] lane_open;
  logic [LANES-1:0] lane_final;
  logic [LANES-1:0] chosen;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_open[l] = pass_config[l].valid && chunk_count[l] < {pass_config[l].width, 2'b00};
      lane_final[l] = chunk_count[l] + 1'b1 == {pass_config[l].width, 2'b00};
    end
    for (int l = 0; l < LANES; l++) begin
      chosen[l] = lane_open[l];
      for (int j = 0; j < LANES; j++) begin
        if (j < l && lane_open[j] && first_row[j] <= first_row[l]) begin
          chosen[l] = 1'b0;
        end
        if (j > l && lane_open[j] && first_row[j] < first_row[l]) begin
          chosen[l] = 1'b0;
        end
      end
    end
  end

  // expected tag and last flag of the chunk
  logic [TAG_BITS-1:0] expected_tag;
  logic                final_chunk;
  logic                pass_done;
  logic                chosen_free;

  always_comb begin
    expected_tag = '0;
    dispatch_half = 1'b0;
    chosen_free = 1'b0;
    pass_done = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (chosen[l]) begin
        expected_tag = {1'b0, parity, pass_config[l].column, chunk_count[l][4:0]};
        dispatch_half = chunk_count[l][0];
        chosen_free = half_free[l][chunk_count[l][0]];
      end
      if (lane_open[l] && !(chosen[l] && lane_final[l])) begin
        pass_done = 1'b0;
      end
    end
    final_chunk = pass_done && pass_last;
  end

  logic active;
  logic move;
  logic drop;

  assign active = enable && reverse;
  assign move = active && !no_fields && head_valid && chosen_free;
  assign drop = active && no_fields && head_valid;
  assign head_take = move || drop;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      dispatch[l] = move && chosen[l];
    end
  end

  // step the first row covered: chunk i covers from row 32i / w
  function automatic logic [8:0] row_step(input logic [2:0] remainder, input logic [3:0] width);
    logic [5:0] rows;
    logic [2:0] left;
    rows = '0;
    left = '0;
    for (int w = 1; w <= 8; w++) begin
      if (width == 4'(w)) begin
        rows = 6'((32 + 32'(remainder)) / w);
        left = 3'((32 + 32'(remainder)) % w);
      end
    end
    return {rows, left};
  endfunction

  logic [8:0] step [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      step[l] = row_step(row_remainder[l], pass_config[l].width);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !active) begin
      ahead <= 1'b0;
      parity <= 1'b0;
      block_open <= 1'b0;
      error <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        chunk_count[l] <= '0;
        first_row[l] <= '0;
        row_remainder[l] <= '0;
      end
    end else begin
      error <= drop || (move && (head_tag != expected_tag || head_last != final_chunk));

      if (move) begin
        block_open <= !final_chunk;
        if (pass_done) begin
          for (int l = 0; l < LANES; l++) begin
            chunk_count[l] <= '0;
            first_row[l] <= '0;
            row_remainder[l] <= '0;
          end
          if (pass_last) begin
            parity <= !parity;
          end
        end else begin
          for (int l = 0; l < LANES; l++) begin
            if (chosen[l]) begin
              chunk_count[l] <= chunk_count[l] + 1'b1;
              first_row[l] <= first_row[l] + {2'b00, step[l][8:3]};
              row_remainder[l] <= step[l][2:0];
            end
          end
        end
      end

      if (ahead) begin
        ahead <= !writer_advance;
      end else begin
        ahead <= move && pass_done;
      end
    end
  end

  assign idle = !block_open;

endmodule
