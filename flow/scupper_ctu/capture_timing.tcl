# Scan capture timing of scupper_ctu

# Read the placed design in capture mode at both corners
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(CTU_TIMING_MODE) capture
read_sdc $::env(PROJECT_ROOT)/constraints/scupper_ctu.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

# Find the root clock mux of each domain
# It is the cell that takes both scan_clk and the domain's own clock port.
proc root_mux {block port} {
  set scan_net [[$block findBTerm scan_clk] getNet]
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$scan_net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other getNet] eq $port_net} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            return [get_pins [$inst getName]/[[$pin getMTerm] getName]]
          }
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
set_clock_uncertainty -setup 20 [get_clocks {core_capture apb_capture}]
set_clock_uncertainty -hold 8 [get_clocks {core_capture apb_capture}]
foreach domain {core apb} {
  set registers [all_registers -clock [get_clocks ${domain}_capture]]
  puts "capture timing: [llength $registers] registers in the $domain domain"
}

# Slack of one group of paths
proc slack_line {out title corner delay args} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e6 {*}$args]
  if {![llength $paths]} {
    puts $out [format "%-34s no paths" $title]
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
}

set out [open $::env(CAPTURE_REPORT) w]
puts $out "Scan capture timing of [$block getName]: scan_clk on both domains, test_mode 1, scan_en 0"
puts $out "Placed layout, parasitics estimated from placement, ideal clocks"
foreach domain {core apb} {
  puts $out "$domain domain: [llength [all_registers -clock [get_clocks ${domain}_capture]]] registers"
}
puts $out ""

# Whole design
slack_line $out "setup, slow corner" slow max
slack_line $out "hold, fast corner" fast min
slack_line $out "hold, slow corner" slow min

# Domain crossings
foreach {from to} {apb core core apb} {
  set clocks [list -from [get_clocks ${from}_capture] -to [get_clocks ${to}_capture]]
  slack_line $out "$from to $to, setup, slow corner" slow max {*}$clocks
  slack_line $out "$from to $to, hold, fast corner" fast min {*}$clocks
}

# Worst crossing paths in full
foreach {from to} {apb core core apb} {
  report_checks -path_delay min -scenes fast -from [get_clocks ${from}_capture] \
    -to [get_clocks ${to}_capture] -group_path_count 3 -digits 1 >> $::env(CAPTURE_REPORT).paths
  report_checks -path_delay max -scenes slow -from [get_clocks ${from}_capture] \
    -to [get_clocks ${to}_capture] -group_path_count 3 -digits 1 >> $::env(CAPTURE_REPORT).paths
}
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $::env(CAPTURE_REPORT).paths
close $out
puts "capture timing: wrote $::env(CAPTURE_REPORT)"
