# Scan chains of the top's own flops

# The slices' chains run from their scan ports straight through the RTL. The
# top's own chains are empty in the RTL: scan_in reaches the AND gate that
# holds scan_out low outside test mode. Each such chain is filled here with
# the top's scan flops, in one horizontal strip of the band per chain, east
# along the strip's lower half and back west along its upper half, so that
# both ends lie near the scan pins on the west edge. The APB domain's flops
# close the last chain, so that one link alone joins the two domains.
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
  utl::info FLW 960 "top scan stitch: first global placement for the chain order"
  global_placement -density $::env(PLACE_DENSITY)
}

# Find the empty chains: scan_out driven by a gate that reads a scan_in
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set gate ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    continue
  }
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getBTerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [$source getName]]} {
        lappend chains [list $index $source $iterm]
      }
    }
  }
}
set chains [lsort -integer -index 0 $chains]
set chain_count [llength $chains]
if {$chain_count == 0} {
  utl::error FLW 961 "top scan stitch: no empty chain between scan_in and scan_out"
}

# Find the APB domain's clock pins
# Walk from the root clock mux that takes pclk, through clock gates and
# buffers, to the clock pins of the registers.
set pclk_net [[$block findBTerm pclk] getNet]
set apb_root ""
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other getNet] eq $pclk_net} {
      set apb_root [$iterm getInst]
    }
  }
}
if {$apb_root eq ""} {
  utl::error FLW 965 "top scan stitch: no clock mux takes both scan_clk and pclk"
}
set apb_flops {}
set nets {}
foreach iterm [$apb_root getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend nets [$iterm getNet]
  }
}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set apb_flops [$inst getName] 1
        continue
      }
      if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

# Collect the scan flops that no chain holds yet, by domain
set flops {}
set apb_tail {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set entry [list $inst [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  if {[dict exists $apb_flops [$inst getName]]} {
    lappend apb_tail $entry
  } else {
    lappend flops $entry
  }
}
utl::info FLW 966 "top scan stitch: [llength $flops] core flops and [llength $apb_tail] APB flops"
set total [expr {[llength $flops] + [llength $apb_tail]}]
if {$total < 2 * $chain_count} {
  utl::error FLW 962 "top scan stitch: $total scan flops for $chain_count chains"
}

# Cut the core flops into strips, south to north, so that every chain has
# an equal count once the APB flops close the last one
set flops [lsort -integer -index 2 $flops]
set strips {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  if {$chain == $chain_count - 1} {
    set share [expr {[llength $flops] - $first}]
  }
  lappend strips [lrange $flops $first [expr {$first + $share - 1}]]
  incr first $share
}

# Order each strip east along its lower half and west along its upper half
proc chain_order {strip} {
  set half [expr {[llength $strip] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  return [concat $lower $upper]
}

# Keep a synchronizer's first stage off the end of a chain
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

# Stitch each chain between its scan_in and its output gate
set lengths {}
set apb_order [lsort -integer -decreasing -index 1 $apb_tail]
foreach entry $chains strip $strips {
  lassign $entry index scan_in gate_input
  set order [chain_order $strip]
  if {$entry eq [lindex $chains end]} {
    set order [concat $order $apb_order]
  }
  set order [fix_end $order $::env(SCAN_NO_END_PATTERN)]
  set net [$scan_in getNet]
  foreach flop $order {
    [[lindex $flop 0] findITerm SI] connect $net
    set net [output_net $block [lindex $flop 0]]
  }
  $gate_input disconnect
  $gate_input connect $net
  lappend lengths [llength $order]
  utl::info FLW 963 "top scan stitch: chain $index has [llength $order] flops"
}

# Report the balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
utl::info FLW 964 [format "top scan stitch: %d chains of %s flops (%.1f%% apart)" \
  $chain_count [join $lengths {, }] [expr {100.0 * ($longest - $shortest) / $longest}]]
