# Threshold-voltage recovery on a routed level
#
# The timing repair gives many cells the super-low threshold (SLVT) while
# their paths still miss, and keeps them there once the paths have slack to
# spare. Each such cell that is off the clock tree and not a spare goes back
# to the low threshold (LVT) of the same function and drive, in order of its
# slack, while the slack through it stays above the floor. The kit's LVT and
# SLVT cells share their outline and pin shapes and differ only in the
# implant layers, so no wire changes and the routed database stays routed.
# LVT cells are slower and draw less internal and leakage power.
#
# vt_recover floor skip
#   floor  setup slack in ps that no path through a changed cell may fall
#          below; the worst paths are checked again at the end, and any
#          changed cell on or beside a path under the floor goes back
#   skip   glob patterns of instance names that are left as they are

proc vt_recover_output {name} {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc vt_recover_wns {} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc vt_recover {floor skip} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Candidates: SLVT cells with an LVT twin, off the clock nets
  set cands {}
  set clock 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> base]} {
      continue
    }
    set name [$inst getName]
    set hit 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {$hit || [$inst isFixed] || [$inst isDoNotTouch]} {
      incr skipped
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      incr clock
      continue
    }
    set twin ${base}L
    if {[$db findMaster $twin] eq "NULL"} {
      continue
    }
    set pin [vt_recover_output $name]
    if {$pin eq ""} {
      continue
    }
    lappend cands [list $name $twin $master [get_property $pin slack_max] $pin]
  }
  set wns [vt_recover_wns]
  puts "vt: [llength $cands] SLVT cells to try, $clock on clock nets and $skipped skipped; worst setup [format %.1f $wns] ps, floor $floor ps"

  # Change each cell whose slack stays above the floor, slackest first
  set changed [dict create]
  set kept 0
  foreach cand [lsort -real -decreasing -index 3 $cands] {
    lassign $cand name twin master slack pin
    if {[get_property $pin slack_max] < $floor + 2.0} {
      continue
    }
    replace_cell [get_cells $name] $twin
    if {[get_property $pin slack_max] < $floor + 1.0} {
      replace_cell [get_cells $name] $master
      incr kept
    } else {
      dict set changed $name $master
    }
  }
  puts "vt: [dict size $changed] cells changed to LVT, $kept tried and kept"

  # A changed cell also loads the nets that feed it, so paths beside it can
  # lose a little. Undo the changed cells on and beside each path that ends
  # under the floor, worst first.
  set undone 0
  for {set round 0} {$round < 200} {incr round} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 \
      -endpoint_path_count 1 -slack_max $floor]
    if {![llength $paths]} {
      break
    }
    set back 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set near [list [get_property $pin full_name]]
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst ne ""} {
          lappend near [get_full_name $inst]
        }
        foreach net [get_nets -quiet -of_objects $pin] {
          foreach load [get_pins -quiet -of_objects $net] {
            set cell [get_cells -quiet -of_objects $load]
            if {$cell ne ""} {
              lappend near [get_full_name $cell]
            }
          }
        }
        foreach name $near {
          if {[dict exists $changed $name]} {
            replace_cell [get_cells $name] [dict get $changed $name]
            dict unset changed $name
            incr back
          }
        }
      }
    }
    if {!$back} {
      break
    }
    incr undone $back
  }
  set wns [vt_recover_wns]
  puts "vt: $undone changes undone beside paths under the floor; [dict size $changed] cells stay LVT; worst setup [format %.1f $wns] ps"
  if {$wns < $floor} {
    puts "vt: worst setup stays under the floor, at cells that were not changed"
  }
  return [dict size $changed]
}
