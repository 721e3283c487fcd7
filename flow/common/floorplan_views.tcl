# Floorplan DEF and supply feed points

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the floorplan for the checks
write_def $::env(FLOORPLAN_DEF)
puts "floorplan views: wrote $::env(FLOORPLAN_DEF)"

# Find the M6 straps of each rail
# The top's M7 straps run north over the block at a fixed pitch for each
# rail, and every crossing with a strap of the same rail is one feed point.
set pitch $::env(M7_PITCH)
set points {}
foreach {rail offset} [list VDD $::env(M7_VDD_OFFSET) VSS $::env(M7_VSS_OFFSET)] {
  set net [$block findNet $rail]
  set straps 0
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(SUPPLY_PIN_LAYER)} {
        continue
      }
      incr straps
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set x_low [expr {double([$box xMin]) / $dbu}]
      set x_high [expr {double([$box xMax]) / $dbu}]
      for {set x $offset} {$x <= $x_high} {set x [expr {$x + $pitch}]} {
        if {$x >= $x_low} {
          lappend rows [format {["%s", %.3f, %.3f]} $::env(SUPPLY_PIN_LAYER) $x $y]
        }
      }
    }
  }
  if {![llength $rows]} {
    utl::error FLW 930 "floorplan views: no $rail strap on $::env(SUPPLY_PIN_LAYER) meets an M7 strap"
  }
  dict set points $rail $rows
  puts "floorplan views: $rail has $straps straps on $::env(SUPPLY_PIN_LAYER) and [llength $rows] feed points"
}

# Write them as the sign-off configuration's supply sources
set out [open $::env(POWER_SOURCES_FILE) w]
puts $out "# Supply feed points of [$block getName]: the top's M7 straps cross its $::env(SUPPLY_PIN_LAYER) supply straps."
puts $out "# M7 VDD at x = $::env(M7_VDD_OFFSET) + $pitch k um, M7 VSS at x = $::env(M7_VSS_OFFSET) + $pitch k um, from the block's origin."
puts $out "\[power\]"
dict for {rail rows} $points {
  puts $out "sources.$rail = \[\n  [join $rows ",\n  "],\n\]"
}
close $out
puts "floorplan views: wrote $::env(POWER_SOURCES_FILE)"
