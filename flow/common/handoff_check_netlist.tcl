# Read-back of a level's netlist, wires and constraints

# Load every corner's libraries, with the slices' own hand-off views at the
# top
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# Link the hand-off netlist
set level $::env(HANDOFF_LEVEL)
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
set instances [llength [get_cells *]]
puts "check: $level netlist linked, $instances instances"
foreach master $::env(HANDOFF_BLOCKS) {
  set copies [llength [get_cells -filter "ref_name == $master" *]]
  puts "check: $copies instances of $master"
  if {$copies == 0} {
    error "no instance of $master in the netlist"
  }
}

# Read each corner's wires and the mode's constraints
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
read_sdc $::env(HANDOFF_SDC)
puts "check: read $::env(HANDOFF_SDC)"

# Report the clock arrival at each budget's reference register
# The budgets count from its early arrival for hold and its late arrival for
# setup, which the model read-back takes as the outside registers' latency.
set in [open $::env(HANDOFF_SDC)]
set sdc [read $in]
close $in
set references {}
foreach {match clock pin} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc] {
  dict set references $clock $pin
}
set out [open $::env(HANDOFF_ARRIVALS) w]
dict for {clock pin} $references {
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no arrival of $clock at $pin"
    }
    puts $out "$clock $corner $early $late"
    puts [format "check: %s arrival at %s %.1f to %.1f ps, at %s" $clock $corner $early $late $pin]
  }
}
close $out

# Report the worst slack at each corner, over all paths and over the port
# paths that the clocks time
set clock_names [lmap clock [all_clocks] {get_name $clock}]
proc port_slack {corner side clock_names} {
  set worst ""
  foreach ends [list [list -from [all_inputs]] [list -to [all_outputs]]] {
    with_output_to_variable text [list report_checks {*}$ends -path_delay $side -scenes $corner -format slack_only]
    foreach {match group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)$} $text] {
      if {$group in $clock_names && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}
report_parasitic_annotation
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts [format "check: %s %s %s setup %+.1f ps, hold %+.1f ps" $level $::env(HANDOFF_MODE) $corner $setup $hold]
  set setup [port_slack $corner max $clock_names]
  set hold [port_slack $corner min $clock_names]
  puts [format "check: %s %s %s port paths setup %+.1f ps, hold %+.1f ps" $level $::env(HANDOFF_MODE) $corner \
    $setup $hold]
}
report_checks -path_delay max -corner [lindex $corners 0] -format end -group_path_count 3
report_checks -path_delay min -corner [lindex $corners end] -format end -group_path_count 3
report_clock_min_period
