# ctu_slice timing constraints

# Sign-off reads this file once for each mode (func, shift), and so do the
# block's timing views (SDC_MODE). The flow names no mode and reads both clocks
# on the one clock port, so that shift paths get their hold repair while func
# paths are closed at speed.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode flow
}

# Clocks
if {$mode in {func flow}} {
  create_clock -name clk -period 714 [get_ports clk]
}
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports clk]
}
if {$mode eq "flow"} {
  create_clock -name scan_clk -period 10000 -add [get_ports clk]
  # The top selects either clock onto the slice's clock pin with its test
  # clock mux, never both, so no path runs between them.
  set_clock_groups -physically_exclusive -group clk -group scan_clk
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The banks have typical views only, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Test mode
# scan_en is 0 in func and 1 in shift. The flow leaves it free.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Ports by interface
set segment_inputs [get_ports {in_valid in_last in_data[*] in_tag[*] out_credit}]
set segment_outputs [get_ports {out_valid out_last out_data[*] out_tag[*] in_credit}]
set config_inputs [get_ports {cfg_mode cfg_enable cfg_load_valid cfg_load_address[*] cfg_load_data[*]}]
set status_outputs [get_ports {stat_idle stat_error stat_release stat_release_parity}]
set reset_inputs [get_ports rst_n]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set chain_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs [concat $segment_inputs $config_inputs $reset_inputs]
set data_outputs [concat $segment_outputs $status_outputs]

# Loads
# Each output feeds one register of the top across its band.
set_load 5 [all_outputs]

# Output slew
# The top sees each output through the slice's timing view, which limits the
# pin to 320 ps, and adds its own wire to the 5 fF above. Held to 250 ps here,
# a long wire from a flop to its pin is broken by repair inside the slice.
set_max_transition 250 [all_outputs]

# Port budgets
# Every port is registered on both sides, so the outside takes 400 ps of the
# period, counted from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl

if {$mode in {func flow}} {
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 400 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max 400 $data_outputs
  set_output_delay {*}$outside -min 0 $data_outputs
}
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 400 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# The flow times the chain ports at speed as well, because func mode gives
# them the same budget and the last flop of a chain also drives its own
# logic. scan_en stays at the shift budget there, since func holds it low.
if {$mode in {func flow}} {
  set_input_delay {*}$outside -max 400 $chain_inputs
  set_input_delay {*}$outside -min 0 $chain_inputs
  set_output_delay {*}$outside -max 400 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}

# Shift budgets
# The chains and scan_en take 3 ns of the 10 ns shift period outside, as at
# the top's scan ports. Data ports keep a budget so that no input is untimed.
if {$mode in {shift flow}} {
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 3000 -add_delay $scan_inputs
  set_input_delay {*}$outside -min 0 -add_delay $scan_inputs
  set_output_delay {*}$outside -max 3000 -add_delay $scan_outputs
  set_output_delay {*}$outside -min 0 -add_delay $scan_outputs
}
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 3000 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max 3000 $data_outputs
  set_output_delay {*}$outside -min 0 $data_outputs
}
