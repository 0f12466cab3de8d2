# Staging fence release

# Remove the fence region before an unhooked legalization
# The detailed placer keeps every cell outside a group out of a region, so it
# would push clock and repair buffers out of the fence, away from the cells
# that they drive. The fence's cells are legal already and move only where a
# new cell overlaps them. fence.tcl builds the region again from the box that
# the floorplan recorded, and adopts the buffers then inside it.
set block [ord::get_db_block]
set region [$block findRegion staging_fence]
if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Fence: staging_fence released"
}
