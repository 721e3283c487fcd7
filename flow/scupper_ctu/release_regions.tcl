# Placement regions released

# The regions and the density limits only guide global placement. Released
# here, they leave the legalizer and the later repairs free to put buffers
# beside the held registers, where hold repair of the port paths needs them.
# The legalizer also takes a tap under a density limit for a fault.
set block [ord::get_db_block]
set count 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr count
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr count
  }
}
utl::info FLW 976 "placement regions: released $count regions and density limits after global placement"
