Floorplan, pins, fence and power grid
=====================================

Sabah-LSU is built as one flat, near-square hard macro. Data flows from the
issue port on the west edge through the middle band to the writeback port on
the east edge, the L1 loop runs along the south edge, and the control units
sit in the north band. Four scripts build this in the floorplan stage of the
flow, and each finds its objects by query: macros by master and hierarchical
name, staging cells by their instance path, and ports by their name prefix.

.. list-table::
   :header-rows: 1

   * - script
     - flow hook
     - what it builds
   * - ``flow/floorplan.tcl``
     - ``FOOTPRINT_TCL``
     - outline, macro placement, row cuts, channel blockages, fence box
   * - ``flow/pins.tcl``
     - ``IO_CONSTRAINTS``
     - every port, by interface and side
   * - ``flow/fence.tcl``
     - ``POST_MACRO_PLACE_TCL``, ``PRE_DETAIL_PLACE_TCL``
     - the staging fence and its group
   * - ``flow/pdn.tcl``
     - ``PDN_TCL``
     - the power grid

``scripts/check_layout.tcl`` holds a placed database and the flow's settings
to the targets below (see `Layout check`_).

Die size
--------

The core is sized from the synthesized netlist, not from a fixed outline.
``floorplan.tcl`` adds the area of every standard cell and every macro, and
divides the sum by the start utilization of 52%, so the macros count as the
sign-off figure counts them. Each flop is counted at the area of the scan
flop that replaces it right after the floorplan (SDFHx1 takes 0.3645 um2
against 0.2916 um2 for DFFHQNx1), so the 52% holds for the scan netlist.
The core is made square to the nearest row (0.27 um) and then widened to the
next site (0.054 um) until it holds that area. A margin of 2.16 um surrounds
it, which is a whole number of rows, sites and M4 and M5 tracks.

The five ``fakeram7_64x256`` macros take 33.25 x 46.8 um each and the
``fakeregfile_128x64`` takes 8.36 x 33.6 um, 8,061 um2 in all.

.. list-table::
   :header-rows: 1

   * - netlist
     - cell area with scan flops (um2)
     - core (um)
     - die (um)
   * - plan estimate (7,500 um2 and 11,400 flops)
     - 8,331
     - 177.4 x 177.7
     - 181.8 x 182.0
   * - first synthesis, ``LANES`` = 16
     - 16,254
     - 216.2 x 216.3
     - 220.5 x 220.6
   * - trial synthesis, ``LANES`` = 8
     - 8,759
     - 179.9 x 179.8
     - 184.2 x 184.1

The outline follows each new synthesis until RTL freeze, when it is fixed.

Bands and macros
----------------

The line buffer band holds two columns of two SRAMs, bank 0 above bank 1,
with the low halves in the left column and the high halves in the right one.
The left column is mirrored (MY), so the pins of both columns face a channel
of 24 um between them. The band is two macros and two halos tall, 97.6 um.
The height that remains is shared between the south strip and the north band
in the ratio 28 to 50 of the plan's outline.

.. list-table::
   :header-rows: 1

   * - band
     - height at the plan's estimate
     - contents
   * - north band
     - 51.3 um
     - sort network and allocator (north-west), lane map SRAM, return
       sequencer above the channel, configuration (north-east), writeback
       register (north-east)
   * - line buffer band
     - 97.6 um
     - intake and address units (west), line buffer columns and channel,
       rotate strip, staging fence (east)
   * - south strip
     - 28.7 um
     - request queue and L1 address register (south-west), L1 response
       register (under the channel), store line assembly (south-east)

Across the band, from the east edge, there are a channel of 2.7 um, the
staging fence, a rotate strip of 11 um, the right column with its 2 um halo,
the channel, and the left column with its halo. The intake band takes what
is left on the west, 33.5 um at the plan's estimate. The script stops
with an error if that falls under 30 um or the south strip under 20 um.

