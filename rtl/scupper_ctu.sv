// SCUPPER-CTU top
module scupper_ctu
  import ctu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // row stream
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_last,
  input  logic [1023:0]          in_data,
  input  logic [3:0]             in_slot_valid,
  input  logic [51:0]            in_tag,

  // column stream
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_last,
  output logic [1023:0]          out_data,
  output logic [3:0]             out_slot_valid,
  output logic [51:0]            out_tag,

  // APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // test
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
