# Pin placement by interface

set ::pins_block [ord::get_db_block]
set ::pins_dbu [$::pins_block getDbUnitsPerMicron]
set ::pins_length 0.24

proc pins_um {dbu} {
  return [expr {double($dbu) / $::pins_dbu}]
}

# Collect the ports of one interface
# Bus bits are sorted by index, so that lane order runs along the edge.
proc pins_match {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::pins_block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend matched $name
      }
    }
    if {[llength $matched] == 0} {
      utl::error FLW 10 "No port matches $pattern."
    }
    foreach name [lsort -dictionary $matched] {
      lappend names $name
    }
  }
  return $names
}

# Find the track coordinates of a layer across an edge
proc pins_tracks {layer_name side low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$::pins_block findTrackGrid $layer]
  if {$side eq "west" || $side eq "east"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set tracks {}
  foreach coordinate $coordinates {
    set microns [pins_um $coordinate]
    if {$microns >= $low && $microns <= $high} {
      lappend tracks $microns
    }
  }
  return $tracks
}

# Spread one interface over a span of an edge
# Pins alternate between the side's two layers in proportion to their track
# counts, and each layer's pins are spread evenly over that layer's tracks.
proc pins_place {names side low high} {
  if {$side eq "west" || $side eq "east"} {
    set layers {M4 M6}
  } else {
    set layers {M5 M7}
  }
  set tracks_a [pins_tracks [lindex $layers 0] $side $low $high]
  set tracks_b [pins_tracks [lindex $layers 1] $side $low $high]
  set share_a [expr {double([llength $tracks_a]) / ([llength $tracks_a] + [llength $tracks_b])}]
  set names_a {}
  set names_b {}
  set credit 0.0
  foreach name $names {
    set credit [expr {$credit + $share_a}]
    if {$credit >= 0.5} {
      lappend names_a $name
      set credit [expr {$credit - 1.0}]
    } else {
      lappend names_b $name
    }
  }
  set die [$::pins_block getDieArea]
  foreach layer $layers layer_names [list $names_a $names_b] tracks [list $tracks_a $tracks_b] {
    set count [llength $layer_names]
    if {$count == 0} {
      continue
    }
    set track_count [llength $tracks]
    if {$count * 2 > $track_count} {
      utl::error FLW 11 "$count pins need more than half of the $track_count $layer tracks on the $side edge."
    }
    set width [expr {[pins_um [[[ord::get_db_tech] findLayer $layer] getWidth]]}]
    set index 0
    foreach name $layer_names {
      set track [lindex $tracks [expr {int(($index + 0.5) * $track_count / $count)}]]
      switch $side {
        west {
          set location [list [expr {[pins_um [$die xMin]] + $::pins_length / 2}] $track]
          set size [list $::pins_length $width]
        }
        east {
          set location [list [expr {[pins_um [$die xMax]] - $::pins_length / 2}] $track]
          set size [list $::pins_length $width]
        }
        south {
          set location [list $track [expr {[pins_um [$die yMin]] + $::pins_length / 2}]]
          set size [list $width $::pins_length]
        }
        north {
          set location [list $track [expr {[pins_um [$die yMax]] - $::pins_length / 2}]]
          set size [list $width $::pins_length]
        }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      incr index
    }
    puts [format "Pins: %4d on %s %s, %.1f to %.1f um, %.0f%% of its tracks" \
      $count $side $layer $low $high [expr {100.0 * $count / $track_count}]]
  }
}

# Read the bands from the macros
# The line buffer's columns and band come from its four SRAMs.
set line_buffer {}
set queue ""
foreach inst [$::pins_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeregfile_128x64"} {
    set queue [$inst getBBox]
  }
  if {$master_name eq "fakeram7_64x256" && [string match u_line_buffer/* [$inst getName]]} {
    set box [$inst getBBox]
    lappend line_buffer [list [pins_um [$box xMin]] [pins_um [$box yMin]] [pins_um [$box xMax]] [pins_um [$box yMax]]]
  }
}
if {[llength $line_buffer] != 4 || $queue eq ""} {
  utl::error FLW 12 "The line buffer and request queue must be placed before the pins."
}
set halo 2.0
set left_column [lindex [lsort -real -index 0 $line_buffer] 0]
set right_column [lindex [lsort -real -index 0 $line_buffer] end]
set band_low [expr {[lindex [lsort -real -index 1 $line_buffer] 0 1] - $halo}]
set band_high [expr {[lindex [lsort -real -index 3 $line_buffer] end 3] + $halo}]
set left_middle [expr {([lindex $left_column 0] + [lindex $left_column 2]) / 2}]
set right_middle [expr {([lindex $right_column 0] + [lindex $right_column 2]) / 2}]
set core [$::pins_block getCoreArea]
set die [$::pins_block getDieArea]
set die_middle [expr {([pins_um [$die xMin]] + [pins_um [$die xMax]]) / 2}]
set west_edge [pins_um [$core xMin]]
set east_edge [pins_um [$core xMax]]

# Place the issue port on the west edge
# Control sits at the north end, then the lanes follow southwards, each
# lane's offset beside its store data. The span reaches 10 um into the north
# band, which keeps both layers under a third of their tracks.
set issue [pins_match {iss_valid iss_ready iss_op* iss_scale* iss_mask* iss_base*}]
for {set lane 0} {$lane < [llength [pins_match {iss_mask*}]]} {incr lane} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend issue "iss_offset\[[expr {32 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend issue "iss_data\[[expr {32 * $lane + $bit}]\]"
  }
}
if {[llength $issue] != [llength [pins_match {iss_*}]]} {
  utl::error FLW 13 "Issue pins by lane do not cover every iss_ port."
}
pins_place [lreverse $issue] west [expr {max($band_low, [pins_um [$queue yMax]] + $halo)}] [expr {$band_high + 10.0}]

# Place the writeback port on the east edge above the staging fence
# The fence fills the east edge of the line buffer band, so the writeback
# register sits in the north-east corner with its pins.
pins_place [pins_match {wb_valid wb_ready wb_store wb_mask* wb_fault* wb_data*}] east \
  [expr {$band_high + $halo}] [expr {[pins_um [$core yMax]] - 1.0}]

# Place the L1 ports on the south edge
# Request address and control in the south-west, beside the queue.
pins_place [pins_match {l1_req_valid l1_req_ready l1_req_write l1_req_id* l1_req_addr*}] south \
  [expr {[pins_um [$queue xMax]] + $halo}] [expr {[lindex $left_column 0] - $halo}]

# Place the responses under the channel, where they enter the line buffer
pins_place [pins_match {l1_rsp_valid l1_rsp_ready l1_rsp_id* l1_rsp_data*}] south $left_middle $right_middle

# Place write data and byte enables in the south-east, under the store line assembly
pins_place [pins_match {l1_req_be* l1_req_data*}] south [expr {$right_middle + 1.0}] $east_edge

# Place the clock at the middle of the north edge
pins_place {clk} north [expr {$die_middle - 0.2}] [expr {$die_middle + 0.2}]
pins_place {rst_n} north [expr {$die_middle - 3.0}] [expr {$die_middle - 1.0}]

# Place scan on the north-west and the fabric port on the north-east
pins_place [pins_match {scan_en scan_in* scan_out*}] north [expr {$west_edge + 10.0}] [expr {$die_middle - 5.0}]
pins_place [pins_match {hclk ahb_*}] north [expr {$die_middle + 5.0}] [expr {$east_edge - 5.0}]

# Check that every port is placed
foreach bterm [$::pins_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    utl::error FLW 14 "Port [$bterm getName] has no place."
  }
}