The lane map SRAM stands flush with the north edge above the right column,
unmirrored, so its pins face west onto the return sequencer above the
channel's north mouth and the allocator beyond it. The request queue stands
flush with the west and south edges and is mirrored, so its pins face east
onto the queue logic. Rows left between a macro and the core edge would be
too short for taps, so no such gap is left.

Every macro's origin is a multiple of the M4 pitch (0.048 um), which puts
each of its M4 pins on a track, and its x origin is on the site grid.
Placement keeps out of each macro's blocked edges by 2 um. Its pin edge
keeps a gap of 1.08 um, so that the cell rails stop short of the macro while
the SRAM input flops and hold buffers still sit beside the pins. The script
cuts the rows itself to give these per-edge keep-outs, so the flow's uniform
row halo (``MACRO_ROWS_HALO_X`` and ``_Y``) must stay at 0.

Soft placement blockages cover the channel's two mouths, 5 um into the
channel and over the halo rows in front of it. Global placement then leaves
the mouths free for the routes into the channel, while repair buffers may
still be placed there.

Channel width
-------------

Each SRAM input needs about five hold buffers at the fast corner, and they
sit in the channel next to the pins together with the flops that feed the
macros and take their data. The channel's rows are 21.84 um wide after the
two pin gaps.

.. list-table::
   :header-rows: 1

   * - contents
     - count
     - area (um2)
   * - hold buffers (BUFx2), five for each of 4 x 264 SRAM inputs
     - 5,280
     - 385
   * - fill register and three read hold registers, scan flops
     - 2,048
     - 747
   * - bank address and control flops
     - about 16
     - 6
   * - total in 21.84 x 93.6 um of rows
     -
     - 1,138 (56%)

Staging fence
-------------

``lsu_staging`` (instance ``u_staging``) is held in one exclusive region on
the east side of the line buffer band, centred on it and 92 um tall. Its
width keeps the staging cells, counted with scan flops, at half of its area,
and it is never narrower than 28 um. With the plan's 1,430 um2 and 2,900
flops that is 35.7 x 92.1 um. The plan's 28 um held the cells before scan
at 56%, which left too little room: at 66%, after repair had grown the
cells, the detailed placer could not legalize the fence. The first
synthesis at 16 lanes has 2,795 um2 of staging cells and would need a fence
60.8 um wide, more than the 54 um allowed below, so ``floorplan.tcl`` stops
with an error for it.

The detailed placer keeps every cell that is not in a group out of every
region, whatever the region's type, so clock and repair buffers, which join
no group, would always be pushed out of the fence. Two measures keep them
close to the cells that they drive.

* Before detailed placement, ``fence.tcl`` runs again. It adds to the group
  the cells that timing repair has created inside ``u_staging`` since, and
  it adopts every buffer and inverter whose centre lies inside the fence.
  These are then legalized in the fence.
* The clock tree and later repairs legalize their buffers before any hook
  can run. For them a channel of 50 sites (2.7 um) runs between the fence
  and the east edge, wide enough for the largest buffer, and the rotate
  strip lies on its west. The detailed placer searches 27 um by default, so
  the fence may be at most 54 um wide, and the script stops with an error
  beyond that.

The region is a single box, because the placement optimizer moves group
cells anywhere inside a region's bounding box, gaps between boxes included.
The fence therefore fills the east edge of the line buffer band, and the
writeback pins and register sit above it in the north-east corner. The
fence's bounding box joins the limits at RTL freeze.

Pins
----

Every port is placed by its name prefix, bus bits in index order along the
edge. Each side uses two layers, and the pins of an interface are shared
between them in proportion to their track counts and spread evenly over
each layer's tracks. Pins are 0.24 um long and as wide as the layer's
minimum width. The shares of tracks below are for the plan's estimate, and
they fall as the core grows.

