# Spare cell clusters

# Spare clusters stand on a square grid over the standard-cell area, and
# where a level asks for it on a second grid offset by half a pitch over its
# densest logic. Each
# cluster is placed fixed in two abutting rows before global placement, so a
# later fix can use it with new metal only. Inputs go to the cluster's own
# tie cells, outputs stay open, and every spare is kept from repair.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $::env(SPARE_PREFIX)
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]

# Read the cluster contents
# Each entry is a role name and a master. Inputs of the roles listed in
# SPARE_HIGH_ROLES go to the tie-high cell, all others to the tie-low cell, the
# flops' clock, data, scan input and scan enable among them.
lassign $::env(SPARE_TIE_CELLS) tie_low_name tie_high_name
proc read_contents {pairs tie_low_name tie_high_name} {
  set db [ord::get_db]
  set contents {}
  foreach {role master_name} [concat $pairs [list tie_lo $tie_low_name tie_hi $tie_high_name]] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 980 "spare cells: no master $master_name"
    }
    lappend contents [list $role $master]
  }
  return $contents
}

# Split a cluster into two rows of nearly equal width
proc split_rows {contents} {
  set widths {0 0}
  set halves {{} {}}
  foreach entry [lsort -decreasing -integer -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
  }}} $contents] {
    set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset halves $side [concat [lindex $halves $side] [list $entry]]
    lset widths $side [expr {[lindex $widths $side] + [[lindex $entry 1] getWidth]}]
  }
  return [list $halves [tcl::mathfunc::max {*}$widths]]
}
lassign [split_rows [read_contents $::env(SPARE_CELLS) $tie_low_name $tie_high_name]] halves cluster_width

# Collect the rows by height
set row_height 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Find what the clusters must keep clear of
# Macros, grown by the clearance, keep their pin access and the pin register
# strips free, and the core's edges get the same margin. Blockages are kept
# out as they stand, because the placer may still put registers just inside a
# soft one, and a cluster at its edge stays within reach of them.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set inner_x0 [expr {[$core xMin] + $clearance}]
set inner_y0 [expr {[$core yMin] + $clearance}]
set inner_x1 [expr {[$core xMax] - $clearance}]
set inner_y1 [expr {[$core yMax] - $clearance}]

# Note the sites that taps already hold
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find the dense region beside the named macros
# A side of none leaves the offset grid out.
set dense {}
if {$::env(SPARE_DENSE_SIDE) ne "none"} {
  set dense_macros {}
  foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_DENSE_MACROS) [[$inst getMaster] getName]]} {
      lappend dense_macros [$inst getBBox]
    }
  }
  if {![llength $dense_macros]} {
    utl::error FLW 982 "spare cells: no macro matches $::env(SPARE_DENSE_MACROS)"
  }
  set macro_x1 [tcl::mathfunc::max {*}[lmap box $dense_macros {$box xMax}]]
  set macro_y0 [tcl::mathfunc::min {*}[lmap box $dense_macros {$box yMin}]]
  set macro_y1 [tcl::mathfunc::max {*}[lmap box $dense_macros {$box yMax}]]
  switch $::env(SPARE_DENSE_SIDE) {
    east {
      set dense [list $macro_x1 $macro_y0 [$core xMax] $macro_y1]
    }
    south {
      set dense [list [$core xMin] [$core yMin] [$core xMax] $macro_y0]
    }
    default {
      utl::error FLW 983 "spare cells: SPARE_DENSE_SIDE must be east, south or none"
    }
  }
}

