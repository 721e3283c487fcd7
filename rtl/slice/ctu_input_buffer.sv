// Slice input buffer
module ctu_input_buffer
  import ctu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                port_valid,
  input  logic                port_last,
  input  logic [255:0]        port_data,
  input  logic [TAG_BITS-1:0] port_tag,

  output logic                head_valid,
  output logic                head_last,
  output logic [255:0]        head_data,
  output logic [TAG_BITS-1:0] head_tag,
  input  logic                head_take,

  output logic                empty
);

  localparam int DEPTH = SLICE_INPUT_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  logic                stored_last [DEPTH];
  logic [255:0]        stored_data [DEPTH];
  logic [TAG_BITS-1:0] stored_tag [DEPTH];

  // the port beat bypasses an empty buffer
  logic buffered;

  always_comb begin
    head_valid = buffered || port_valid;
    head_last = port_last;
    head_data = port_data;
    head_tag = port_tag;
    for (int e = 0; e < DEPTH; e++) begin
      if (buffered && read_pointer == POINTER_BITS'(e)) begin
        head_last = stored_last[e];
        head_data = stored_data[e];
        head_tag = stored_tag[e];
      end
    end
  end

  // every beat is stored, also one that bypasses, so that the entry write
  // does not wait for the take decision
  logic push;
  logic pop;
  assign push = port_valid;
  assign pop = head_take;

  // store the beat in its own clock-gated entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    ctu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic                beat_last;
    logic [255:0]        beat_data;
    logic [TAG_BITS-1:0] beat_tag;

    always_ff @(posedge entry_clk) begin
      beat_last <= port_last;
      beat_data <= port_data;
      beat_tag <= port_tag;
    end

    assign stored_last[e] = beat_last;
    assign stored_data[e] = beat_data;
    assign stored_tag[e] = beat_tag;
  end

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // move the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      buffered <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= step(write_pointer);
      end
      if (pop) begin
        read_pointer <= step(read_pointer);
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
      buffered <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop) != 0;
    end
  end

  assign empty = !buffered && !port_valid;

endmodule
