// Bank register file wrapper
module ctu_bank_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // a read and a write of one address in one cycle are never issued
  always_ff @(posedge clk) begin
    if (read_enable === 1'b1 && write_enable === 1'b1) begin
      assert (read_address != write_address)
        else $error("bank read and write of address %0d in one cycle", read_address);
    end
  end

endmodule