.. list-table::
   :header-rows: 1

   * - side
     - layers
     - ports and span
     - pins
     - tracks used
   * - west
     - M4, M6
     - ``iss_*``, from the request queue's halo to 10 um above the line
       buffer band, control at the north end, then each lane's offset and
       store data together
     - 1,096
     - 30% of each layer
   * - east
     - M4, M6
     - ``wb_*``, from the line buffer band to the north edge
     - 547
     - 31%
   * - south
     - M5, M7
     - ``l1_req_valid``, ``ready``, ``write``, ``id`` and ``addr`` in the
       south-west, ``l1_rsp_*`` between the centres of the two columns,
       ``l1_req_be`` and ``l1_req_data`` in the south-east
     - 52, 521, 576
     - 5%, 25%, 26%
   * - north
     - M5, M7
     - ``clk`` at the middle of the edge, ``rst_n`` 2 um west of it,
       ``scan_*`` in the north-west, ``hclk`` and ``ahb_*`` in the north-east
     - 123
     - under 5%

Signals route on M1 to M7 (``MAX_ROUTING_LAYER`` is M7), and M8 and M9 carry
only the power mesh.

Power grid
----------

The grid runs from the cell rails up to an M8 and M9 mesh, and the M9 straps
are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - cell rails, on every row
     - 0.018
     - 0.54
     - 0
   * - M5
     - straps over cells and macros
     - 0.12
     - 5.4
     - 0.3
   * - M5
     - straps of the SRAM grid, over each macro only
     - 0.12
     - 2.16
     - 0.3
   * - M6
     - straps
     - 0.288
     - 5.4
     - 0.513
   * - M7
     - straps
     - 0.544
     - 10.8
     - 2.0
   * - M8
     - mesh
     - 1.6
     - 21.6
     - 2.0
   * - M9
     - mesh and supply pins
     - 1.6
     - 21.6
     - 2.0

Each pitch holds one VDD and one VSS strap. The rails meet the M5 straps
through stacked vias, and the macros' M4 supply rails meet the M5 straps of
the SRAM grid, which in turn meet M6. The via arrays between M6 and M7 are
given a cut pitch of 0.078 um and those between M8 and M9 a cut pitch of
0.114 um, because the default arrays break the deck's cut spacing there.

The platform gives M8 and M9 no resistance, so the flow's own drop analysis
stops (PSM-0021) unless the report stage sets them first, at the extraction
rules' 8.4e-3 and 8.9e-3 ohm/um.

IR drop budget
--------------

The limit is 3% of the supply on each rail. Because the block is placed ten
times on the application processor, the drop from the bumps through the
package and the chip's grid to the block's M9 pins adds to the block's own.
The budget gives the block 1.5% from its M9 pins to the cell rails, at the
workload's power with 2 mW for each SRAM, and leaves 1.5% to the chip.
Sign-off measures the block alone, fed at its M9 pins, and holds it to the
full 3%, so the 1.5% is the design target that leaves the chip its share.

The grid was analysed on the placed trial at 8 lanes, before the clock
tree, with the flow's drop analysis fed at every M9 strap, a toggle rate of
0.2 and the typical corner at 0.7 V. The SRAMs drew their Liberty power,
2.8 to 5.5 mW each, which is above the 2 mW of the specification. These
figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - total power
     - 46.4 mW
     - 46.4 mW
   * - median drop
     - 1.7 mV (0.24%)
     -
   * - drop at the 99.9th percentile of cell pins
     - 6.0 mV (0.85%)
     -
   * - worst drop
     - 20.1 mV (2.87%)
     - 23.4 mV (3.34%)

The worst points are clock gates that drive a whole 512-bit register, which
carry that register's clock power alone until the clock tree splits the
load, and the request queue (10.6 mV, 1.5%), whose Liberty power of 5.5 mW
is nearly three times the specification's. Away from these and their
neighbours the drop stays under 1%. The drop must be analysed again once the clock tree is built, and
the clock gates' neighbourhood is the first place to look if it misses.

