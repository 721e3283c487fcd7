# Block abstract and timing view

# Write one corner per session, because with several loaded every view would
# get the slow corner's clock-to-output. The SDC is the func mode's, which sets
# no driving cell, so no port driver is counted into the arcs.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_DB)
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ABSTRACT_SPEF)

# Write the views
set corner [lindex $::env(CORNERS) 0]
set name [[ord::get_db_block] getName]
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -corner $corner -library_name ${name}_$corner $::env(ABSTRACT_DIR)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
puts "abstract: wrote $::env(ABSTRACT_DIR)/${name}_$corner.lib and $name.lef"
