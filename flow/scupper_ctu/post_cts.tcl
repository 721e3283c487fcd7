# Memories on the register tree and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf drivers of one register tree
# Buffers and inverters from the memory's old clock net down are the tree.
# A net of it that reaches a register directly has a leaf driver. Clock
# gates end the walk, so no memory is hung behind one.
proc leaf_drivers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          incr registers
        }
      }
      set driver [$net getFirstOutput]
      if {$registers && $driver ne "NULL"} {
        lappend leaves [$driver getInst]
      }
    }
    set nets $next
  }
  return $leaves
}

# Collect each memory's clock pins, their mean position and old net
set memories {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  dict lappend memories $inst_name [list $iterm $x $y $net_name]
}

# Hang each memory on a copy of its nearest leaf driver
# The copy takes the leaf's own input, so the memory is clocked at about the
# registers' latency.
set count 0
dict for {inst_name pins} $memories {
  set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / double([llength $pins]))}]
  set leaves [leaf_drivers [$block findNet [lindex $pins 0 3]]]
  if {![llength $leaves]} {
    utl::error FLW 982 "post cts: no leaf driver on the clock tree of $inst_name"
  }
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set input_net ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input_net [$iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "memory_clock_buffer_$count"]
  set net [odb::dbNet_create $block "memory_clock_$count"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 983 [format "post cts: %s on a copy of %s (%s), %.1f um away" $inst_name \
    [$nearest getName] [[$nearest getMaster] getName] [expr {double($best) / $dbu}]]
  incr count
}
detailed_placement
global_connect

# Port budgets from the built tree
# The constraints count port delays from the mean clock arrival at the
# registers once the tree stands, so they are read again here.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "post cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup and hold, then legalize
# Every stream input needs about 100 ps of hold delay, since its budget
# counts from the mean arrival at the registers, and 5% derates on a tree of
# some 650 ps take that much on the early side. The kit's delay cells give
# twice to three times a buffer's delay for their area, so they are freed
# for this repair, which the platform's bar on small cells would keep out.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "post cts: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
