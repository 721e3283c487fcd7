# Placed timing of scupper_ctu

# Read the placed design with the functional constraints at both corners
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(CTU_TIMING_MODE) func
read_sdc $::env(PROJECT_ROOT)/constraints/scupper_ctu.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

# Write the placed DEF
write_def $::env(PLACED_DEF)
puts "placed timing: wrote $::env(PLACED_DEF)"

# Unit of a pin: the first level of its instance's name, else its port
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]"
  }
  set name [regsub -all {\\} [get_full_name [get_property $pin instance]] {}]
  set parts [split $name .]
  if {[llength $parts] > 1} {
    set unit [lindex $parts 0]
    if {[string match g_* $unit]} {
      set unit [lindex $parts 0].[lindex $parts 1]
    }
    return [regsub -all {\[[0-9]+\]} $unit {[*]}]
  }
  return "top"
}

# Logic depth of a path: cells other than buffers and inverters
proc logic_depth {path} {
  set depth 0
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    if {$inst eq $last} {
      continue
    }
    set last $inst
    set cell [get_property [get_property $inst liberty_cell] name]
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      incr depth
    }
  }
  return [expr {$depth - 1}]
}

# Worst and total slack of one corner and check, with the worst units
proc slack_summary {out corner delay title} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e6 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  set units {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
      set key "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
      if {[dict exists $units $key]} {
        lassign [dict get $units $key] least count depth
        dict set units $key [list [expr {min($least, $slack)}] [incr count] $depth]
      } else {
        dict set units $key [list $slack 1 [logic_depth $end]]
      }
    }
  }
  puts $out [format "%-24s worst %8.1f ps  total %10.1f ps  failing endpoints %d of %d" \
    $title $worst $total $failing [llength $ends]]
  set ranked [lsort -real -index 1 [lmap {key value} $units {list $key {*}$value}]]
  foreach row [lrange $ranked 0 14] {
    lassign $row key slack count depth
    puts $out [format "    %8.1f ps  %6d endpoints  %2d levels on the worst  %s" $slack $count $depth $key]
  }
}

set out [open $::env(PLACED_REPORT) w]
puts $out "Placed timing of [$block getName], func mode, parasitics estimated from placement, ideal clocks"
puts $out ""
slack_summary $out slow max "setup, slow corner"
slack_summary $out fast min "hold, fast corner"
slack_summary $out slow min "hold, slow corner"

# Worst paths in full
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $::env(PLACED_REPORT).setup_paths
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $::env(PLACED_REPORT).hold_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PLACED_REPORT).electrical

# Where the time of each failing register goes
set ::env(FAILING_SCENE) slow
set ::env(FAILING_PATHS_FILE) $::env(PLACED_REPORT).causes
source $::env(FAILING_PATHS_TCL)

# Cells and Vt mix
set cells 0
set buffers 0
set slvt 0
set scan_flops 0
set spares 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILL* $name]} {
    continue
  }
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    incr spares
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[string match BUF* $name]} {
    incr buffers
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  }
}
set dbu [$block getDbUnitsPerMicron]
puts $out ""
puts $out [format "cells %d, buffers %d, scan flops %d, SLVT %d (%.1f%%), cell area %.0f um2, spares %d apart" \
  $cells $buffers $scan_flops $slvt [expr {100.0 * $slvt / $cells}] [expr {$area / $dbu / $dbu}] $spares]
close $out
puts "placed timing: wrote $::env(PLACED_REPORT)"
