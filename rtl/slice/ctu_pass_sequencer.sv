// Pass sequencer
module ctu_pass_sequencer
  import ctu_pkg::*;
  import ctu_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  enable,
  input  logic                  advance,

  input  logic [FIELD_BITS-1:0] entry [WORDS*SLOTS],
  input  logic [SLOTS-1:0]      word_valid [WORDS],
  input  logic [3:0]            word_passes [WORDS],

  output lane_config_t          current_config [LANES],
  output logic [1:0]            current_word,
  output logic                  current_last,
  output lane_config_t          next_config [LANES],
  output logic                  next_last
);

  logic [1:0] next_word;
  logic [3:0] current_pass;
  logic [3:0] next_pass;

  // first pass of a block and the pass after the current one
  logic [1:0] first_word;
  logic [1:0] follow_word;
  logic [3:0] follow_pass;

  always_comb begin
    first_word = '0;
    for (int c = WORDS - 1; c >= 0; c--) begin
      if (word_passes[c] != 0) begin
        first_word = 2'(c);
      end
    end

    follow_word = first_word;
    follow_pass = '0;
    if (current_pass + 1 < word_passes[current_word]) begin
      follow_word = current_word;
      follow_pass = current_pass + 1;
    end else begin
      for (int c = WORDS - 1; c >= 0; c--) begin
        if (c > current_word && word_passes[c] != 0) begin
          follow_word = 2'(c);
        end
      end
    end
  end

  // register the pass to come, then look up its fields
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_word <= '0;
      next_pass <= '0;
    end else begin
      next_word <= enable ? follow_word : first_word;
      next_pass <= enable ? follow_pass : 4'd0;
    end
  end

  lane_config_t lookup_config [LANES];
  logic         lookup_last;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [6:0] rank;
      logic [3:0] seen;
      logic [2:0] slot;
      logic       found;
      logic [FIELD_BITS-2:0] field;

      rank = 7'(next_pass * LANES + l);
      seen = '0;
      slot = '0;
      found = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (word_valid[next_word][s]) begin
          if ({3'b000, seen} == rank) begin
            slot = 3'(s);
            found = 1'b1;
          end
          seen = seen + 1;
        end
      end

      field = entry[{next_word, slot}][FIELD_BITS-2:0];
      lookup_config[l].valid = found;
      lookup_config[l].mask = field[7:0];
      lookup_config[l].width = count_ones(field[7:0]);
      lookup_config[l].column = field[FIELD_COLUMN +: 6];
    end

    lookup_last = 1'b1;
    if (next_pass + 1 < word_passes[next_word]) begin
      lookup_last = 1'b0;
    end
    for (int c = 0; c < WORDS; c++) begin
      if (c > next_word && word_passes[c] != 0) begin
        lookup_last = 1'b0;
      end
    end
  end

  // hold the current and the next pass
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_word <= '0;
      current_pass <= '0;
      current_last <= 1'b1;
      next_last <= 1'b1;
      for (int l = 0; l < LANES; l++) begin
        current_config[l] <= '0;
        next_config[l] <= '0;
      end
    end else begin
      next_config <= lookup_config;
      next_last <= lookup_last;
      if (advance || !enable) begin
        current_word <= next_word;
        current_pass <= next_pass;
        current_config <= next_config;
        current_last <= next_last;
      end
    end
  end

endmodule
