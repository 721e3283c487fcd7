# Hand-off constraints of one mode

# Load every corner with its own wires, so that the reference register of
# each port budget is the one nearest the mean clock arrival at all corners.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
set name [[ord::get_db_block] getName]
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Read the mode's constraints on the built tree
set mode $::env(HANDOFF_MODE)
puts "handoff: $name constraints in $mode"
set ::env(SDC_MODE) $mode
set ::env(CTU_TIMING_MODE) $mode
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
set path $::env(HANDOFF_OUT)
write_sdc $path.tmp
set in [open $path.tmp]
set body [read $in]
close $in

# Drop the library from the driving cells, so that the file serves every corner
regsub -all -- {-library \S+ } $body {} body

# Put a title above them
set out [open $path w]
puts $out "# $name constraints, mode $mode"
puts $out "# Written by make handoff from [join $::env(HANDOFF_SOURCES) {, }]."
puts $out "# Times in ps, capacitances in fF. Port budgets count from the clock"
puts $out "# arrival at the -reference_pin register, which is the one nearest the"
puts $out "# mean arrival of its clock at SS, TT and FF."
puts -nonewline $out $body
close $out
file delete $path.tmp
puts "handoff: wrote $path"
