# Staging file fence

set ::fence_block [ord::get_db_block]
set ::fence_instance u_staging

# Read the box that the floorplan left for the fence
set property [odb::dbStringProperty_find $::fence_block staging_fence_box]
if {$property eq "NULL"} {
  utl::error FLW 20 "The floorplan recorded no staging fence box."
}
lassign [$property getValue] fence_x0 fence_y0 fence_x1 fence_y1

# Create the region once
# The detailed placer keeps every cell outside a group out of any region,
# whatever the region's type, so the region is declared exclusive. It is a
# single box, because the placement optimizer moves group cells anywhere
# inside a region's bounding box.
set region [$::fence_block findRegion staging_fence]
if {$region eq "NULL"} {
  set region [odb::dbRegion_create $::fence_block staging_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1
  odb::dbGroup_create $region staging_fence
}
set group [lindex [$region getGroups] 0]

# Put every staging cell in the group
# Synthesis keeps the hierarchy, so each cell name starts with the instance.
# Sourcing this again before a later legalization adds the cells created in
# the hierarchy since.
set members 0
set added 0
foreach inst [$::fence_block getInsts] {
  if {![string match "$::fence_instance/*" [$inst getName]]} {
    continue
  }
  incr members
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr added
  }
}
if {$members == 0} {
  utl::error FLW 21 "No cell belongs to $::fence_instance."
}

# Adopt the buffers placed inside the fence
# Repair and clock buffers join no group, so the detailed placer would push
# them out of the fence, away from the cells that they drive. Buffers and
# inverters whose centre lies in the box join the group instead. Those that
# a stage legalizes before this runs again go to the channel east of the
# fence or to the rotate strip.
set adopted 0
foreach inst [$::fence_block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > $fence_x0 && $x < $fence_x1 && $y > $fence_y0 && $y < $fence_y1} {
    $group addInst $inst
    incr adopted
  }
}

# Report the fence
set dbu [$::fence_block getDbUnitsPerMicron]
set box [lindex [$region getBoundaries] 0]
puts [format "Fence: %d cells of %s, %d added, %d buffers adopted, in (%.3f, %.3f) to (%.3f, %.3f), %.0f um2" \
  $members $::fence_instance $added $adopted \
  [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
  [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
  [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]]
