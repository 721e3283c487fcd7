# Timing ECO on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Port budgets from the built tree, as after the tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]

# Worst slack of one corner and check
proc worst {corner delay} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $ends 0] slack]]
}

proc report_slacks {title} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  puts "eco: $title: setup [worst slow max] ps at SS, hold [worst fast min] ps at FF, hold [worst slow min] ps at SS"
}

# Port budgets on the extracted wires
# The budgets count from the register that lies nearest the mean clock
# arrival, and that register is chosen when the constraints are read. Read
# before any extraction, the choice can lie some picoseconds off the one that
# sign-off makes on extracted wires. A level that sets ECO_BUDGETS_EXTRACTED
# to 1 reads its constraints again once the wires are extracted.
if {[info exists ::env(ECO_BUDGETS_EXTRACTED)] && $::env(ECO_BUDGETS_EXTRACTED) eq "1"} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  read_sdc $::env(ECO_SDC_FILE)
  set_propagated_clock [all_clocks]
  puts "eco: port budgets read again on the extracted wires"
}

report_slacks "before"

# Repair on extracted wires, then route and extract again
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

report_slacks "after"

# Threshold-voltage recovery on the extracted wires, where a level sets a
# floor for it
if {[info exists ::env(VT_RECOVER_FLOOR)] && $::env(VT_RECOVER_FLOOR) ne ""} {
  source $::env(VT_RECOVER_SCRIPT)
  vt_recover $::env(VT_RECOVER_FLOOR) [list $::env(SPARE_PREFIX)*]
  report_slacks "recovered"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Check and save for the filler step
check_placement
set faults [check_wiring]
if {$faults > 0} {
  utl::error FLW 984 "eco: $faults wiring faults after the repair"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
