# Verilog of the routed block

source [file join [file dirname [info script]] views_lib.tcl]

if {[catch {
  set output [views_setting VIEWS_OUT]
  read_db [views_readable [views_setting VIEWS_ODB]]
  set renamed [views_match_names [views_setting VIEWS_SPEF_FILE]]

  # Leave out taps, fill and decaps
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }

  file mkdir [file dirname $output]
  write_verilog -remove_cells $physical $output
  puts "views: wrote $output, $renamed names unescaped to match the SPEF, [llength $physical] physical masters left out"
} message]} {
  puts "views: FAIL, $message"
  exit 1
}
exit 0
