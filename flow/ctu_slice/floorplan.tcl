# Slice floorplan

set block [ord::get_db_block]
set plan_dir $::env(SLICE_PLAN_DIR)
file mkdir $plan_dir

# Query the ports, macros, core and site
proc microns {block value} {
  return [format %.4f [expr {double($value) / [$block getDbUnitsPerMicron]}]]
}
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports "{\"name\": [quoted [$bterm getName]], \"direction\": [quoted [$bterm getIoType]]}"
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros "{\"name\": [quoted [$inst getName]], \"master\": [quoted [$master getName]],\
      \"width\": [microns $block [$master getWidth]], \"height\": [microns $block [$master getHeight]]}"
  }
}
set objects [open $plan_dir/objects.json w]
puts $objects "{"
puts $objects "  \"die\": \[[join [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $block $v}] {, }]\],"
puts $objects "  \"core\": \[[join [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $block $v}] {, }]\],"
puts $objects "  \"site\": \[[microns $block [$site getWidth]], [microns $block [$site getHeight]]\],"
puts $objects "  \"ports\": \[\n    [join $ports ",\n    "]\n  \],"
puts $objects "  \"macros\": \[\n    [join $macros ",\n    "]\n  \]"
puts $objects "}"
close $objects
utl::info FLW 920 "floorplan: [llength $ports] ports and [llength $macros] macros written to $plan_dir/objects.json"

# Place banks and pins as the generator decides
exec python3 $::env(PROJECT_ROOT)/flow/ctu_slice/floorplan.py place \
  --objects $plan_dir/objects.json --channel $::env(BANK_CHANNEL) \
  --halo $::env(MACRO_ROWS_HALO_X) --least-row-span $::env(ROW_MIN_WIDTH) \
  --out $plan_dir/place.tcl >@ stdout 2>@ stderr
source $plan_dir/place.tcl