# Test one span of a row against the rows, taps, keep-outs and margins
proc span_free {x y width} {
  upvar rows rows taken taken keepouts keepouts
  upvar inner_x0 inner_x0 inner_y0 inner_y0 inner_x1 inner_x1 inner_y1 inner_y1 row_height row_height
  set x1 [expr {$x + $width}]
  set y1 [expr {$y + $row_height}]
  if {$x < $inner_x0 || $x1 > $inner_x1 || $y < $inner_y0 || $y1 > $inner_y1} {
    return 0
  }
  if {![dict exists $rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $rows $y] {
    if {$x >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
      return 0
    }
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# Return the row segment's first x and orientation at one height
proc row_at {y x} {
  upvar rows rows
  foreach segment [dict get $rows $y] {
    if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
      return $segment
    }
  }
  return {}
}

# Lay out the grid points
set points {}
set first_x [expr {[$core xMin] + $pitch / 2}]
set first_y [expr {[$core yMin] + $pitch / 2}]
for {set y $first_y} {$y < [$core yMax]} {incr y $pitch} {
  for {set x $first_x} {$x < [$core xMax]} {incr x $pitch} {
    lappend points [list $x $y base]
  }
}
if {[llength $dense]} {
  lassign $dense dense_x0 dense_y0 dense_x1 dense_y1
  for {set y [expr {$first_y + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {$first_x + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      if {$x >= $dense_x0 && $x < $dense_x1 && $y >= $dense_y0 && $y < $dense_y1} {
        lappend points [list $x $y dense]
      }
    }
  }
}

# Place a cluster at the free spot nearest each point
# The search steps a site at a time along the rows, out to half a pitch. A
# point with no free spot that near, over a macro for example, gets no
# cluster.
set reach [expr {$pitch / 2}]
set row_step $row_height
set cluster 0
set dropped 0
set table {}
set cell_count 0
set cell_area 0
foreach point $points {
  lassign $point px py kind
  set best {}
  set best_distance [expr {2 * $reach + 1}]
  set base_y [expr {[$core yMin] + (($py - [$core yMin]) / $row_step) * $row_step}]
  set offsets {}
  for {set dy [expr {-($reach / $row_step) * $row_step}]} {$dy <= $reach} {incr dy $row_step} {
    lappend offsets [list $dy [expr {abs($base_y + $dy + $row_height - $py)}]]
  }
  set left [expr {$px - $cluster_width / 2}]
  set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
  foreach offset [lsort -integer -index 1 $offsets] {
    lassign $offset dy height_error
    if {$height_error >= $best_distance} {
      break
    }
    set y [expr {$base_y + $dy}]
    set y_above [expr {$y + $row_height}]
    if {![dict exists $rows $y] || ![dict exists $rows $y_above]} {
      continue
    }
    for {set dx 0} {$dx <= $reach && $dx + $height_error < $best_distance} {incr dx $site_width} {
      foreach x [list [expr {$left - $dx}] [expr {$left + $dx}]] {
        if {[span_free $x $y $cluster_width] && [span_free $x $y_above $cluster_width]} {
          set best [list $x $y]
          set best_distance [expr {$dx + $height_error}]
          break
        }
      }
    }
  }
  if {![llength $best]} {
    incr dropped
    continue
  }
  lassign $best x y
  set name [format "%sc%02d" $prefix $cluster]

  # Create the cluster's tie nets
  set low_net [odb::dbNet_create $block "${name}_lo"]
  set high_net [odb::dbNet_create $block "${name}_hi"]

  # Place each half in its row, fixed, and tie its inputs
  foreach half $halves row_y [list $y [expr {$y + $row_height}]] {
    set segment [row_at $row_y $x]
    set orient [lindex $segment 2]
    set cursor $x
    foreach entry $half {
      lassign $entry role master
      set inst [odb::dbInst_create $block $master "${name}_$role"]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$role eq "tie_lo"} {
            $iterm connect $low_net
          } elseif {$role eq "tie_hi"} {
            $iterm connect $high_net
          }
          continue
        }
        if {[lsearch -exact $::env(SPARE_HIGH_ROLES) $role] >= 0} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
      $inst setDoNotTouch 1
      dict lappend taken $row_y [list $cursor [expr {$cursor + [$master getWidth]}]]
      set cursor [expr {$cursor + [$master getWidth]}]
      incr cell_count
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  lappend table [format "%s %s %.3f %.3f" $name $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr cluster
}

# Write the cluster table for the checks and the fix scripts
set table_file [open $::env(SPARE_TABLE) w]
puts $table_file "# cluster kind x_um y_um"
puts $table_file [join $table "\n"]
close $table_file
set area_um2 [expr {$cell_area / double($dbu) / double($dbu)}]
utl::info FLW 984 [format "spare cells: %d clusters (%d points without a free spot), %d cells, %.1f um2" \
  $cluster $dropped $cell_count $area_um2]
if {!$cluster} {
  utl::error FLW 985 "spare cells: no cluster placed"
}
