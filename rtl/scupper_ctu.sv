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

  localparam int BITMAP_QUEUE_DEPTH = 2;

  // clock roots, scan_clk in test mode
  logic core_clk;
  logic apb_clk;

  ctu_clock_mux u_core_clock_mux (
    .func_clk  (clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  ctu_clock_mux u_apb_clock_mux (
    .func_clk  (pclk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  // reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;
  logic core_alive;

  ctu_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  ctu_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // The core reset seen on the APB clock. rst_n is taken as data through two
  // flops that no reset clears, so every APB register sees it at one pclk edge.
  ctu_sync u_core_alive_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_alive)
  );

  // one reset register per slice, placed beside it
  logic [3:0] slice_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_rst_n <= '0;
    end else begin
      slice_rst_n <= '1;
    end
  end

  // control and configuration
  logic                  request;
  logic [1:0]            request_kind;
  logic                  request_write;
  logic [7:0]            request_entry;
  logic                  request_upper;
  logic [63:0]           request_data;
  logic                  request_mode;
  logic                  request_bank;
  logic                  acknowledge;
  logic [31:0]           response_data;
  logic                  stream_enable;
  logic                  stop_at_boundary;
  logic                  flush;
  logic                  active_mode;
  logic [3:0]            has_fields;
  logic [10:0]           slot_total [SLICES];
  logic [5:0]            bitmap_beats;
  logic [63:0]           nullable;
  logic                  nullable_any;
  logic                  cfg_enable;
  logic [3:0]            cfg_load_valid;
  logic [4:0]            cfg_load_address [SLICES];
  logic [FIELD_BITS-1:0] cfg_load_data [SLICES];
  logic                  pready_q;

  ctu_apb u_apb (
    .clk           (apb_clk),
    .rst_n         (apb_rst_n),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (pready_q),
    .pslverr       (apb_pslverr),
    .core_alive    (core_alive),
    .request       (request),
    .request_kind  (request_kind),
    .request_write (request_write),
    .request_entry (request_entry),
    .request_upper (request_upper),
    .request_data  (request_data),
    .request_mode  (request_mode),
    .request_bank  (request_bank),
    .acknowledge   (acknowledge),
    .response_data (response_data)
  );

  // slice ports
  logic [3:0]          slice_in_valid;
  logic [3:0]          slice_in_last;
  logic [255:0]        slice_in_data [SLICES];
  logic [TAG_BITS-1:0] slice_in_tag [SLICES];
  logic [3:0]          slice_in_credit;
  logic [3:0]          slice_out_valid;
  logic [3:0]          slice_out_last;
  logic [255:0]        slice_out_data [SLICES];
  logic [TAG_BITS-1:0] slice_out_tag [SLICES];
  logic [3:0]          slice_out_credit;
  logic [3:0]          slice_idle;
  logic [3:0]          slice_error;
  logic [3:0]          slice_release;
  logic [3:0]          slice_release_parity;
  logic [15:0]         slice_scan_out;

  // stream input
  logic                in_ready_q;
  logic                header_valid;
  logic [63:0]         header_data;
  logic [6:0]          header_row;
  logic                header_parity;
  logic                bitmap_push;
  logic [255:0]        bitmap_data;
  logic [10:0]         bitmap_tag;
  logic                bitmap_parity;
  logic                bitmap_pop;
  logic [1:0]          occupancy_clear;
  logic                block_done;
  logic                blocks_backlog;
  logic                input_empty;
  logic                framing_event;
  logic                stream_protocol_event;
  logic                tag_error;

  ctu_stream_in #(
    .BITMAP_QUEUE_DEPTH (BITMAP_QUEUE_DEPTH)
  ) u_stream_in (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_last              (in_last),
    .in_data              (in_data),
    .in_slot_valid        (in_slot_valid),
    .in_tag               (in_tag),
    .in_ready_q           (in_ready_q),
    .stream_enable        (stream_enable),
    .stop_at_boundary     (stop_at_boundary),
    .output_backlog       (blocks_backlog),
    .flush                (flush),
    .mode                 (active_mode),
    .has_fields           (has_fields),
    .slot_total           (slot_total),
    .bitmap_beats         (bitmap_beats),
    .nullable_any         (nullable_any),
    .slice_valid          (slice_in_valid),
    .slice_last           (slice_in_last),
    .slice_data           (slice_in_data),
    .slice_tag            (slice_in_tag),
    .slice_credit         (slice_in_credit),
    .slice_release        (slice_release),
    .slice_release_parity (slice_release_parity),
    .header_valid         (header_valid),
    .header_data          (header_data),
    .header_row           (header_row),
    .header_parity        (header_parity),
    .bitmap_push          (bitmap_push),
    .bitmap_data          (bitmap_data),
    .bitmap_tag           (bitmap_tag),
    .bitmap_parity        (bitmap_parity),
    .bitmap_pop           (bitmap_pop),
    .occupancy_clear      (occupancy_clear),
    .block_done           (block_done),
    .input_empty          (input_empty),
    .framing_error        (framing_event),
    .protocol_error       (stream_protocol_event)
  );

  // null path
  logic                beat_valid;
  logic                beat_last;
  logic [255:0]        beat_data;
  logic [TAG_BITS-1:0] beat_tag;
  logic                beat_take;
  logic                row_header_valid;
  logic [63:0]         row_header;
  logic                row_header_take;

  ctu_null_path #(
    .BITMAP_QUEUE_DEPTH (BITMAP_QUEUE_DEPTH)
  ) u_null_path (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .mode             (active_mode),
    .nullable         (nullable),
    .nullable_any     (nullable_any),
    .header_valid     (header_valid),
    .header_data      (header_data),
    .header_row       (header_row),
    .header_parity    (header_parity),
    .bitmap_push      (bitmap_push),
    .bitmap_data      (bitmap_data),
    .bitmap_tag       (bitmap_tag),
    .bitmap_parity    (bitmap_parity),
    .bitmap_pop       (bitmap_pop),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_data        (beat_data),
    .beat_tag         (beat_tag),
    .beat_take        (beat_take),
    .row_header_valid (row_header_valid),
    .row_header       (row_header),
    .row_header_take  (row_header_take),
    .occupancy_clear  (occupancy_clear),
    .tag_error        (tag_error)
  );

  // receive queues
  logic [3:0]          head_valid;
  logic [3:0]          head_last;
  logic [255:0]        head_data [SLICES];
  logic [TAG_BITS-1:0] head_tag [SLICES];
  logic [3:0]          head_pop;

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    ctu_receive_queue u_queue (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .push_valid (slice_out_valid[s]),
      .push_last  (slice_out_last[s]),
      .push_data  (slice_out_data[s]),
      .push_tag   (slice_out_tag[s]),
      .head_valid (head_valid[s]),
      .head_last  (head_last[s]),
      .head_data  (head_data[s]),
      .head_tag   (head_tag[s]),
      .pop        (head_pop[s]),
      .credit     (slice_out_credit[s])
    );
  end

  // output merge and skid
  logic          skid_space;
  logic          skid_empty;
  logic          merge_push;
  logic          merge_last;
  logic [3:0]    merge_slot_valid;
  logic [51:0]   merge_tag;
  logic [1023:0] merge_data;
  logic          blocks_clear;
  logic          out_valid_q;

  ctu_output_merge u_merge (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .flush            (flush),
    .mode             (active_mode),
    .has_fields       (has_fields),
    .nullable_any     (nullable_any),
    .block_done       (block_done),
    .head_valid       (head_valid),
    .head_last        (head_last),
    .head_data        (head_data),
    .head_tag         (head_tag),
    .pop              (head_pop),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_data        (beat_data),
    .beat_tag         (beat_tag),
    .beat_take        (beat_take),
    .row_header_valid (row_header_valid),
    .row_header       (row_header),
    .row_header_take  (row_header_take),
    .space            (skid_space),
    .push             (merge_push),
    .push_last        (merge_last),
    .push_slot_valid  (merge_slot_valid),
    .push_tag         (merge_tag),
    .push_data        (merge_data),
    .blocks_clear     (blocks_clear),
    .blocks_backlog   (blocks_backlog)
  );

  ctu_output_skid u_skid (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .push            (merge_push),
    .push_last       (merge_last),
    .push_slot_valid (merge_slot_valid),
    .push_tag        (merge_tag),
    .push_data       (merge_data),
    .space           (skid_space),
    .empty           (skid_empty),
    .out_ready       (out_ready),
    .out_valid       (out_valid_q),
    .out_last        (out_last),
    .out_slot_valid  (out_slot_valid),
    .out_tag         (out_tag),
    .out_data        (out_data)
  );

  ctu_control u_control (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .request          (request),
    .request_kind     (request_kind),
    .request_write    (request_write),
    .request_entry    (request_entry),
    .request_upper    (request_upper),
    .request_data     (request_data),
    .request_mode     (request_mode),
    .request_bank     (request_bank),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .stream_enable    (stream_enable),
    .stop_at_boundary (stop_at_boundary),
    .flush            (flush),
    .active_mode      (active_mode),
    .has_fields       (has_fields),
    .slot_total       (slot_total),
    .bitmap_beats     (bitmap_beats),
    .nullable         (nullable),
    .nullable_any     (nullable_any),
    .cfg_enable       (cfg_enable),
    .cfg_load_valid   (cfg_load_valid),
    .cfg_load_address (cfg_load_address),
    .cfg_load_data    (cfg_load_data),
    .input_empty      (input_empty),
    .input_ready      (in_ready_q),
    .output_idle      (blocks_clear && skid_empty && head_valid == '0),
    .slice_idle       (slice_idle),
    .slice_error      (slice_error),
    .framing_event    (framing_event),
    .protocol_event   (stream_protocol_event || tag_error)
  );

  // slices, segment s to slice s
  ctu_slice u_slice0 (
    .clk                 (core_clk),
    .rst_n               (slice_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out            (slice_scan_out[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .in_valid            (slice_in_valid[0]),
    .in_last             (slice_in_last[0]),
    .in_data             (slice_in_data[0]),
    .in_tag              (slice_in_tag[0]),
    .in_credit           (slice_in_credit[0]),
    .out_valid           (slice_out_valid[0]),
    .out_last            (slice_out_last[0]),
    .out_data            (slice_out_data[0]),
    .out_tag             (slice_out_tag[0]),
    .out_credit          (slice_out_credit[0]),
    .cfg_mode            (active_mode),
    .cfg_enable          (cfg_enable),
    .cfg_load_valid      (cfg_load_valid[0]),
    .cfg_load_address    (cfg_load_address[0]),
    .cfg_load_data       (cfg_load_data[0]),
    .stat_idle           (slice_idle[0]),
    .stat_error          (slice_error[0]),
    .stat_release        (slice_release[0]),
    .stat_release_parity (slice_release_parity[0])
  );

  ctu_slice u_slice1 (
    .clk                 (core_clk),
    .rst_n               (slice_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out            (slice_scan_out[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .in_valid            (slice_in_valid[1]),
    .in_last             (slice_in_last[1]),
    .in_data             (slice_in_data[1]),
    .in_tag              (slice_in_tag[1]),
    .in_credit           (slice_in_credit[1]),
    .out_valid           (slice_out_valid[1]),
    .out_last            (slice_out_last[1]),
    .out_data            (slice_out_data[1]),
    .out_tag             (slice_out_tag[1]),
    .out_credit          (slice_out_credit[1]),
    .cfg_mode            (active_mode),
    .cfg_enable          (cfg_enable),
    .cfg_load_valid      (cfg_load_valid[1]),
    .cfg_load_address    (cfg_load_address[1]),
    .cfg_load_data       (cfg_load_data[1]),
    .stat_idle           (slice_idle[1]),
    .stat_error          (slice_error[1]),
    .stat_release        (slice_release[1]),
    .stat_release_parity (slice_release_parity[1])
  );

  ctu_slice u_slice2 (
    .clk                 (core_clk),
    .rst_n               (slice_rst_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out            (slice_scan_out[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .in_valid            (slice_in_valid[2]),
    .in_last             (slice_in_last[2]),
    .in_data             (slice_in_data[2]),
    .in_tag              (slice_in_tag[2]),
    .in_credit           (slice_in_credit[2]),
    .out_valid           (slice_out_valid[2]),
    .out_last            (slice_out_last[2]),
    .out_data            (slice_out_data[2]),
    .out_tag             (slice_out_tag[2]),
    .out_credit          (slice_out_credit[2]),
    .cfg_mode            (active_mode),
    .cfg_enable          (cfg_enable),
    .cfg_load_valid      (cfg_load_valid[2]),
    .cfg_load_address    (cfg_load_address[2]),
    .cfg_load_data       (cfg_load_data[2]),
    .stat_idle           (slice_idle[2]),
    .stat_error          (slice_error[2]),
    .stat_release        (slice_release[2]),
    .stat_release_parity (slice_release_parity[2])
  );

  ctu_slice u_slice3 (
    .clk                 (core_clk),
    .rst_n               (slice_rst_n[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out            (slice_scan_out[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .in_valid            (slice_in_valid[3]),
    .in_last             (slice_in_last[3]),
    .in_data             (slice_in_data[3]),
    .in_tag              (slice_in_tag[3]),
    .in_credit           (slice_in_credit[3]),
    .out_valid           (slice_out_valid[3]),
    .out_last            (slice_out_last[3]),
    .out_data            (slice_out_data[3]),
    .out_tag             (slice_out_tag[3]),
    .out_credit          (slice_out_credit[3]),
    .cfg_mode            (active_mode),
    .cfg_enable          (cfg_enable),
    .cfg_load_valid      (cfg_load_valid[3]),
    .cfg_load_address    (cfg_load_address[3]),
    .cfg_load_data       (cfg_load_data[3]),
    .stat_idle           (slice_idle[3]),
    .stat_error          (slice_error[3]),
    .stat_release        (slice_release[3]),
    .stat_release_parity (slice_release_parity[3])
  );

  // ready and valid fall with their reset pin, before the first edge of the reset
  assign in_ready = in_ready_q && rst_n;
  assign out_valid = out_valid_q && rst_n;
  assign apb_pready = pready_q && presetn;

  // The top's own chains are empty here and get their flops in the layout flow.
  // Every chain output is held low outside test mode.
  assign scan_out = {scan_in[SCAN_CHAINS-1 -: TOP_CHAINS], slice_scan_out} & {SCAN_CHAINS{test_mode}};

endmodule
