// Slice receive queue
module ctu_receive_queue
  import ctu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // from the slice output port
  input  logic                push_valid,
  input  logic                push_last,
  input  logic [255:0]        push_data,
  input  logic [TAG_BITS-1:0] push_tag,

  // to the output merge
  output logic                head_valid,
  output logic                head_last,
  output logic [255:0]        head_data,
  output logic [TAG_BITS-1:0] head_tag,
  input  logic                pop,

  // one pulse per freed entry
  output logic                credit
);

  localparam int ENTRY_BITS = 256 + TAG_BITS + 1;
  localparam int POINTER_BITS = $clog2(RECEIVE_DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [ENTRY_BITS-1:0]   entry [RECEIVE_DEPTH];
  logic [ENTRY_BITS-1:0]   head;

  // Entries are the slice's receiving registers: the port goes straight to their
  // D pins, and only the written entry gets a clock edge.
  for (genvar i = 0; i < RECEIVE_DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [ENTRY_BITS-1:0] bits;

    ctu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push_valid && write_pointer == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bits <= {push_last, push_tag, push_data};
    end

    assign entry[i] = bits;
  end

  // select the head entry
  always_comb begin
    head = '0;
    for (int i = 0; i < RECEIVE_DEPTH; i++) begin
      head = head | (entry[i] & {ENTRY_BITS{read_pointer == POINTER_BITS'(i)}});
    end
  end

  assign head_valid = count != '0;
  assign head_last = head[ENTRY_BITS-1];
  assign head_tag = head[256 +: TAG_BITS];
  assign head_data = head[255:0];

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_valid);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + (POINTER_BITS+1)'(push_valid) - (POINTER_BITS+1)'(pop);
      credit <= pop;
    end
  end

  // the slice sends only against a credit
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && !pop && count == (POINTER_BITS+1)'(RECEIVE_DEPTH)))
        else $error("receive queue overflow");
      assert (!(pop && count == '0))
        else $error("receive queue underflow");
    end
  end

endmodule
