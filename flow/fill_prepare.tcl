# Fill preparation

# Release group members that lie outside the fence
# Repair at global routing, with the fence released, leaves a few new staging
# cells just outside it, and the fence is built again around them. Moving them
# in after detailed routing would need another route, so they leave the group
# instead. The layout report still counts them as staging cells outside the
# fence.
set released 0
foreach region [[ord::get_db_block] getRegions] {
  set boxes [$region getBoundaries]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set inside 0
      foreach boundary $boxes {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
            [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        $group removeInst $inst
        incr released
      }
    }
  }
}
puts "Fence: $released group members outside the fence released before fill"
