// Output queue
module ctu_output_queue
  import ctu_pkg::*;
  import ctu_slice_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // entries claimed at issue, so that every access finds room
  input  logic [2:0]          claim,
  output logic [3:0]          claimed,

  // forward chunks, in lane order
  input  logic                chunk_valid [LANES],
  input  logic [255:0]        chunk_data [LANES],
  input  logic [TAG_BITS-1:0] chunk_tag [LANES],
  input  logic                chunk_last [LANES],

  // reverse rows
  input  logic                row_valid,
  input  logic [255:0]        row_data,
  input  logic [TAG_BITS-1:0] row_tag,
  input  logic                row_last,

  // segment output port
  input  logic                credit,
  output logic                out_valid,
  output logic                out_last,
  output logic [255:0]        out_data,
  output logic [TAG_BITS-1:0] out_tag,

  output logic                empty
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [3:0]              credits;

  // give each completing lane the next free entry, in lane order
  logic [POINTER_BITS-1:0] target [LANES];
  logic [2:0]              arrivals;

  always_comb begin
    arrivals = '0;
    for (int l = 0; l < LANES; l++) begin
      target[l] = write_pointer + POINTER_BITS'(arrivals);
      arrivals = arrivals + {2'b00, chunk_valid[l]};
    end
    if (row_valid) begin
      arrivals = 3'd1;
    end
  end

  logic                entry_last [QUEUE_DEPTH];
  logic [255:0]        entry_data [QUEUE_DEPTH];
  logic [TAG_BITS-1:0] entry_tag [QUEUE_DEPTH];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                entry_write;
    logic                entry_clk;
    logic                next_last;
    logic [255:0]        next_data;
    logic [TAG_BITS-1:0] next_tag;

    always_comb begin
      entry_write = row_valid && write_pointer == POINTER_BITS'(e);
      next_last = row_last;
      next_data = row_data;
      next_tag = row_tag;
      for (int l = 0; l < LANES; l++) begin
        if (chunk_valid[l] && target[l] == POINTER_BITS'(e)) begin
          entry_write = 1'b1;
          next_last = chunk_last[l];
          next_data = chunk_data[l];
          next_tag = chunk_tag[l];
        end
      end
    end

    ctu_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic                held_last;
    logic [255:0]        held_data;
    logic [TAG_BITS-1:0] held_tag;

    always_ff @(posedge entry_clk) begin
      held_last <= next_last;
      held_data <= next_data;
      held_tag <= next_tag;
    end

    assign entry_last[e] = held_last;
    assign entry_data[e] = held_data;
    assign entry_tag[e] = held_tag;
  end

  // send the head while the top has room for it
  logic pop;
  assign pop = count != 0 && credits != 0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      claimed <= '0;
      credits <= 4'(RECEIVE_DEPTH);
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_tag <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(arrivals);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + (POINTER_BITS+1)'(arrivals) - (POINTER_BITS+1)'(pop);
      claimed <= claimed + 4'(claim) - 4'(pop);
      credits <= credits + 4'(credit) - 4'(pop);
      out_valid <= pop;
      if (pop) begin
        out_last <= entry_last[read_pointer];
        out_tag <= entry_tag[read_pointer];
      end else begin
        out_last <= 1'b0;
        out_tag <= '0;
      end
    end
  end

  // output data register
  logic data_clk;

  ctu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= entry_data[read_pointer];
  end

  assign empty = claimed == 0;

endmodule
