// Core reset skew into the APB domain
`timescale 1ns / 1ps

module reset_skew_tb;

  localparam real CLK_PERIOD_NS = 0.714;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real DRIVE_NS = 2.5;
  localparam real FALL_LEAD_NS = 0.04;
  localparam real FORCE_LEAD_NS = 0.01;
  localparam int WAIT_LIMIT = 200;
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_PCLK_CYCLES = 3;

  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h00C;

  localparam int TARGETS = 7;
  localparam string TARGET_NAMES [TARGETS] = '{"none", "u_apb.request", "u_apb.state", "u_apb.pready",
                                               "u_apb.pslverr", "u_apb.prdata", "u_core_alive_sync.first_stage"};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  wire          in_ready;
  wire          out_valid;
  wire          out_last;
  wire [1023:0] out_data;
  wire [3:0]    out_slot_valid;
  wire [51:0]   out_tag;
  wire [ctu_pkg::SCAN_CHAINS-1:0] scan_out;

  // no stream traffic, func mode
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
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int failures = 0;
  int case_failed = 0;

  function automatic void fail(string message);
    $display("reset skew: ERROR at %0.3f ns: %s", $realtime, message);
    case_failed = 1;
  endfunction

  // one APB access; served is 0 when apb_pready stayed low for WAIT_LIMIT cycles
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit served, output int waits);
    rdata = '0;
    error = 1'b0;
    served = 1'b0;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    for (waits = 0; waits <= WAIT_LIMIT; waits++) begin
      #(PCLK_PERIOD_NS / 2);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        served = 1'b1;
        break;
      end
      @(posedge pclk);
      #(DRIVE_NS);
    end
    @(posedge pclk);
    #(DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // an access after the release window, which must be served without apb_pslverr
  task automatic served_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit ok);
    bit error;
    bit served;
    int waits;
    string name;

    name = $sformatf("%s %h", write ? "write" : "read", address);
    apb_access(write, address, wdata, rdata, error, served, waits);
    ok = 1'b0;
    if (!served) fail($sformatf("%s: no apb_pready in %0d pclk cycles", name, WAIT_LIMIT));
    else if (error !== 1'b0) fail($sformatf("%s: apb_pslverr %b after %0d wait states", name, error, waits));
    else ok = 1'b1;
    if (ok) $display("reset skew:   %s served after %0d wait states, data %h", name, waits, rdata);
  endtask

  // both resets at their minimum length, released a quarter cycle after a pclk edge
  task automatic reset_both();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(DRIVE_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      repeat (RESET_PCLK_CYCLES + 1) @(posedge pclk);
      repeat (RESET_CLK_CYCLES) @(posedge clk);
    join
    #(DRIVE_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // Hold one register for the edge that follows the fall of rst_n. The value is taken
  // just before that edge and kept by a force that is released just after it.
  logic held_bit;
  logic [31:0] held_word;

  task automatic hold_register(int target);
    case (target)
      1: begin
        held_bit = dut.u_apb.request;
        force dut.u_apb.request = held_bit;
      end
      2: begin
        case (dut.u_apb.state)
          dut.u_apb.ACCESS_WAIT: force dut.u_apb.state = dut.u_apb.ACCESS_WAIT;
          dut.u_apb.ACCESS_REQUEST: force dut.u_apb.state = dut.u_apb.ACCESS_REQUEST;
          dut.u_apb.ACCESS_DONE: force dut.u_apb.state = dut.u_apb.ACCESS_DONE;
          default: force dut.u_apb.state = dut.u_apb.ACCESS_IDLE;
        endcase
      end
      3: begin
        held_bit = dut.u_apb.pready;
        force dut.u_apb.pready = held_bit;
      end
      4: begin
        held_bit = dut.u_apb.pslverr;
        force dut.u_apb.pslverr = held_bit;
      end
      5: begin
        held_word = dut.u_apb.prdata;
        force dut.u_apb.prdata = held_word;
      end
      6: begin
        held_bit = dut.u_core_alive_sync.first_stage;
        force dut.u_core_alive_sync.first_stage = held_bit;
      end
      default: ;
    endcase
  endtask

  task automatic release_register(int target);
    case (target)
      1: release dut.u_apb.request;
      2: release dut.u_apb.state;
      3: release dut.u_apb.pready;
      4: release dut.u_apb.pslverr;
      5: release dut.u_apb.prdata;
      6: release dut.u_core_alive_sync.first_stage;
      default: ;
    endcase
  endtask

  // a STATUS read cut by rst_n while ctu_apb is in the given state, then four accesses
  task automatic run_case(int target, string cut_state, logic [31:0] config_value);
    logic [31:0] rdata;
    logic [31:0] status;
    bit error;
    bit served;
    bit ok;
    int waits;
    bit found;

    case_failed = 0;
    $display("reset skew: case %s, STATUS read in %s", TARGET_NAMES[target], cut_state);
    reset_both();
    served_access(1'b0, REG_STATUS, 32'h0, status, ok);

    // cut a STATUS read at the edge after the one that left ctu_apb in cut_state
    found = 1'b0;
    if (ok) begin
      fork
        apb_access(1'b0, REG_STATUS, 32'h0, rdata, error, served, waits);
        begin
          for (int edge_count = 0; edge_count < 20 && !found; edge_count++) begin
            @(posedge pclk);
            #1;
            found = dut.u_apb.state.name() == cut_state && (cut_state != "ACCESS_REQUEST" || dut.u_apb.request);
          end
          if (!found) fail($sformatf("ctu_apb never reached %s", cut_state));
          #(PCLK_PERIOD_NS - 1 - FALL_LEAD_NS);
          rst_n = 1'b0;
          #(FALL_LEAD_NS - FORCE_LEAD_NS);
          hold_register(target);
          #(2 * FORCE_LEAD_NS);
          release_register(target);
          $display("reset skew:   rst_n fell %0.0f ps before the pclk edge at %0.3f ns, %s held over it",
                   1000 * FALL_LEAD_NS, $realtime - FORCE_LEAD_NS, TARGET_NAMES[target]);

          // hold rst_n for its minimum length, then release it a quarter cycle after an edge
          fork
            repeat (RESET_PCLK_CYCLES) @(posedge pclk);
            repeat (RESET_CLK_CYCLES) @(posedge clk);
          join
          #(DRIVE_NS);
          rst_n = 1'b1;
          $display("reset skew:   rst_n released at %0.3f ns", $realtime);
        end
      join

      // the cut access must end, either way
      if (!served) fail($sformatf("the cut STATUS read had no apb_pready in %0d pclk cycles", WAIT_LIMIT));
      else $display("reset skew:   cut STATUS read ended after %0d wait states, pslverr %b, data %h", waits, error, rdata);
    end

    // Accesses whose setup phase ends at the second pclk edge after the release may still
    // fail, so the first one here ends its setup phase at the third.
    if (ok) begin
      @(posedge pclk);
      served_access(1'b0, REG_STATUS, 32'h0, status, ok);
    end
    if (ok) served_access(1'b0, REG_STATUS, 32'h0, status, ok);
    if (ok && (status[0] !== 1'b0 || status[4] !== 1'b1)) fail($sformatf("STATUS %h after the core reset, not idle and unconfigured", status));
    if (ok) served_access(1'b1, REG_CONFIG, config_value, rdata, ok);
    if (ok) served_access(1'b0, REG_CONFIG, 32'h0, rdata, ok);
    if (ok && rdata[1:0] !== config_value[1:0]) fail($sformatf("CONFIG reads %h, written %h", rdata, config_value));

    if (case_failed) failures++;
    $display("reset skew: case %s, STATUS read in %s: %s", TARGET_NAMES[target], cut_state, case_failed ? "FAIL" : "pass");
  endtask

  initial begin
    int cases;

    cases = 0;
    foreach (TARGET_NAMES[target]) begin
      run_case(target, "ACCESS_REQUEST", 32'(1 + cases % 3));
      cases++;
      run_case(target, "ACCESS_WAIT", 32'(1 + cases % 3));
      cases++;
    end
    if (failures == 0) begin
      $display("RESET SKEW PASS: %0d cases", cases);
      $finish;
    end
    $display("RESET SKEW FAIL: %0d of %0d cases failed", failures, cases);
    $fatal(1, "reset skew: %0d cases failed", failures);
  end

endmodule
