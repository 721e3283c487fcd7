# Memory clock pins off the tree

# The tree builder puts memories and slices on one macro tree, which clocks
# a memory well ahead of its registers. The memories' clock pins are taken
# off the clock net here and hung on the register tree once it is built. The
# slices stay on, so that the tree is balanced against their insertion delay.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(SLICE_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 980 "pre cts: [llength $::memory_clock_pins] memory clock pins taken off the clock net"
if {![llength $::memory_clock_pins]} {
  utl::error FLW 981 "pre cts: no memory clock pin found"
}
