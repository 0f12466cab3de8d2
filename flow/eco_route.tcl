# ECO detailed routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_2_eco_repaired.odb 7_2_eco_repaired.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Join wire pieces that meet on a pin of their net
# The detailed router cuts each wire at the edges of its worker boxes and
# joins the pieces again afterwards, except where the cut lies on a pin of
# the net. It writes such a cut as two pieces, one of them ending there
# without extension. In its first rounds on the repaired design it reuses
# those box edges, reads that end as the pin's connection and stops with
# DRT-1231 when every access point of the pin lies in the box on the other
# side. Route4's layout holds 16 such ends, two of which stopped the first
# two routing attempts of release 1.1. Both pieces are written as one here,
# which leaves the metal as it was.
set gcell_grid [$block getGCellGrid]
foreach coordinate [$gcell_grid getGridX] {
  set gcell_line(x,$coordinate) 1
}
foreach coordinate [$gcell_grid getGridY] {
  set gcell_line(y,$coordinate) 1
}
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
set joined_nets 0
set joined_cuts 0
set unrouted_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [$net isSpecial] } {
    continue
  }

  # Skip wires without a point on a gcell line
  # No track of this floorplan falls on a gcell line, so such a point is
  # nearly always a cut.
  set cut_found 0
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      if { [info exists gcell_line(x,$x)] || [info exists gcell_line(y,$y)] } {
        set cut_found 1
        break
      }
    }
  }
  if { !$cut_found } {
    continue
  }

  # Read the wire as paths
  # A path has a layer, a wire type, a rule, points {x y ext}, with ext -1
  # for the default extension, and the vias and patches that follow them.
  array unset path
  set count 0
  set plain 1
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_PATH } {
      incr count
      set path($count,layer) [$decoder getLayer]
      set path($count,type) [$decoder getWireType]
      set path($count,rule) NULL
      set path($count,points) {}
      set path($count,tail) {}
    } elseif { $op == $odb::dbWireDecoder_RULE } {
      set path($count,rule) [$decoder getRule]
    } elseif { $op == $odb::dbWireDecoder_POINT } {
      lappend path($count,points) [concat [$decoder getPoint] -1]
    } elseif { $op == $odb::dbWireDecoder_POINT_EXT } {
      lappend path($count,points) [$decoder getPoint_ext]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      lappend path($count,tail) [list tech_via [$decoder getTechVia]]
    } elseif { $op == $odb::dbWireDecoder_VIA } {
      lappend path($count,tail) [list block_via [$decoder getVia]]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      # Patch offsets come from the wire's data, since getRect returns them
      # through arguments that Tcl cannot pass.
      set entry [$decoder getJunctionId]
      set offsets {}
      for { set k 0 } { $k < 4 } { incr k } {
        lappend offsets [$wire getData [expr { $entry + $k }]]
      }
      lappend path($count,tail) [concat rect $offsets]
    } else {
      set plain 0
      break
    }
  }
  if { !$plain } {
    puts "ECO: wire of [$net getName] left as it is, it has junctions or terminals"
    continue
  }

  # Note the paths at each point, on every layer that they reach
  array unset touching
  for { set i 1 } { $i <= $count } { incr i } {
    set layers [list [$path($i,layer) getName]]
    foreach item $path($i,tail) {
      if { [lindex $item 0] ne "rect" } {
        set via [lindex $item 1]
        lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      }
    }
    foreach point $path($i,points) {
      foreach layer [lsort -unique $layers] {
        lappend touching($layer,[lindex $point 0],[lindex $point 1]) $i
      }
    }
  }

  # Find the cuts
  # A cut is a point on a gcell line where two straight pieces of one track
  # meet end to end, with nothing else of the net there.
  set dropped {}
  foreach key [lsort [array names touching]] {
    lassign [split $key ,] layer x y
    if { [llength $touching($key)] != 2 } {
      continue
    }
    lassign $touching($key) first second
    if { [llength $path($first,points)] != 2 || [llength $path($second,points)] != 2
      || [llength $path($first,tail)] || [llength $path($second,tail)]
      || $path($first,type) ne $path($second,type) || $path($first,rule) ne $path($second,rule)
      || $first == $second } {
      continue
    }
    set vertical {}
    foreach i [list $first $second] {
      lassign $path($i,points) begin end
      lappend vertical [expr { [lindex $begin 0] == [lindex $end 0] }]
    }
    if { [lindex $vertical 0] != [lindex $vertical 1]
      || ([lindex $vertical 0] ? ![info exists gcell_line(y,$y)] : ![info exists gcell_line(x,$x)]) } {
      continue
    }

    # Keep a cut where a piece ends without extension
    # Only such an end is read as a pin connection.
    set half_width [expr { [$path($first,layer) getWidth] / 2 }]
    set far {}
    set reach {}
    set length {}
    set truncated 0
    foreach i [list $first $second] {
      foreach point $path($i,points) {
        lassign $point point_x point_y ext
        if { $point_x == $x && $point_y == $y } {
          lappend reach [expr { $ext < 0 ? $half_width : $ext }]
          set truncated [expr { $truncated || $ext == 0 }]
        } else {
          lappend far $point
          lappend length [expr { abs($point_x - $x) + abs($point_y - $y) + ($ext < 0 ? $half_width : $ext) }]
        }
      }
    }
    if { !$truncated } {
      continue
    }

    # Keep a cut over a pin shape of the net
    set on_pin 0
    foreach iterm [$net getITerms] {
      set transform [[$iterm getInst] getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer } {
            continue
          }
          set low [odb::new_Point [$box xMin] [$box yMin]]
          set high [odb::new_Point [$box xMax] [$box yMax]]
          $transform apply $low
          $transform apply $high
          if { min([$low getX], [$high getX]) <= $x && $x <= max([$low getX], [$high getX])
            && min([$low getY], [$high getY]) <= $y && $y <= max([$low getY], [$high getY]) } {
            set on_pin 1
          }
        }
      }
    }
    if { !$on_pin } {
      continue
    }

    # Join the second piece into the first
    # Each piece's extension at the cut must end within the other piece, or
    # the joined piece would cover less metal than the two. Such a net is
    # routed again from its guide instead.
    if { [lindex $reach 0] > [lindex $length 1] || [lindex $reach 1] > [lindex $length 0] } {
      puts "ECO: [$net getName] routed again, its pieces at ($x, $y) cannot be joined"
      set dropped apart
      break
    }
    set path($first,points) [lsort -integer -index [lindex $vertical 0] $far]
    lappend dropped $second
    incr joined_cuts
    foreach other [array names touching] {
      set touching($other) [lmap i $touching($other) { expr { $i == $second ? $first : $i } }]
    }
  }
  if { $dropped eq "apart" } {
    odb::dbWire_destroy $wire
    incr unrouted_nets
    continue
  }
  if { [llength $dropped] == 0 } {
    continue
  }
  incr joined_nets

  # Write the wire again, a path at a time as the router writes it
  $encoder begin $wire
  for { set i 1 } { $i <= $count } { incr i } {
    if { $i in $dropped } {
      continue
    }
    if { $path($i,rule) ne "NULL" } {
      $encoder newPath $path($i,layer) $path($i,type) $path($i,rule)
    } else {
      $encoder newPath $path($i,layer) $path($i,type)
    }
    foreach point $path($i,points) {
      lassign $point x y ext
      if { $ext < 0 } {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $ext
      }
    }
    foreach item $path($i,tail) {
      switch [lindex $item 0] {
        tech_via { $encoder addTechVia [lindex $item 1] }
        block_via { $encoder addVia [lindex $item 1] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
      }
    }
  }
  $encoder end
}
puts "ECO: $joined_cuts wire pieces joined over pins of $joined_nets nets, $unrouted_nets nets to route again"

# Route the unrouted nets
# The router keeps every net that still has its wires in its first rounds,
# and then clears markers as usual. Three Metal Spacing markers at the pins
# of the bank 1 line buffer SRAMs have stood from the sixth round to the
# last in route3 and in the ECO (runs/route3_eco.rst), so the rounds end at
# ECO_ROUTE_END_ITERATION.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)

# Fill and write
filler_placement $::env(FILL_CELLS)
global_connect
source $::env(FENCE_TCL)
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Report the result on fresh parasitics
source $::env(ECO_LIB_TCL)
eco_extract after
eco_read_spef after
set after [eco_report after]
eco_compare [eco_load_figures before] $after \
  "ECO figures: before on eco_before.spef, after the buffer repair on eco_after.spef"
