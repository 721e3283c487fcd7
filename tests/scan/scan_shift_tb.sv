// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  // chain lengths and polarities counted from the netlist
  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int MARKER_BITS = 8;
  localparam int TAIL_BITS = 8;
  localparam real BALANCE_LIMIT_PERCENT = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  function automatic int shortest_chain();
    int shortest = CHAIN_LENGTH[0];
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] < shortest) shortest = CHAIN_LENGTH[chain];
    end
    return shortest;
  endfunction

  // The 0011 preamble fills the longest chain, and a run of ones follows it.
  // The preamble never holds three ones in a row, so the third bit of that
  // run marks the pattern's position in every chain.
  localparam int LONGEST = longest_chain();
  localparam int PREAMBLE_BITS = ((LONGEST + 3) / 4) * 4;
  localparam int MARKER_POSITION = PREAMBLE_BITS;
  localparam int TOTAL_CYCLES = LONGEST + PREAMBLE_BITS + MARKER_BITS + TAIL_BITS;

  function automatic logic pattern_bit(int position);
    if (position < 0) return 1'bx;
    if (position < PREAMBLE_BITS) return position % 4 >= 2;
    if (position < PREAMBLE_BITS + MARKER_BITS) return 1'b1;
    return 1'b0;
  endfunction

  logic scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // Shift mode of the top: scan_clk clocks both domains through the root muxes
  scupper_ctu dut (
    .clk            (1'b0),
    .rst_n          (1'b0),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_last        (1'b0),
    .in_data        ('0),
    .in_slot_valid  ('0),
    .in_tag         ('0),
    .out_valid      (),
    .out_ready      (1'b0),
    .out_last       (),
    .out_data       (),
    .out_slot_valid (),
    .out_tag        (),
    .pclk           (1'b0),
    .presetn        (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_clk       (scan_clock),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  // Shift mode of the slice: its clock pin carries the scan clock
  ctu_slice dut (
    .clk              (scan_clock),
    .rst_n            (1'b0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .in_valid         (1'b0),
    .in_last          (1'b0),
    .in_data          ('0),
    .in_tag           ('0),
    .in_credit        (),
    .out_valid        (),
    .out_last         (),
    .out_data         (),
    .out_tag          (),
    .out_credit       (1'b0),
    .cfg_mode         (1'b0),
    .cfg_enable       (1'b0),
    .cfg_load_valid   (1'b0),
    .cfg_load_address ('0),
    .cfg_load_data    ('0),
    .stat_idle        (),
    .stat_error       (),
    .stat_release     (),
    .stat_release_parity ()
  );
`endif

  int errors [CHAINS];
  int first_error [CHAINS];
  logic first_got [CHAINS];
  logic first_expected [CHAINS];
  int run_of_ones [CHAINS];
  int measured [CHAINS];

  // Compare each output with the input bit that entered one chain length before
  task automatic check_outputs(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic got;
      logic expected;
      got = scan_out[chain] ^ CHAIN_INVERTS[chain];

      if (got === 1'b1) begin
        run_of_ones[chain]++;
      end else begin
        run_of_ones[chain] = 0;
      end
      if (run_of_ones[chain] == 3 && measured[chain] < 0) begin
        measured[chain] = edge_count - MARKER_POSITION;
      end

      if (edge_count < CHAIN_LENGTH[chain]) continue;
      expected = pattern_bit(edge_count - CHAIN_LENGTH[chain]);
      if (got !== expected) begin
        if (errors[chain] == 0) begin
          first_error[chain] = edge_count;
          first_got[chain] = scan_out[chain];
          first_expected[chain] = expected ^ CHAIN_INVERTS[chain];
        end
        errors[chain]++;
      end
    end
  endtask

  initial begin
    int failed;
    real spread;

    foreach (errors[chain]) begin
      errors[chain] = 0;
      run_of_ones[chain] = 0;
      measured[chain] = -1;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns",
             CHAINS, LONGEST, TOTAL_CYCLES, PERIOD_NS);

    // Shift the pattern
    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
      scan_in = {CHAINS{pattern_bit(cycle)}};
      #(PERIOD_NS / 2) scan_clock = 1'b1;
      #(PERIOD_NS / 2) scan_clock = 1'b0;
      check_outputs(cycle + 1);
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, TOTAL_CYCLES);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      string marker;
      verdict = (errors[chain] == 0 && measured[chain] == CHAIN_LENGTH[chain]) ? "PASS" : "FAIL";
      marker = measured[chain] < 0 ? "marker not seen" : $sformatf("marker after %0d", measured[chain]);
      $display("scan shift: chain %2d length %0d, %s, %s polarity, %0d errors  %s",
               chain, CHAIN_LENGTH[chain], marker, CHAIN_INVERTS[chain] ? "inverted" : "true",
               errors[chain], verdict);
      if (errors[chain] != 0) begin
        $display("scan shift: chain %2d first error after edge %0d: scan_out %b, expected %b",
                 chain, first_error[chain], first_got[chain], first_expected[chain]);
      end
      if (verdict == "FAIL") failed++;
    end

    // Check the balance at the ports
    spread = 100.0 * (LONGEST - shortest_chain()) / LONGEST;
    $display("scan shift: chains of %0d to %0d flops at the ports, %0.1f%% apart (limit %0.0f%%)  %s",
             shortest_chain(), LONGEST, spread, BALANCE_LIMIT_PERCENT,
             spread <= BALANCE_LIMIT_PERCENT ? "PASS" : "FAIL");

    if (failed != 0 || spread > BALANCE_LIMIT_PERCENT) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains failed, balance %0.1f%%", failed, CHAINS, spread);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
