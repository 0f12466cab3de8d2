# Fill preparation

# Release group members that lie outside the fence
# Repair after global routing legalizes inside the fence, so none should be
# left outside it. One that is would stop the filler's legalization
# (DPL-0033), so it leaves the group instead, and the layout report still
# counts it as a staging cell outside the fence.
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
