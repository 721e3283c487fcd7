# Port budget references of the top alone

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "flat reference: mode $mode, corner $corner"

# Read the routed top with one corner's libraries
# The slices are their timing view, and the database marks them and the
# memories as blocks, which the budget helper leaves out of the mean.
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_SLICE_LIB)] {
  read_liberty $lib
}
read_db $::env(FLAT_TOP_DB)
set_cmd_units -time ps
read_spef $::env(FLAT_TOP_SPEF)

# Read the constraints
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Find the register that each clock's budgets count from
set references {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    continue
  }
  set pin [get_full_name [lindex $words $at+1]]
  dict set references $name $pin
  puts "flat reference: $mode $corner $name $pin mean [format %.1f [mean_clock_arrival $name]]"
}
if {![dict size $references]} {
  utl::error FLW 996 "flat reference: the constraints chose no reference pin"
}

# Bus brackets in a pin name are escaped, since get_pins takes a pattern
set out [open $::env(FLAT_REFERENCE) w]
puts $out "# Reference pins of the top alone, $mode mode at $corner, from flow/common/flat_reference.tcl"
puts $out "set ::flat_references {}"
dict for {clock pin} $references {
  set pattern [string map {\[ \\\[ \] \\\]} $pin]
  puts $out [list dict set ::flat_references $clock $pattern]
}
puts $out {proc at_mean_arrival {clock} {
  if {![dict exists $::flat_references $clock]} {
    error "flat reference: no reference pin for $clock"
  }
  set pins [get_pins [dict get $::flat_references $clock]]
  if {[llength $pins] != 1} {
    error "flat reference: [dict get $::flat_references $clock] matches [llength $pins] pins"
  }
  return [list -clock $clock -reference_pin $pins]
}}
close $out
puts "flat reference: wrote $::env(FLAT_REFERENCE)"
