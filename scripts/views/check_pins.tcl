# Outline and pins of the routed database

source [file join [file dirname [info script]] views_lib.tcl]

if {[catch {
  read_db [views_readable [views_setting VIEWS_ODB]]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open [views_setting VIEWS_OUT] w]
  set die [$block getDieArea]
  puts $channel [format "die %.4f %.4f %.4f %.4f" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel [format "pin %s %s %s %.4f %.4f %.4f %.4f" [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  close $channel
  puts "views: [llength [$block getBTerms]] ports of [views_setting VIEWS_ODB] listed"
} message]} {
  puts "views: FAIL, $message"
  exit 1
}
exit 0
