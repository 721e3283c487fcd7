// Workload toggle probe
module toggle_probe;

  ctu_tb bench ();

  localparam int BITS = 256;

  logic [BITS-1:0] read_previous;
  logic [BITS-1:0] write_previous;
  longint read_toggles = 0;
  longint write_toggles = 0;
  longint cycles = 0;
  bit started = 0;

  // count bit changes of slice 1's read register and input register while rows stream in
  always @(posedge bench.clk) begin
    if (bench.dut.u_slice1.u_banks.read_data !== 'x && bench.dut.u_slice1.port_data !== 'x) begin
      if (started && bench.in_valid && bench.in_ready) begin
        read_toggles += $countones(bench.dut.u_slice1.u_banks.read_data ^ read_previous);
        write_toggles += $countones(bench.dut.u_slice1.port_data ^ write_previous);
        cycles++;
      end
      started = 1;
      read_previous = bench.dut.u_slice1.u_banks.read_data;
      write_previous = bench.dut.u_slice1.port_data;
    end
  end

  // report the rates as toggles per bit per core cycle
  final begin
    $display("toggle_probe: %0d cycles", cycles);
    $display("FIGURE read_register_toggle_rate %0.3f", real'(read_toggles) / (real'(cycles) * BITS));
    $display("FIGURE input_register_toggle_rate %0.3f", real'(write_toggles) / (real'(cycles) * BITS));
  end

endmodule
