// Column stream output skid
module ctu_output_skid (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // from the output merge
  input  logic          push,
  input  logic          push_last,
  input  logic [3:0]    push_slot_valid,
  input  logic [51:0]   push_tag,
  input  logic [1023:0] push_data,
  output logic          space,
  output logic          empty,

  // column stream
  input  logic          out_ready,
  output logic          out_valid,
  output logic          out_last,
  output logic [3:0]    out_slot_valid,
  output logic [51:0]   out_tag,
  output logic [1023:0] out_data
);

  logic          skid_valid;
  logic          skid_last;
  logic [3:0]    skid_slot_valid;
  logic [51:0]   skid_tag;
  logic          output_load;
  logic          output_fill;
  logic          skid_fill;

  // The merge sees only the registered skid state. out_ready reaches the output
  // register through its clock gates and two control flops.
  assign space = !skid_valid;
  assign empty = !skid_valid && !out_valid;
  assign output_load = !out_valid || out_ready;
  assign output_fill = output_load && (skid_valid || push);
  assign skid_fill = push && !skid_valid;

  // skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_last <= 1'b0;
      skid_slot_valid <= '0;
      skid_tag <= '0;
    end else if (skid_fill) begin
      skid_last <= push_last;
      skid_slot_valid <= push_slot_valid;
      skid_tag <= push_tag;
    end
  end

  // output register, the pin flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_slot_valid <= '0;
      out_tag <= '0;
    end else if (output_load) begin
      out_valid <= skid_valid || push;
      out_last <= skid_valid ? skid_last : push_last;
      out_slot_valid <= skid_valid ? skid_slot_valid : push_slot_valid;
      out_tag <= skid_valid ? skid_tag : push_tag;
    end
  end

  // data, gated by slot
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic         skid_clk;
    logic         output_clk;
    logic [255:0] skid_bits;
    logic [255:0] output_bits_n;

    ctu_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_fill),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    ctu_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (output_fill),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_bits <= push_data[256*s +: 256];
    end

    // The pin flops hold the data inverted, so that their inverted outputs
    // drive the pins directly.
    always_ff @(posedge output_clk) begin
      output_bits_n <= ~(skid_valid ? skid_bits : push_data[256*s +: 256]);
    end

    assign out_data[256*s +: 256] = ~output_bits_n;
  end

  // the merge pushes only into free space
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && skid_valid)) else $error("output skid overflow");
    end
  end

endmodule
