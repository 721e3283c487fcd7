# scupper_ctu timing constraints

# Sign-off reads this file once for each mode (func, shift). The flow reads
# it without a mode and gets all three clocks with test_mode and scan_en
# free, so that placement and repair see both modes. The capture timing
# script asks for capture (test_mode 1, scan_en 0), which no signed-off mode
# covers.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(CTU_TIMING_MODE)]} {
  set mode $::env(CTU_TIMING_MODE)
} else {
  set mode flow
}

# Clocks
if {$mode in {func flow}} {
  create_clock -name clk -period 714 [get_ports clk]
  create_clock -name apb_clk -period 10000 [get_ports pclk]
}
if {$mode in {shift capture flow}} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$mode eq "flow"} {
  # The test clock muxes at the roots of both domains pass either scan_clk or
  # the functional clocks, never both, so no path runs between them.
  set_clock_groups -physically_exclusive -group {clk apb_clk} -group scan_clk
}

# Test mode
if {$mode eq "func"} {
  # Functional mode: the clock muxes pass clk and pclk, the chains capture.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: the scan enables are off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the tester holds scan_clk low, so that no arc of the
  # idle clock reaches either tree.
  set_case_analysis 0 [get_ports scan_clk]
}
if {$mode in {shift capture}} {
  # Test modes: both clock muxes pass scan_clk and the resets bypass their synchronizers.
  set_case_analysis 1 [get_ports test_mode]
  # Test modes: the functional clocks are held low, for the same reason as scan_clk in func.
  set_case_analysis 0 [get_ports {clk pclk}]
}
if {$mode eq "shift"} {
  # Shift mode: every chain shifts.
  set_case_analysis 1 [get_ports scan_en]
}
if {$mode eq "capture"} {
  # Capture mode: the chains load their functional data.
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have typical views only, so their delays carry 10%.
set memory_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# Ports by interface
set row_inputs [get_ports {in_valid in_last in_data[*] in_slot_valid[*] in_tag[*]}]
set row_outputs [get_ports in_ready]
set column_inputs [get_ports out_ready]
set column_outputs [get_ports {out_valid out_last out_data[*] out_slot_valid[*] out_tag[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set reset_inputs [get_ports {rst_n presetn}]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set stream_inputs [concat $row_inputs $column_inputs]
set stream_outputs [concat $row_outputs $column_outputs]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Row and column streams
if {$mode in {func flow}} {
  set core [at_mean_arrival clk]
  set_input_delay {*}$core -max 320 $stream_inputs
  set_input_delay {*}$core -min 0 $stream_inputs
  set_output_delay {*}$core -max 285 $stream_outputs
  set_output_delay {*}$core -min 0 $stream_outputs
}

# APB
if {$mode in {func flow}} {
  set apb [at_mean_arrival apb_clk]
  set_input_delay {*}$apb -max 5000 $apb_inputs
  set_input_delay {*}$apb -min 0 $apb_inputs
  set_output_delay {*}$apb -max 5000 $apb_outputs
  set_output_delay {*}$apb -min 0 $apb_outputs
}

# Test ports in the test modes
# Every port that carries data takes 3 ns of the 10 ns scan period outside.
# In capture the stream, APB and reset ports hold the tester's pattern.
if {$mode in {shift capture}} {
  set test [at_mean_arrival scan_clk]
  set test_inputs [concat $stream_inputs $apb_inputs $reset_inputs $scan_inputs]
  set test_outputs [concat $stream_outputs $apb_outputs $scan_outputs]
  set_input_delay {*}$test -max 3000 $test_inputs
  set_input_delay {*}$test -min 0 $test_inputs
  set_output_delay {*}$test -max 3000 $test_outputs
  set_output_delay {*}$test -min 0 $test_outputs
}
if {$mode eq "flow"} {
  set test [at_mean_arrival scan_clk]
  set_input_delay {*}$test -max 3000 $scan_inputs
  set_input_delay {*}$test -min 0 $scan_inputs
  set_output_delay {*}$test -max 3000 $scan_outputs
  set_output_delay {*}$test -min 0 $scan_outputs

  # The APB registers sit on a tree of their own, whose arrival in shift
  # lies away from the mean arrival of scan_clk (400 ps ahead on one layout,
  # a few ps behind on another), so their ports can miss hold in shift. The
  # flow times them against scan_clk as well, so that repair adds the delay.
  set_output_delay {*}$test -max 3000 -add_delay $apb_outputs
  set_output_delay {*}$test -min 0 -add_delay $apb_outputs
  set_input_delay {*}$test -max 3000 -add_delay $apb_inputs
  set_input_delay {*}$test -min 0 -add_delay $apb_inputs

  # In shift, rst_n reaches in_ready and out_valid through their reset gates,
  # a path from a scan_clk input to a scan_clk output with no register to
  # pad. The flow gives the two outputs the early side on scan_clk as well,
  # so that hold repair covers that path, while the bound on rst_n keeps its
  # late side. Flat timing found it 3.6 ps short at FF on one layout.
  set_output_delay {*}$test -min 0 -add_delay [get_ports {in_ready out_valid}]
}

# Scan inputs in func
if {$mode eq "func"} {
  # scan_in reaches only SI pins, of the top's scan flops and of the slices'
  # chains, which ignore them while scan_en is 0 (case analysis above). The
  # bound of one scan period keeps the input timed without asking a 350 um
  # wire to the far slice for a core cycle.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # No hold check applies to a port that the chains ignore in this mode.
  set_false_path -hold -from [get_ports {scan_in[*]}]
}

# Asynchronous resets
# rst_n and presetn clear their reset synchronizers (ctu_reset_sync) at once
# and are released through two flops, so only the assertion needs a bound:
# one period of the synchronizer's clock. The synchronizer flops are the only
# registers with an asynchronous clear.
if {$mode in {func flow}} {
  set clear_pins [all_registers -async_pins]
  # rst_n reaches the core's synchronizers within one clk period.
  set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n] -to $clear_pins
  # presetn reaches the APB synchronizer within one pclk period.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to $clear_pins
  # The APB side takes rst_n as data through a two-flop synchronizer (ctu_sync)
  # within one pclk period.
  set core_alive_first [get_cells {u_core_alive_sync.first_stage*}]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to $core_alive_first

  # in_ready and out_valid are ANDed with rst_n after their registers, so that
  # no transfer completes while the core is in reset. The bound is one core
  # cycle and counts the fabric's 285 ps output budget, so the arc gets 429 ps.
  set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {in_ready out_valid}]
  # apb_pready is ANDed with presetn after its register. The bound is one pclk
  # cycle and counts the host's 5 ns output budget, so the arc gets 5 ns.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]
}
if {$mode eq "func"} {
  # The synchronizers release on their own clock, so the assertion has no hold check.
  set_false_path -hold -from [get_ports rst_n] -to $clear_pins
  # The synchronizers release on their own clock, so the assertion has no hold check.
  set_false_path -hold -from [get_ports presetn] -to $clear_pins
  # The synchronizer's first stage may go metastable, so no hold check applies.
  set_false_path -hold -from [get_ports rst_n] -to $core_alive_first
  # The gate only forces the outputs low, which no hold check concerns.
  set_false_path -hold -from [get_ports rst_n] -to [get_ports {in_ready out_valid}]
  # The gate only forces apb_pready low, which no hold check concerns.
  set_false_path -hold -from [get_ports presetn] -to [get_ports apb_pready]
}
if {$mode eq "flow"} {
  # In the test modes the resets are data on scan_clk, with removal checks at
  # the synchronizers. The flow gets their early arrival alone, so that hold
  # repair covers those checks while the bounds above keep their late side.
  set_input_delay {*}$test -min 0 $reset_inputs
}

# APB and core crossings
# Each access crosses by a four-phase handshake: request and acknowledge pass
# two-flop synchronizers (ctu_sync), and the request fields (ctu_apb) and the
# response (ctu_control) are held stable from before their strobe rises until
# it falls. A held field is sampled two or more destination edges after its
# strobe reaches the first synchronizer stage, so a bound of one destination
# period keeps it settled. The bench's reset and crossing tests and the
# crossing check's synchroniser and qualified schemes cover the structure.
if {$mode in {func flow}} {
  set core_captures [get_cells {u_control.u_request_sync.first_stage* u_control.held_* u_control.pending_*}]
  set apb_captures [get_cells {u_apb.u_acknowledge_sync.first_stage* u_apb.prdata*}]
  # Request and held fields settle within one clk period of their launch.
  set_max_delay 714 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_captures
  # The capture waits for the synchronized strobe, so the held field has no hold check.
  set_false_path -hold -from [get_clocks apb_clk] -to $core_captures
  # Acknowledge and held response settle within one pclk period of their launch.
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $apb_captures
  # The capture waits for the synchronized strobe, so the held response has no hold check.
  set_false_path -hold -from [get_clocks clk] -to $apb_captures
}

# Scan link between the domains
# The top's last chain ends with the APB domain's flops, so one link runs
# from a core flop into the SI pin of an APB flop. It carries data only while
# scan_en is 1, when scan_clk clocks both ends; in func the flops ignore SI.
# The bound of one pclk period keeps it timed. The netlist has SI pins only
# after the scan swap.
if {$mode in {func flow}} {
  set apb_scan_inputs {}
  foreach flop [all_registers -clock apb_clk -edge_triggered] {
    lappend apb_scan_inputs {*}[get_pins -quiet [get_full_name $flop]/SI]
  }
  if {[llength $apb_scan_inputs]} {
    # The link settles within one pclk period in func.
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $apb_scan_inputs
    # Shift data crosses on scan_clk alone, so the link has no hold check in func.
    set_false_path -hold -from [get_clocks clk] -to $apb_scan_inputs
  }
}
