# Power of one slice copy

set copy $::env(POWER_COPY)
puts "copy power: $copy from $::env(POWER_VCD)"

# Read the typical views and the routed slice
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
report_parasitic_annotation

# Check that every cell with signal pins has a timing view
# A cell without one would drop out of the power report without a message.
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $missing || [llength [get_lib_cells -quiet */$master]] > 0} {
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend missing $master
      break
    }
  }
}
if {[llength $missing] > 0} {
  error "copy power: no timing view for [join $missing { }]"
}

# Read the slice's constraints in func mode
set ::env(SDC_MODE) func
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Check the clock against the workload's period
set_cmd_units -time ns
set period [get_property [get_clocks clk] period]
puts "copy power: clk period $period ns"
if {abs($period - $::env(POWER_PERIOD_NS)) > 0.0005} {
  error "copy power: clk period $period ns, the workload ran at $::env(POWER_PERIOD_NS) ns"
}

# Annotate the copy's activity
# The dump holds the slice's nets, so each net's signal is given to every
# pin on it.
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "copy power: activity annotation"
report_activity_annotation

# Report the power
report_power -digits 4
report_power -digits 6 -format json > $::env(POWER_JSON)
puts "copy power: $copy done, wrote $::env(POWER_JSON)"
