# Scan chain stitching by location

# Chains follow a first global placement. The scan flops are cut into one
# vertical strip per chain with equal counts, and each chain
# climbs the west half of its strip and comes back down the east half, so
# that both of its ends lie near the south edge and its pins.
set block [ord::get_db_block]
set db [ord::get_db]

# Place once without timing if nothing is placed yet
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr placed
    break
  }
}
if {!$placed} {
  utl::info FLW 910 "scan stitch: first global placement for the chain order"
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Find the chain ports
set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    dict set chain_inputs $index $bterm
  }
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    dict set chain_outputs $index $bterm
  }
}
set chains [dict size $chain_inputs]
if {$chains == 0 || $chains != [dict size $chain_outputs]} {
  utl::error FLW 911 "scan stitch: found $chains scan_in and [dict size $chain_outputs] scan_out ports"
}

# Collect the scan flops with their centres
set flops {}
# A scan input that is already tied belongs to a spare flop, which stays out
# of the chains.
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  lappend flops [list $inst [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 912 "scan stitch: $total scan flops for $chains chains"
}

# Cut into strips of equal count, west to east
set flops [lsort -integer -index 1 $flops]
set strips {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  lappend strips [lrange $flops $first $last]
}

# Order each strip up its west half and down its east half
proc chain_order {strip} {
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  return [concat $west $east]
}

# Keep a synchronizer's first stage off the end of a chain
set first_stage_pattern $::env(SCAN_NO_END_PATTERN)
proc fix_end {order pattern} {
  set last [lindex $order end]
  if {[string match $pattern [[lindex $last 0] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  return $order
}

# Net that a flop's QN drives, made if the flop's output was unused
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Stitch
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [fix_end [chain_order [lindex $strips $chain]] $first_stage_pattern]
  set net [[dict get $chain_inputs $chain] getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $block $inst]
  }

  # Drive scan_out from the last flop through a buffer, in place of its tie
  set port_net [[dict get $chain_outputs $chain] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      set used 0
      foreach other [$driver getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other isConnected]} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set last_inst [lindex $order end 0]
  $buffer setLocation {*}[$last_inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $order]
}

# Report lengths and balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
utl::info FLW 913 [format "scan stitch: %d chains of lengths %s (%.1f%% apart)" $chains $lengths [expr {100.0 * ($longest - $shortest) / $longest}]]
