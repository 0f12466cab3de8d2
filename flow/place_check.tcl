# Global placement checks for CI

# Load the globally placed design
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures {}

# Read the project's SDC
# The SDC that the flow writes drops constraints whose objects are missing,
# so the source file is read here, and any warning from it fails.
puts "Check: constraints from $::env(SDC_FILE)"
sta::redirect_string_begin
set sdc_error [catch { read_sdc $::env(SDC_FILE) } sdc_message]
set sdc_output [sta::redirect_string_end]
if { $sdc_error } {
  lappend failures "SDC stops: $sdc_message"
}
foreach line [split $sdc_output "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    lappend failures "SDC: $line"
  }
}

# Check that every endpoint is constrained
puts "Check: constrained endpoints"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
set setup_output [sta::redirect_string_end]
foreach line [split $setup_output "\n"] {
  if { [string trim $line] != "" } {
    lappend failures "Timing setup: $line"
  }
}

# Check every macro's placement
puts "Check: macro placement"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "Macro $name is not fixed ([$inst getPlacementStatus])."
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "Macro $name lies outside the core."
  }
  if { [lsearch -exact {R0 R180 MX MY} [$inst getOrient]] < 0 } {
    lappend failures "Macro $name has orientation [$inst getOrient], which turns its M4 pins."
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "Macro $name is off the manufacturing grid."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "Macros $name and [$other getName] overlap."
    }
  }
  lappend macros $inst
}
if { [llength $macros] == 0 } {
  lappend failures "No macro found."
}
puts "Check: [llength $macros] macros"

# Check every supply pin
# Cells that placement inserts join their supply nets only in the final
# stage, so the stored global connection rules are applied here first. A pin
# that no rule covers then fails.
puts "Check: supply connections"
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type || ![$net isSpecial] } {
      incr unconnected
      if { $unconnected <= 20 } {
        lappend failures "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
      }
    }
  }
}
if { $unconnected > 20 } {
  lappend failures "[expr { $unconnected - 20 }] more supply pins are not on a supply net."
}

# Check that the grid reaches the macros
# Standard cells are not legalized yet, so only the grid and the fixed
# macros are traced.
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type != "POWER" && $type != "GROUND" } {
    continue
  }
  sta::redirect_string_begin
  set grid_error [catch { check_power_grid -floorplanning -net [$net getName] } grid_message]
  set grid_output [sta::redirect_string_end]
  set lines [split [string trim $grid_output] "\n"]
  foreach line [lrange $lines 0 9] {
    puts $line
  }
  if { [llength $lines] > 10 } {
    puts "([expr { [llength $lines] - 10 }] more lines)"
  }
  if { $grid_error || !$grid_message } {
    lappend failures "Grid of [$net getName] is not connected: $grid_message"
  }
}

# Report the result
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  utl::error FLW 931 "[llength $failures] global placement checks failed."
}
puts "Check: all global placement checks passed"
