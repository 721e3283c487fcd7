# Read-back of a level's abstract and timing model

# Load the model of one corner, the kit's buffers for the port drivers and
# the abstract
set corner $::env(HANDOFF_CORNER)
set level $::env(HANDOFF_LEVEL)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
set model_pins [llength [get_lib_pins ${level}_$corner/$level/*]]
puts "check: $level model at $corner, $model_pins pins"
report_lib_cell ${level}_$corner/$level > $::env(HANDOFF_REPORT)

# Wrap the block in a netlist of the same ports
set in [open $::env(HANDOFF_NETLIST)]
set ports {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^\s;]+);} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  }
}
close $in
set wrapper $::env(HANDOFF_WRAPPER)
set out [open $wrapper w]
puts $out "module ${level}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $out "  $direction $range $name;"
}
puts $out "  $level u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${level}_wrapper
set bits 0
foreach port $ports {
  if {[regexp {\[(\d+):(\d+)\]} [lindex $port 1] -> high low]} {
    incr bits [expr {abs($high - $low) + 1}]
  } else {
    incr bits
  }
}
puts "check: linked ${level}_wrapper, $bits port bits"
if {$bits != $model_pins} {
  error "the netlist has $bits port bits and the model $model_pins pins"
}

# Take the insertion delay of each clock pin from the model
# The first entry of each table is the delay for an ideal clock edge.
set in [open $::env(HANDOFF_LIB)]
set text [read $in]
close $in
proc tree_delays {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start $end]
  set delays {}
  foreach {match kind delay} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^,"]+)} $group] {
    dict set delays $kind $delay
  }
  if {[dict size $delays] != 2} {
    error "no clock tree delays on $pin"
  }
  return $delays
}

# Read the clocks, budgets, drivers and loads of the hand-off constraints
set in [open $::env(HANDOFF_SDC)]
set sdc [read $in]
close $in
set clocks [regexp -all -inline {create_clock -name (\S+) -period (\S+) \[get_ports \{([^\}]+)\}\]} $sdc]
set delays [regexp -all -inline \
  {set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay[^\n]*\[get_ports \{([^\}]+)\}\]} $sdc]
set loads [regexp -all -inline {set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]} $sdc]
set drivers [regexp -all -inline {set_driving_cell -lib_cell (\S+) -pin \{(\S+)\}[^\n]*\[get_ports \{([^\}]+)\}\]} $sdc]
set uncertainties [regexp -all -inline {set_clock_uncertainty -(setup|hold) (\S+) (\S+)\n} $sdc]
if {![llength $clocks] || ![llength $delays]} {
  error "no clocks or port delays found in $::env(HANDOFF_SDC)"
}

# Clock the outside registers at the arrival that the budgets count from,
# as the netlist read-back measured it at the reference register, so that
# both read-backs time the ports alike.
set in [open $::env(HANDOFF_ARRIVALS)]
set arrivals {}
foreach {clock at early late} [read $in] {
  dict set arrivals $clock $at [list $early $late]
}
close $in
foreach {match name period port} $clocks {
  create_clock -name $name -period $period [get_ports $port]
  set_propagated_clock [get_clocks $name]
  create_clock -name ${name}_outside -period $period
  lassign [dict get $arrivals $name $corner] early late
  set_clock_latency -min $early [get_clocks ${name}_outside]
  set_clock_latency -max $late [get_clocks ${name}_outside]
  set tree [tree_delays $text $port]
  puts "check: $port insertion at $corner from [dict get $tree min] to [dict get $tree max] ps in the model"
}
foreach {match side value clock} $uncertainties {
  set_clock_uncertainty -$side $value [get_clocks [list $clock ${clock}_outside]]
}
foreach {match direction value clock side port} $delays {
  set_${direction}_delay $value -clock ${clock}_outside -$side -add_delay [get_ports $port]
}
foreach {match value port} $loads {
  set_load $value [get_ports $port]
}
foreach {match cell pin port} $drivers {
  set_driving_cell -lib_cell $cell -pin $pin [get_ports $port]
}
puts "check: [expr {[llength $delays] / 6}] port delays, [expr {[llength $loads] / 3}] loads,\
  [expr {[llength $drivers] / 4}] drivers"

# Report the port paths through the model
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "check: %s model at %s, port paths setup %+.1f ps, hold %+.1f ps" $level $corner $setup $hold]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
