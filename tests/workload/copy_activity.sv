// Slice copy activity window
module copy_activity;
  timeunit 1ps;
  timeprecision 1ps;

  ctu_tb bench ();

  longint rows = 0;
  longint start_ps = 0;
  longint end_ps = 0;
  longint edges = 0;

  // mark the edges of the first and last accepted workload rows
  always @(posedge bench.clk) begin
    if (rows > 0) edges++;
    if (bench.in_valid === 1'b1 && bench.in_ready === 1'b1) begin
      if (rows == 0) begin
        start_ps = $time;
        $display("copy activity: first row accepted at %0d ps", start_ps);
        open_dump();
      end
      rows++;
      if (bench.source_queue.size() == 0 && !bench.beat_pending) begin
        end_ps = $time + bench.period_ps;
        close_window();
      end
    end
  end

  // dump the chosen slice copy from the first accepted row on
  task automatic open_dump();
    int copy;
    string file;

    if (!$value$plusargs("dump_copy=%d", copy)) return;
    if (!$value$plusargs("dump_file=%s", file)) file = "copy.vcd";
    $display("copy activity: dumping u_slice%0d to %s", copy, file);
    $dumpfile(file);

    // Dump the slice's own nets only. The cell models' inner wires would make
    // the dump about ten times larger and are not read.
    case (copy)
      0: $dumpvars(1, bench.dut.u_slice0);
      1: $dumpvars(1, bench.dut.u_slice1);
      2: $dumpvars(1, bench.dut.u_slice2);
      3: $dumpvars(1, bench.dut.u_slice3);
      default: begin
        $display("COPY ACTIVITY FAIL: no slice copy %0d", copy);
        $finish;
      end
    endcase
  endtask

  // End the run one period after the last row, so the window holds exactly the
  // cycles in which rows stream. The bench's own end checks are left to the
  // full runs, so its error count up to here is reported instead.
  task automatic close_window();
    #(bench.period_ps);
    $display("copy activity: last row accepted at %0d ps", end_ps - bench.period_ps);
    $display("FIGURE window_start_ps %0d", start_ps);
    $display("FIGURE window_end_ps %0d", end_ps);
    $display("FIGURE window_rows %0d", rows);
    $display("FIGURE window_cycles %0d", edges + 1);
    $display("FIGURE bench_errors %0d", bench.errors);
    if (bench.errors == 0 && rows == edges + 1) $display("COPY ACTIVITY PASS");
    else $display("COPY ACTIVITY FAIL");
    $finish;
  endtask

endmodule
