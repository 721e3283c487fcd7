# Stage timing of a layout database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
set parasitics $::env(STAGE_PARASITICS)
if {$parasitics eq "extracted"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(STAGE_SPEF)
  }
} else {
  estimate_parasitics -$parasitics
}

# Port budgets on this layout's tree
# A stage's written SDC names the reference pins of the port budgets as they
# were chosen when the constraints were last read, and a later stage can move
# those pins' clock arrival. Where STAGE_BUDGET_SDC names the level's
# constraints, they are read again on the built tree, so that the budgets
# count from this layout's mean clock arrival at the registers, as the
# specification and sign-off count them. With both corners loaded, the
# reference register is the one nearest the mean at both, which can lie some
# picoseconds off each corner's own mean; sign-off loads one corner at a time.
# A session of one corner therefore writes that corner's slack summaries to
# STAGE_SUMMARY_DIR and stops, and the session of both corners takes the
# summaries from there.
# STAGE_BUDGET_SDC lists every file that sign-off reads for the mode, port
# drivers included.
if {[info exists ::env(STAGE_BUDGET_SDC)] && $::env(STAGE_BUDGET_SDC) ne ""} {
  set ::clock_tree_built 1
  foreach file $::env(STAGE_BUDGET_SDC) {
    read_sdc $file
    puts "stage report: constraints from $file on the built tree"
  }
  set_propagated_clock [all_clocks]
}
set summary_dir ""
if {[info exists ::env(STAGE_SUMMARY_DIR)] && $::env(STAGE_SUMMARY_DIR) ne ""} {
  set summary_dir $::env(STAGE_SUMMARY_DIR)
}
set summary_only [expr {[info exists ::env(STAGE_SUMMARY_ONLY)] && $::env(STAGE_SUMMARY_ONLY) eq "1"}]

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

set summaries {
  slow max "setup, slow corner" setup_slow
  fast min "hold, fast corner" hold_fast
  slow min "hold, slow corner" hold_slow
  fast max "setup, fast corner" setup_fast
}

# A session of one corner writes only its summaries
if {$summary_only} {
  file mkdir $summary_dir
  foreach {corner delay title file} $summaries {
    if {$corner in $::env(CORNERS)} {
      set side [open $summary_dir/$file.txt w]
      slack_summary $side $corner $delay $title
      close $side
      puts "stage report: wrote $summary_dir/$file.txt"
    }
  }
  exit
}

set out [open $::env(STAGE_REPORT) w]
puts $out "Timing of [$block getName] at $::env(STAGE_DB), $parasitics parasitics, propagated clocks"
puts $out ""
foreach {corner delay title file} $summaries {
  if {$summary_dir ne ""} {
    # the summary of the session that loaded this corner alone
    set side [open $summary_dir/$file.txt]
    puts -nonewline $out [read $side]
    close $side
  } else {
    slack_summary $out $corner $delay $title
  }
}

# Worst paths in full
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $::env(STAGE_REPORT).setup_paths
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $::env(STAGE_REPORT).hold_paths

# Clock tree
set tree_cells 0
set tree_area 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" &&
        ![[$inst getMaster] isBlock] && [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      incr tree_cells
    }
  }
}
puts $out ""
puts $out "clock tree: $tree_cells buffers and inverters on clock nets"
report_clock_skew -digits 1 > $::env(STAGE_REPORT).skew
set skew [open $::env(STAGE_REPORT).skew]
puts $out [string trim [read $skew]]
close $skew

# Cells, area and Vt mix
set cells 0
set slvt 0
set buffers 0
set area 0.0
set macro_area 0.0
set spares 0
set spare_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match BUF* $name]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $out ""
puts $out [format "cells %d, buffers %d, SLVT %d (%.1f%%), spares %d apart" $cells $buffers $slvt \
  [expr {100.0 * $slvt / $cells}] $spares]
puts $out [format "cell area %.0f um2, spare area %.0f um2, macro area %.0f um2, core %.0f um2" \
  $area $spare_area $macro_area $core_area]
puts $out [format "utilization %.1f%% with the spares, %.1f%% without" \
  [expr {100.0 * ($area + $spare_area + $macro_area) / $core_area}] [expr {100.0 * ($area + $macro_area) / $core_area}]]

# Scan enable tree
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_buffers 0
set enable_pins 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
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
  }
  set nets $next
}
puts $out "scan_en tree: $tree_buffers buffers, $enable_pins enable pins"
close $out

# Write the stage's DEF for pictures and checks
if {[info exists ::env(STAGE_DEF)] && $::env(STAGE_DEF) ne ""} {
  write_def $::env(STAGE_DEF)
}
puts "stage report: wrote $::env(STAGE_REPORT)"
