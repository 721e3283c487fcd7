# Bump feed points and slice landings

set block [ord::get_db_block]
set dbu [expr {double([[$block getTech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# Bump sites
# VDD and VSS alternate on one 50 um grid centred on the die, so each rail's
# bumps are 70.7 um apart on the diagonal. A 16 um pad covers each site.
set bump_pitch 50.0
set pad 16.0
set columns [expr {int(($die_width - $pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $bump_pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# Collect the M9 straps of each rail
proc m9_straps {block net_name dbu} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  return $straps
}
set straps(VDD) [m9_straps $block VDD $dbu]
set straps(VSS) [m9_straps $block VSS $dbu]

# Feed points on the straps under each pad, 4 um apart along the strap
set points(VDD) {}
set points(VSS) {}
set bumps(VDD) 0
set bumps(VSS) 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set bx [expr {$x0 + $column * $bump_pitch}]
    set by [expr {$y0 + $row * $bump_pitch}]
    set found 0
    foreach strap $straps($net) {
      lassign $strap left right bottom top
      set centre [expr {($left + $right) / 2.0}]
      if {$left < $bx - $pad / 2 || $right > $bx + $pad / 2} {
        continue
      }
      foreach dy {-6.0 -2.0 2.0 6.0} {
        set y [expr {$by + $dy}]
        if {$y > $bottom && $y < $top} {
          lappend points($net) [format {["M9", %.3f, %.3f]} $centre $y]
          incr found
        }
      }
    }
    if {!$found} {
      utl::error FLW 940 [format "bumps: no %s strap under the pad at %.2f %.2f" $net $bx $by]
    }
    incr bumps($net)
  }
}

# Write the sources in the form of the sign-off configuration
set path $::env(TOP_POWER_SOURCES)
file mkdir [file dirname $path]
set out [open $path w]
puts $out "# Bump feed points of scupper_ctu ($bumps(VDD) VDD and $bumps(VSS) VSS bumps, $pad um pads on a $bump_pitch um checkerboard)"
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \[\n  [join $points($net) ",\n  "],\n\]"
}
close $out
utl::info FLW 941 "bumps: $bumps(VDD) VDD and $bumps(VSS) VSS bumps, [llength $points(VDD)] and [llength $points(VSS)] feed points, in $path"

# M7 landings on each slice, relative to its origin
set landings {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SLICE_MASTER)} {
    continue
  }
  lassign [$inst getLocation] sx sy
  set width [expr {[[$inst getMaster] getWidth] / $dbu}]
  set sx [expr {$sx / $dbu}]
  set own {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $sx}]
        if {$centre > 0 && $centre < $width} {
          lappend own [format "%s %.3f" $net $centre]
        }
      }
    }
  }
  dict set landings [$inst getName] [lsort -unique -real -index 1 $own]
}
set reference [lindex [dict values $landings] 0]
dict for {name own} $landings {
  if {$own ne $reference} {
    utl::error FLW 942 "bumps: the M7 landings on $name differ from those on the first slice"
  }
}
set centres {VDD {} VSS {}}
foreach entry $reference {
  dict lappend centres {*}$entry
}
set vdd [dict get $centres VDD]
set pitch [expr {[lindex $vdd 1] - [lindex $vdd 0]}]
set out [open $::env(TOP_SLICE_LANDINGS) w]
puts $out "# M7 straps over each slice: centres from the slice's origin, in um"
puts $out [format "pitch %.3f" $pitch]
dict for {net list} $centres {
  puts $out "$net [join $list { }]"
}
close $out
utl::info FLW 943 [format "bumps: %d M7 straps over each slice at %.3f um a rail, in %s" \
  [llength $reference] $pitch $::env(TOP_SLICE_LANDINGS)]
