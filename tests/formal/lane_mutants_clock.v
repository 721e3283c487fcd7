// Lane mutant proof clock
module lane_mutants_clock (
  input          reset_n_in,
  input          enable_in,
  input          reverse_in,
  input          load_valid_in,
  input  [4:0]   load_address_in,
  input  [14:0]  load_data_in,
  input          head_valid_in,
  input  [3:0]   claimed_in,
  input  [255:0] read_data_in,
  input  [2:0]   dispatch_lanes_in,
  input          dispatch_half_in,
  input  [255:0] dispatch_data_in
);
  // any one gather position, fixed for the whole trace
  (* anyconst *) wire [4:0] gather_position;

  // one core clock edge every two solver steps
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // inputs change after rising edges, as flip-flop outputs do
  reg         reset_n = 1'b0;
  reg         enable = 1'b0;
  reg         reverse = 1'b0;
  reg         load_valid = 1'b0;
  reg [4:0]   load_address = 0;
  reg [14:0]  load_data = 0;
  reg         head_valid = 1'b0;
  reg [3:0]   claimed = 0;
  reg [255:0] read_data = 0;
  reg [2:0]   dispatch_lanes = 0;
  reg         dispatch_half = 1'b0;
  reg [255:0] dispatch_data = 0;

  always @(posedge clk) begin
    reset_n <= reset_n_in;
    enable <= enable_in;
    reverse <= reverse_in;
    load_valid <= load_valid_in;
    load_address <= load_address_in;
    load_data <= load_data_in;
    head_valid <= head_valid_in;
    claimed <= claimed_in;
    read_data <= read_data_in;
    dispatch_lanes <= dispatch_lanes_in;
    dispatch_half <= dispatch_half_in;
    dispatch_data <= dispatch_data_in;
  end

  lane_mutants u_mutants (
    .clk (clk), .reset_n (reset_n), .enable (enable), .reverse (reverse), .load_valid (load_valid),
    .load_address (load_address), .load_data (load_data), .head_valid (head_valid), .claimed (claimed),
    .read_data (read_data), .dispatch_lanes (dispatch_lanes), .dispatch_half (dispatch_half),
    .dispatch_data (dispatch_data), .gather_position (gather_position));
endmodule
