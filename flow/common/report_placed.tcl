# Placed timing and views

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# Write the placed DEF
write_def $::env(PLACED_DEF)
puts "placed report: wrote $::env(PLACED_DEF)"

# Register or port of a pin, by its hierarchical name without bit indices
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]"
  }
  set name [regsub -all {\\} [get_full_name [get_property $pin instance]] {}]
  set name [regsub {\$.*$} $name {}]
  return [regsub -all {\[[0-9]+\]} $name {[*]}]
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
        lassign [dict get $units $key] least count
        dict set units $key [list [expr {min($least, $slack)}] [incr count]]
      } else {
        dict set units $key [list $slack 1]
      }
    }
  }
  puts $out [format "%-34s worst %8.1f ps  total %10.1f ps  failing endpoints %d of %d" \
    $title $worst $total $failing [llength $ends]]
  set ranked [lsort -real -index 1 [lmap {key value} $units {list $key [lindex $value 0] [lindex $value 1]}]]
  foreach row [lrange $ranked 0 15] {
    lassign $row key slack count
    puts $out [format "    %8.1f ps  %5d endpoints  %s" $slack $count $key]
  }
}

set out [open $::env(PLACED_REPORT) w]
puts $out "Placed timing of [$block getName], parasitics estimated from placement, ideal clocks"
puts $out ""
slack_summary $out slow max "setup, slow corner"
slack_summary $out fast min "hold, fast corner"
slack_summary $out slow min "hold, slow corner"

# Worst paths in full
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $::env(PLACED_REPORT).setup_paths
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $::env(PLACED_REPORT).hold_paths

# Cells and Vt mix
set cells 0
set slvt 0
set buffers 0
set scan_flops 0
set spares 0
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
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match BUF* $name]} {
    incr buffers
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  }
}
puts $out ""
puts $out [format "cells %d, buffers %d, scan flops %d, SLVT %d (%.1f%%), spares %d apart" \
  $cells $buffers $scan_flops $slvt [expr {100.0 * $slvt / $cells}] $spares]

# Scan enable tree
set scan_enable_net [[$block findBTerm scan_en] getNet]
set tree_buffers 0
set enable_pins 0
set widest 0
set nets [list $scan_enable_net]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        incr tree_buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr enable_pins
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
}
puts $out "scan_en tree: $tree_buffers buffers, $enable_pins enable pins, largest fanout $widest"
close $out
puts "placed report: wrote $::env(PLACED_REPORT)"
