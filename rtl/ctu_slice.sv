// Slice partition
module ctu_slice
  import ctu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // segment input
  input  logic                    in_valid,
  input  logic                    in_last,
  input  logic [255:0]            in_data,
  input  logic [TAG_BITS-1:0]     in_tag,
  output logic                    in_credit,

  // segment output
  output logic                    out_valid,
  output logic                    out_last,
  output logic [255:0]            out_data,
  output logic [TAG_BITS-1:0]     out_tag,
  input  logic                    out_credit,

  // configuration
  input  logic                    cfg_mode,
  input  logic                    cfg_enable,
  input  logic                    cfg_load_valid,
  input  logic [4:0]              cfg_load_address,
  input  logic [FIELD_BITS-1:0]   cfg_load_data,

  // status
  output logic                    stat_idle,
  output logic                    stat_error,
  output logic                    stat_release,
  output logic                    stat_release_parity
);

endmodule
