# Preparation for legalization

# Add new cells of the fenced unit to its group
source $::env(FENCE_TCL)

# Move group members into their region
# Repair places new cells of the fenced unit outside the fence, since they
# join its group only now. The detailed placer repacks a whole group when one
# member lies outside its region, which moved 6,609 staging cells by more than
# 5 um and cost 130 ps. Members are therefore put at the nearest point inside
# the region first, and the placer then only legalizes them locally.
set block [ord::get_db_block]
set moved 0
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if { [$inst isFixed] } {
        continue
      }
      set width [[$inst getBBox] getDX]
      set height [[$inst getBBox] getDY]
      lassign [$inst getLocation] x y
      set best ""
      foreach box $boxes {
        set box_x [expr { min(max($x, [$box xMin]), [$box xMax] - $width) }]
        set box_y [expr { min(max($y, [$box yMin]), [$box yMax] - $height) }]
        set distance [expr { abs($box_x - $x) + abs($box_y - $y) }]
        if { $best == "" || $distance < [lindex $best 0] } {
          set best [list $distance $box_x $box_y]
        }
      }
      lassign $best distance new_x new_y
      if { $distance > 0 } {
        $inst setLocation $new_x $new_y
        incr moved
      }
    }
  }
}
puts "Legalize: $moved group members moved into their regions"
