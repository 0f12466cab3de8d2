# Abstract LEF of the routed block

source [file join [file dirname [info script]] views_lib.tcl]

proc lef_um {value} {
  return [format %.4f [expr {double($value) / $::lef_dbu}]]
}

proc lef_box {box} {
  return "[lef_um [$box xMin]] [lef_um [$box yMin]] [lef_um [$box xMax]] [lef_um [$box yMax]]"
}

if {[catch {
  set raw [views_setting VIEWS_RAW_LEF]
  set shapes_file [views_setting VIEWS_SHAPES]
  set band_um [views_setting VIEWS_EDGE_BAND_UM]
  read_db [views_readable [views_setting VIEWS_ODB]]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::lef_dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Let the tool write its abstract
  # With -bloat_occupied_layers every layer that holds a shape is covered
  # whole, pins included, and the default bloat leaves gaps between shapes.
  # The project's script rewrites the obstructions from the shapes below.
  file mkdir [file dirname $raw]
  write_abstract_lef -bloat_occupied_layers $raw
  puts "views: wrote $raw"

  # List the routing layers
  set output [open $shapes_file w]
  puts $output "die [lef_box $die]"
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $output "layer [$layer getName] [lef_um [$layer getPitch]] [lef_um [$layer getWidth]] [lef_um [$layer getSpacing]]"
    }
  }

  # List the pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $output "pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [lef_box $box]"
      }
    }
  }

  # List the wires near the edges
  set band [expr {round($band_um * $::lef_dbu)}]
  set inner_x0 [expr {[$die xMin] + $band}]
  set inner_y0 [expr {[$die yMin] + $band}]
  set inner_x1 [expr {[$die xMax] - $band}]
  set inner_y1 [expr {[$die yMax] - $band}]
  set decoded 0
  set near 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr decoded
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape xMin] >= $inner_x0 && [$shape yMin] >= $inner_y0 && [$shape xMax] <= $inner_x1 && [$shape yMax] <= $inner_y1} {
          continue
        }

        # Take a via's outline on both of its metal layers
        set layers [list [$shape getTechLayer]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        }
        foreach layer $layers {
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            puts $output "wire [$net getName] [$layer getName] [lef_um [$shape xMin]] [lef_um [$shape yMin]] [lef_um [$shape xMax]] [lef_um [$shape yMax]]"
            incr near
          }
        }
      }
    }
  }

  # List the supply straps by layer
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [$sbox getTechLayer]
        puts $output "strap [$net getName] [$layer getName] [lef_um [$sbox xMin]] [lef_um [$sbox yMin]] [lef_um [$sbox xMax]] [lef_um [$sbox yMax]]"
      }
    }
  }
  close $output
  puts "views: $decoded routed nets decoded, $near of their shapes lie within $band_um um of the edge"
} message]} {
  puts "views: FAIL, $message"
  exit 1
}
exit 0
