# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports [file dirname $netlist]
set_thread_count [setting SYNTH_THREADS 4]

# Read the libraries
# SS corner only. The first library sets the time unit, and the macros'
# views come last.
puts "synth: reading [llength [setting SYNTH_LIBS]] Liberty files"
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Read the design
# Macros are cells of their Liberty views, so their models are not read.
puts "synth: reading [llength [setting SYNTH_RTL]] source files for $top"
read_rtl -top $top -ignore_assertions {*}[setting SYNTH_RTL]

# Keep every register of the RTL under its own name and polarity, so that
# equivalence and the register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Constraints
# The SDC sources the sign-off command's procedures for its port budgets.
foreach sdc [setting SYNTH_SDC] {
  read_sdc -read_dir /opt/signoff $sdc
}

# Build
puts "synth: synthesizing"
synthesize -effort [setting SYNTH_EFFORT medium] -stages $reports/stages

# Reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt

write_netlist -flat $netlist
puts "synth: wrote $netlist"
