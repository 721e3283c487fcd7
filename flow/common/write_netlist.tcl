# Netlist of a layout database

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Find the masters without signal pins
# Taps, fill and decaps have no function and no timing view, so they are
# left out of the netlist that is compared with the RTL.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# Count what stays and what goes
set kept 0
set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  } else {
    incr kept
  }
}

# Write it
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "netlist: [$block getName], $kept instances written, $left_out without signal pins left out"
puts "netlist: wrote $::env(NETLIST_FILE)"
