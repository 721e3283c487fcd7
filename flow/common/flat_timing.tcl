# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slices $::env(FLAT_SLICES)
set report_file $::env(FLAT_REPORT)
puts "flat timing: mode $mode, corner $corner"

# Read one corner's libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
set_cmd_units -time ps

# Read both netlists and link the top
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
puts "flat timing: linked [llength [get_cells -hierarchical *]] instances"

# Read each level's parasitics
# The slice's SPEF is read once for every copy, under that copy's instance.
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $::slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}
read_parasitics

# Read the top's constraints in this mode
# The fabric's budgets hold at the top's pins, so they count from the
# registers that the top's own sign-off chose, not from a mean that takes
# in the slices' registers (16 ps earlier at FF). A run-time copy of the
# constraints takes those reference pins from the top-alone session. The
# SPEF is read again afterwards because set_load in the constraints leaves
# the annotated nets timed wrongly until it is.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
set handle [open $::env(FLAT_SDC)]
set constraints [read $handle]
close $handle
set helper {source /opt/signoff/sdc.tcl}
if {[string first $helper $constraints] < 0} {
  utl::error FLW 997 "flat timing: the constraints do not source the budget helper"
}
set constraints [string map [list $helper "$helper\nsource $::env(FLAT_REFERENCE)"] $constraints]
set sdc_copy [file rootname $report_file].sdc
set handle [open $sdc_copy w]
puts -nonewline $handle $constraints
close $handle
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
read_parasitics
report_parasitic_annotation -report_unannotated

# Print the mean clock arrival of all registers
# Flat, the mean takes in the slices' registers, which the budgets no
# longer follow.
foreach clock [get_clocks *] {
  set name [get_name $clock]
  if {![catch {mean_clock_arrival $name} mean]} {
    puts "flat: $mode $corner mean_arrival $name [format %.1f $mean]"
  }
}

# Name the level of a pin
proc level_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  foreach slice $::slices {
    if {[string first "$slice/" $name] == 0} {
      return $slice
    }
  }
  return top
}

# Collect the worst path of every endpoint within reach
set out [open $report_file w]
puts $out "Flat timing of $::env(FLAT_TOP), mode $mode, corner $corner, extracted parasitics, propagated clocks"
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 200 -sort_by_slack]
  set worst ""
  set failing 0
  set classes {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
    set from [level_of [get_property $end startpoint]]
    set to [level_of [get_property $end endpoint]]
    regsub {u_slice[0-9]+} $from slice from_kind
    regsub {u_slice[0-9]+} $to slice to_kind
    set class "$from_kind -> $to_kind"
    if {$from ne $to && $from_kind eq "slice" && $to_kind eq "slice"} {
      set class "slice -> other slice"
    }
    if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 0]} {
      dict set classes $class [list $slack $end]
    }
  }
  if {$worst eq ""} {
    puts "flat: $mode $corner $check none"
    puts $out "$check: no endpoint within 200 ps"
    continue
  }
  puts "flat: $mode $corner $check [format %.1f $worst] $failing"
  puts $out [format "%-6s worst %8.1f ps  failing endpoints %d  (%d endpoints within 200 ps)" \
    $check $worst $failing [llength $ends]]
  foreach row [lsort -real -index 1 [lmap {class value} $classes {list $class [lindex $value 0]}]] {
    lassign $row class slack
    set end [lindex [dict get $classes $class] 1]
    set crossing [expr {[string match "slice -> port" $class] || [string match "port -> slice" $class] \
      || [string match "slice -> top" $class] || [string match "top -> slice" $class] \
      || [string match "slice -> other slice" $class]}]
    puts "flat: $mode $corner $check class {$class} [format %.1f $slack] $crossing"
    puts $out [format "    %8.1f ps  %-22s %s -> %s" $slack $class \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Write the worst path through each slice's pins in full
puts $out "\nWorst setup and hold path through the pins of each slice"
close $out
foreach delay {max min} {
  foreach slice $slices {
    report_checks -path_delay $delay -through [get_pins $slice/*] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report_file
  }
}
puts "flat timing: report in $report_file"
