# Clock gate placement

set block [ord::get_db_block]

# Move each clock gate to the middle of its registers
# Global placement leaves a gate beside its enable logic, up to tens of
# microns from the registers that it clocks, and the tree builder then drives
# a long gated net from there. With the gate in the middle of its registers,
# the branch below it is a short local tree and the builder balances the
# gates against the free registers as sinks of one level.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  set box [$inst getBBox]
  $inst setLocation [expr {$sum_x / $count - [$box getDX] / 2}] [expr {$sum_y / $count - [$box getDY] / 2}]
  incr moved
}
puts "Clock: $moved clock gates moved to the middle of their registers"

# Give the clock gates the SLVT flavour
# The tree's buffers are SLVT too (CTS_ARGS). With LVT throughout, clk
# reached its sinks in 319 to 385 ps at placement, over the 350 ps cap; the
# few hundred clock cells add little to the SLVT share.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {^(ICG.*)_ASAP7_75t_L$} $name {\1_ASAP7_75t_SL} twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
  }
}
puts "Clock: $swapped clock gates swapped to SLVT"

# Legalize with the fence in place
source [file join [file dirname $::env(FENCE_TCL)] place_legalize.tcl]
detailed_placement
