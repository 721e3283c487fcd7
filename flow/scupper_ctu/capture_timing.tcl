# Scan capture timing of scupper_ctu

# Read the design in capture mode at both corners
# Behind the clock tree the clocks are propagated, and a routed database
# brings its extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CAPTURE_DB)
set ::env(CTU_TIMING_MODE) capture
set tree_built [expr {$::env(CAPTURE_CLOCKS) eq "propagated"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/scupper_ctu.sdc
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(CAPTURE_SPEF)] && $::env(CAPTURE_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CAPTURE_SPEF)
  }
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
set block [ord::get_db_block]

# Find the root clock mux of each domain
# It is the first cell behind both scan_clk and the domain's own clock port,
# past the buffers that the clock tree puts in front of it.
proc cells_behind {block port} {
  set cells {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend cells $inst
        }
      }
    }
    set nets $next
  }
  return $cells
}
proc root_mux {block port} {
  set scan_cells [cells_behind $block scan_clk]
  foreach inst [cells_behind $block $port] {
    if {$inst in $scan_cells} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          return [get_pins [$inst getName]/[[$pin getMTerm] getName]]
        }
      }
    }
  }
  utl::error FLW 950 "capture timing: no clock mux takes both scan_clk and $port"
}

# Name each domain's half of scan_clk, so that paths between them can be told
# apart. Both come from the one scan_clk edge, as they do in capture.
foreach {domain port} {core clk apb pclk} {
  set root [root_mux $block $port]
  create_generated_clock -name ${domain}_capture -source [get_ports scan_clk] -divide_by 1 $root
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 20 [get_clocks {core_capture apb_capture}]
set_clock_uncertainty -hold 8 [get_clocks {core_capture apb_capture}]
foreach domain {core apb} {
  set registers [all_registers -clock [get_clocks ${domain}_capture]]
  puts "capture timing: [llength $registers] registers in the $domain domain"
}

# Slack of one group of paths
# A group with no paths or with negative slack is listed in ::capture_misses,
# which fails the stage once the report is written.
set ::capture_misses {}
proc slack_line {out title corner delay args} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e6 {*}$args]
  if {![llength $paths]} {
    puts $out [format "%-34s no paths" $title]
    lappend ::capture_misses "$title: no paths"
    return
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $out [format "%-34s worst %9.1f ps  total %9.1f ps  failing %5d of %6d endpoints" \
    $title $worst $total $failing [llength $paths]]
  if {$worst < 0} {
    lappend ::capture_misses [format "%s: worst %.1f ps" $title $worst]
  }
}

set out [open $::env(CAPTURE_REPORT) w]
puts $out "Scan capture timing of [$block getName]: scan_clk on both domains, test_mode 1, scan_en 0"
puts $out "$::env(CAPTURE_DB), $parasitics, $::env(CAPTURE_CLOCKS) clocks"
foreach domain {core apb} {
  puts $out "$domain domain: [llength [all_registers -clock [get_clocks ${domain}_capture]]] registers"
}
puts $out ""

# Register to register
# The port budgets count from registers that the capture clocks made here
# no longer reach, so port paths are left to the flow's own constraints.
set registers [list -from [all_registers] -to [all_registers]]
slack_line $out "setup, slow corner" slow max {*}$registers
slack_line $out "hold, fast corner" fast min {*}$registers
slack_line $out "hold, slow corner" slow min {*}$registers

# Domain crossings
foreach {from to} {apb core core apb} {
  set clocks [list -from [get_clocks ${from}_capture] -to [get_clocks ${to}_capture]]
  slack_line $out "$from to $to, setup, slow corner" slow max {*}$clocks
  slack_line $out "$from to $to, hold, fast corner" fast min {*}$clocks
}

# Worst crossing paths in full
close [open $::env(CAPTURE_REPORT).paths w]
foreach {from to} {apb core core apb} {
  report_checks -path_delay min -scenes fast -from [get_clocks ${from}_capture] \
    -to [get_clocks ${to}_capture] -group_path_count 3 -digits 1 >> $::env(CAPTURE_REPORT).paths
  report_checks -path_delay max -scenes slow -from [get_clocks ${from}_capture] \
    -to [get_clocks ${to}_capture] -group_path_count 3 -digits 1 >> $::env(CAPTURE_REPORT).paths
}
report_checks -path_delay min -scenes fast {*}$registers -group_path_count 5 -digits 1 >> $::env(CAPTURE_REPORT).paths

# Judge the groups
if {[llength $::capture_misses]} {
  puts $out ""
  puts $out "CAPTURE TIMING FAIL: [join $::capture_misses {; }]"
  close $out
  utl::error FLW 951 "capture timing: [llength $::capture_misses] groups fail, see $::env(CAPTURE_REPORT)"
}
puts $out ""
puts $out "CAPTURE TIMING PASS: every group has paths and no negative slack"
close $out
puts "capture timing: wrote $::env(CAPTURE_REPORT)"