Layout check
------------

``scripts/check_layout.tcl`` reads a placed database in OpenROAD together
with the floorplan database, the synthesized netlist, the flow configuration
and the limits, and prints one line for each item with PASS or FAIL and its
figure. It exits with 1 on any FAIL and on anything that it cannot read. Run
it from the repository root:

.. code-block:: sh

   openroad -no_init -exit scripts/check_layout.tcl

By default it reads ``3_place.odb``, ``2_1_floorplan.odb`` and
``1_2_yosys.v`` from ``build/flow/results/asap7/sabah_lsu/base``. Set
``LAYOUT_ODB`` to judge another database, such as the globally placed
``3_3_place_gp.odb``, and ``RESULTS_DIR`` for another variant.
``FLOW_HOME`` must be set, because the flow's own make evaluates
``MAX_ROUTING_LAYER``.

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - ``utilization_at_floorplan``
     - cells, taps and macros over the core of the floorplan database,
       52% within 2 points
   * - ``outline_near_square``
     - die aspect ratio from 0.95 to 1.05
   * - ``macro_count``, ``macros_inside_core``, ``macros_fixed``,
       ``macros_not_overlapping``
     - six macros, each found by name, fixed, inside the core, none
       overlapping
   * - ``macro_orientation``
     - left column and request queue MY, right column and lane map R0
   * - ``line_buffer_columns``
     - bank 0 abutting bank 1 from above in each column, channel of 24 um
       within 0.06 um
   * - ``macros_flush_with_core``
     - lane map and request queue within a row of their core edges
   * - ``macro_pins_on_track``
     - every macro signal pin centred on an M4 track
   * - ``macro_halos``
     - no row within 2 um of a blocked macro edge, and once placement is
       legal, no cell
   * - ``port_prefixes``, ``pin_sides``, ``pin_layers``
     - every port has a side by its prefix, lies on that side, and uses
       M4 or M6 (west, east) or M5 or M7 (north, south)
   * - ``clock_pin_middle``
     - ``clk`` within 2 um of the middle of the north edge
   * - ``l1_pin_groups``
     - L1 request address and control west of the line buffer, responses
       between its columns, write data and byte enables east of its middle
   * - ``max_routing_layer``, ``signal_layers``
     - the flow's ``MAX_ROUTING_LAYER`` is the limits' top layer (M7), and
       no signal pin or wire lies above it
   * - ``supply_pins``
     - VDD and VSS pins on the limits' top supply layer (M9) only
   * - ``staging_fence_box``
     - one box, 92 um tall within 0.3 um, at least 27.9 um wide, within
       3 um of the east edge
   * - ``staging_fence_cells``
     - every ``u_staging`` cell in the group and in the box, other members
       only buffers and inverters, cells at most 70% of the box. Before
       legalization, at least 95% of them in the group and at most 1% of the
       members outside.
   * - ``scan_chains``, ``synchronizers_found``
     - 16 chains, each from ``scan_in[n]`` to ``scan_out[n]``, on one clock,
       with no flop of an ``lsu_sync`` instance, and those flops found in
       the netlist

``tests/check_layout_bad.sh`` shows that the check fails on bad input. From
the placed database it builds six broken copies under
``build/check_layout_bad`` (a moved SRAM, a turned SRAM, an issue pin on the
east edge, a staging cell outside its fence, a chain flop on the fabric
clock, and a chain flop inside a synchronizer) and expects the check to exit
with 1 and fail the matching item on each, after that item passed on the
original.

On the placed trial at 8 lanes, all 23 items passed. The fence came out at
29.2 x 92.1 um, 2.7 um from the east edge, holding all 11,093 staging cells
and 252 adopted buffers at 53% of its area, and the check of taps in the
early sign-off run passed on the same database. The check failed each of
the six broken copies on the matching item.
