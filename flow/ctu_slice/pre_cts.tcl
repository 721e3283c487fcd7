# Bank clock pins off the tree

source $::env(PROJECT_ROOT)/flow/ctu_slice/padding.tcl

# The tree builder would put the banks on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the clock net
# here and hung on the register tree once it is built.
set block [ord::get_db_block]
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::bank_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "pre cts: [llength $::bank_clock_pins] bank clock pins taken off the clock net"
if {![llength $::bank_clock_pins]} {
  utl::error FLW 941 "pre cts: no bank clock pin found"
}
