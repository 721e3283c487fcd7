// Four-state reset testbench
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 0.714;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_PCLK_CYCLES = 3;
  localparam int IDLE_CYCLES = 400;
  localparam int SETTLE_CLK_CYCLES = 20;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  wire          in_ready;
  wire          out_valid;
  wire          out_last;
  wire [1023:0] out_data;
  wire [3:0]    out_slot_valid;
  wire [51:0]   out_tag;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [ctu_pkg::SCAN_CHAINS-1:0] scan_out;

  // Idle traffic in func mode, with the column stream ready
  scupper_ctu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_last        (1'b0),
    .in_data        ('0),
    .in_slot_valid  ('0),
    .in_tag         ('0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_slot_valid (out_slot_valid),
    .out_tag        (out_tag),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Slice control outputs, as each slice drives them inside the top
  `define SLICE_CONTROL(path) {path.out_valid, path.out_last, path.in_credit, path.stat_idle, \
                               path.stat_error, path.stat_release, path.stat_release_parity}

  localparam string SLICE_SIGNALS [7] = '{"out_valid", "out_last", "in_credit", "stat_idle",
                                          "stat_error", "stat_release", "stat_release_parity"};
  wire [6:0] slice_control [4];

  assign slice_control[0] = `SLICE_CONTROL(dut.u_slice0);
  assign slice_control[1] = `SLICE_CONTROL(dut.u_slice1);
  assign slice_control[2] = `SLICE_CONTROL(dut.u_slice2);
  assign slice_control[3] = `SLICE_CONTROL(dut.u_slice3);

  int errors = 0;
  int checked = 0;

  task automatic report(string what);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("four state: %0.3f ns: %s", $realtime, what);
    end
  endtask

  // Check every control output once per core cycle
  task automatic check_controls();
    checked++;
    if ($isunknown(in_ready)) report($sformatf("in_ready is %b", in_ready));
    if ($isunknown(out_valid)) report($sformatf("out_valid is %b", out_valid));
    if ($isunknown(out_last)) report($sformatf("out_last is %b", out_last));
    if ($isunknown(out_slot_valid)) report($sformatf("out_slot_valid is %b", out_slot_valid));
    if ($isunknown(apb_pready)) report($sformatf("apb_pready is %b", apb_pready));
    if ($isunknown(apb_pslverr)) report($sformatf("apb_pslverr is %b", apb_pslverr));
    if (scan_out !== '0) report($sformatf("scan_out is %b in func mode", scan_out));
    for (int s = 0; s < 4; s++) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if ($isunknown(slice_control[s][6 - bit_index])) begin
          report($sformatf("slice %0d %s is %b", s, SLICE_SIGNALS[bit_index], slice_control[s][6 - bit_index]));
        end
      end
    end
  endtask

  initial begin
    int clk_edges;
    int pclk_edges;
    realtime asserted;

    // Run the clocks from an unknown state with the resets unknown. The
    // design's own assertions fail on unknown counts before any reset, so
    // they stay off until the resets are asserted.
    $display("four state: clocks running, state and resets unknown");
    $assertoff;
    repeat (SETTLE_CLK_CYCLES) @(posedge clk);

    $display("four state: before reset in_ready %b, out_last %b, out_slot_valid %b, apb_pslverr %b",
             in_ready, out_last, out_slot_valid, apb_pslverr);

    // Assert both resets together just after a pclk edge
    @(posedge pclk);
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    asserted = $realtime;
    $asserton;

    // The ports close at once, before any edge
    #0.05;
    if (in_ready !== 1'b0) report($sformatf("in_ready is %b at the start of the reset", in_ready));
    if (out_valid !== 1'b0) report($sformatf("out_valid is %b at the start of the reset", out_valid));
    if (apb_pready !== 1'b0) report($sformatf("apb_pready is %b at the start of the reset", apb_pready));

    // Hold both for their minimum length, counting edges of each clock
    clk_edges = 0;
    pclk_edges = 0;
    fork
      begin
        while (clk_edges < RESET_CLK_CYCLES || pclk_edges < RESET_PCLK_CYCLES) begin
          @(posedge clk);
          clk_edges++;
        end
      end
      begin
        while (clk_edges < RESET_CLK_CYCLES || pclk_edges < RESET_PCLK_CYCLES) begin
          @(posedge pclk);
          pclk_edges++;
        end
      end
    join_any
    disable fork;
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("four state: rst_n and presetn held low for %0.1f ns (%0d clk and %0d pclk edges), released",
             $realtime - asserted, clk_edges, pclk_edges);

    // Check every core cycle after the release
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      check_controls();
      if (checked % 100 == 0) begin
        $display("four state: %0d of %0d cycles checked, %0d errors", checked, IDLE_CYCLES, errors);
      end
    end

    $display("four state: in_ready %b, out_valid %b, apb_pready %b, apb_pslverr %b at the end",
             in_ready, out_valid, apb_pready, apb_pslverr);
    if (errors != 0) begin
      $error("FOUR STATE FAIL: %0d unknown or wrong control outputs in %0d cycles after reset", errors, checked);
    end else begin
      $display("FOUR STATE PASS: no control output unknown in %0d cycles after reset", checked);
    end
    $finish;
  end

endmodule
