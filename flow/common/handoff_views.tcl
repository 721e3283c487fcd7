# Hand-off views of one corner

# Load only this corner, because with several loaded every view would get
# the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DB)
set name [[ord::get_db_block] getName]
puts "handoff: $name at $corner"

# Extract the routed wires
# The kit's rules file holds one model, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef -corner $corner $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF)"

# Read the functional constraints on the built tree
# The slice's constraints take their mode from SDC_MODE and the top's from
# CTU_TIMING_MODE. The files carry no driving cell, since write_timing_model
# would count the clock port's driver into every arc.
set ::env(SDC_MODE) func
set ::env(CTU_TIMING_MODE) func
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -corner $corner -library_name ${name}_$corner $::env(HANDOFF_LIB)
puts "handoff: wrote $::env(HANDOFF_LIB)"

# Write the abstract from the slow corner's session only
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff: wrote $::env(HANDOFF_LEF)"
}
