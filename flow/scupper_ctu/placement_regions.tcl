# Placement regions of scupper_ctu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Pin registers over their pins
# Left free, the placer pulled the pin registers of slices 2 and 3 and of
# output slot 0 across the junction toward their far ends, and their pin nets
# ran side by side along the bottom rows, where global routing overflowed.
# Each stream pin's register is held over its own pins, so that the wire
# crosses after the register and can take any height in the band.
set pins_per_region 64
set region_height [expr {round($::env(PIN_REGISTER_HEIGHT) * $dbu)}]

# Walk from a pin through buffers and inverters to the registers
proc pin_registers {net forward} {
  set registers {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SI] ne "NULL" || [regexp {^DFF} $master]} {
          lappend registers $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            set onward [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$onward && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Collect the stream pins along the south edge
set pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(in|out)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    utl::error FLW 970 "pin registers: [$bterm getName] is not placed"
  }
  lappend pins [list $x $bterm]
}
set pins [lsort -integer -index 0 $pins]

# Group each run of pins with its registers in one region
# Neighbouring regions meet halfway between their outer pins.
set count 0
set held 0
for {set first 0} {$first < [llength $pins]} {incr first $pins_per_region} {
  set last [expr {min($first + $pins_per_region, [llength $pins]) - 1}]
  set registers {}
  for {set index $first} {$index <= $last} {incr index} {
    set bterm [lindex $pins $index 1]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    lappend registers {*}[pin_registers [$bterm getNet] $forward]
  }
  set registers [lsort -unique $registers]
  if {![llength $registers]} {
    continue
  }
  if {$first == 0} {
    set left [$core xMin]
  } else {
    set left [expr {([lindex $pins $first-1 0] + [lindex $pins $first 0]) / 2}]
  }
  if {$last == [llength $pins] - 1} {
    set right [$core xMax]
  } else {
    set right [expr {([lindex $pins $last 0] + [lindex $pins $last+1 0]) / 2}]
  }
  set region [odb::dbRegion_create $block "pin_registers_$count"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [$core yMin] $right [expr {[$core yMin] + $region_height}]
  set group [odb::dbGroup_create $region "pin_registers_$count"]
  foreach inst $registers {
    $group addInst $inst
  }
  incr held [llength $registers]
  incr count
}
utl::info FLW 971 "pin registers: $held registers of [llength $pins] stream pins in $count regions"

# Slice input registers under their slices
# The registers that drive a slice's inputs stand in a strip under its pin
# edge, so that the wires from the pin registers to them rise across the band
# instead of running along its floor beside the pin nets.
set slice_count 0
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SLICE_MASTER)} {
    continue
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[pin_registers [$iterm getNet] 0]
    }
  }
  set registers [lsort -unique $registers]
  set box [$inst getBBox]
  set name "slice_inputs_[$inst getName]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {[$box yMin] - $region_height}] [$box xMax] [$box yMin]
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst $register
  }
  incr held [llength $registers]
  incr slice_count
}
utl::info FLW 975 "placement regions: $held slice input registers under $slice_count slices"

# Thin the approaches to the junction
# About 2,500 nets cross the junction, and beside it they also pass over the
# densest cells of the band, whose pins take M2 and M3. Cell density is held
# down for 40 um on each side of the junction's blockage, above the pin
# registers.
set approach [expr {round(40.0 * $dbu)}]
set junctions 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set bottom [expr {[$core yMin] + $region_height + round(0.27 * $dbu)}]
  foreach {left right} [list [expr {[$box xMin] - $approach}] [$box xMin] [$box xMax] [expr {[$box xMax] + $approach}]] {
    create_blockage -region [list [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
      [expr {$right / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -max_density $::env(APPROACH_DENSITY)
  }
  incr junctions
}
if {$junctions != 1} {
  utl::error FLW 977 "placement regions: found $junctions junction blockages"
}
utl::info FLW 978 "placement regions: approaches to the junction held to $::env(APPROACH_DENSITY)% density"
