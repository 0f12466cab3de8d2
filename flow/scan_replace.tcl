# Scan flop replacement

# Find the instance paths of the excluded modules
# The synthesized netlist keeps one module per unit, so the paths come from
# its instantiations. Every cell below such a path stays a plain flop.
proc scan_module_paths { netlist top module_names } {
  set file [open $netlist r]
  set text [read $file]
  close $file

  set modules {}
  foreach {match name} [regexp -all -inline -line {^module\s+\\?(\S+)\s*\(} $text] {
    lappend modules $name
  }

  set children {}
  set current ""
  foreach line [split $text "\n"] {
    if { [regexp {^module\s+\\?(\S+)\s*\(} $line match name] } {
      set current $name
      continue
    }
    if { [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line match cell instance] } {
      if { [lsearch -exact $modules $cell] >= 0 } {
        dict lappend children $current [list $cell $instance]
      }
    }
  }

  set paths {}
  set stack [list [list $top ""]]
  while { [llength $stack] > 0 } {
    lassign [lindex $stack end] module prefix
    set stack [lrange $stack 0 end-1]
    if { ![dict exists $children $module] } {
      continue
    }
    foreach child [dict get $children $module] {
      lassign $child cell instance
      set path "$prefix$instance"
      set base [lindex [split $cell "$"] 0]
      if { [lsearch -exact $module_names $base] >= 0 } {
        lappend paths $path
      } else {
        lappend stack [list $cell "$path/"]
      }
    }
  }
  return $paths
}

# Collect the excluded paths
set block [ord::get_db_block]
set db [ord::get_db]
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set excluded_paths [scan_module_paths $netlist $::env(DESIGN_NAME) $::env(SCAN_EXCLUDE_MODULES)]
if { [llength $excluded_paths] == 0 } {
  utl::error FLW 901 "No instance of $::env(SCAN_EXCLUDE_MODULES) found in $netlist."
}
puts "Scan: [llength $excluded_paths] instances kept out of scan: [join $excluded_paths {, }]"

# Find the scan enable
set scan_enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $scan_enable_port == "NULL" } {
  utl::error FLW 902 "Scan enable port $::env(SCAN_ENABLE_PORT) not found."
}
set scan_enable_net [$scan_enable_port getNet]

# Swap each plain flop for its scan twin
set swapped 0
set kept {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name match drive vt] } {
    if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }

  # Keep synchronizer flops plain
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  set excluded 0
  foreach path $excluded_paths {
    if { [string first "[string map {\\ ""} $path]/" $plain_name] == 0 } {
      set excluded 1
      break
    }
  }
  if { $excluded } {
    lappend kept $plain_name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 903 "No scan flop SDFHx${drive}_ASAP7_75t_$vt for $name."
  }

  # Rebuild the instance on the scan master
  # dbInst swapMaster refuses masters with more pins, so the flop is
  # destroyed and created again under its own name.
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

# Report the result
if { [llength $kept] == 0 } {
  utl::error FLW 904 "No synchronizer flop found below [join $excluded_paths {, }]."
}
puts "Scan: $swapped flops swapped for SDFH, [llength $kept] synchronizer flops kept plain"
foreach name $kept {
  puts "Scan: kept plain $name"
}
foreach name $others {
  utl::warn FLW 905 "Sequential cell without a scan twin: $name"
}
