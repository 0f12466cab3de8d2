Sabah-LSU integration
=====================

Sabah-LSU (``sabah_lsu``) is the gather-scatter load/store unit of the shader
core, delivered as one flat ASAP7 hard macro. The application processor holds
ten shader cores, so you place this macro ten times, each beside its shader's
register file and L1 data cache on the shader clock spine. This guide gives
what you need to place, power, clock, time and test those instances. What the
ports do, cycle by cycle, is specified in the interface document, *Sabah-LSU
interface*, and is not repeated here.

Every figure below names the run that produced it. The views are release
1.3's (``doc/release_1.3.rst``): the layout of the release run rel13b
(``runs/release_1.3.rst``, second run), whose ``clk`` tree is built whole
in the tree step, after its ECO stage. Its floorplan, pins and supply
straps are release 1.2's; its clock tree, cells, wires and port timing are
new.

The macro is signed off: ``signoff run --release`` on this layout ends
SIGNOFF PASS, and the project's layout report, leakage report, scan shift
and four-state pass. The clock report passes every item but the spread of
the ``clk`` taps' delays, a target of the design's own (28.5 ps against
10 ps), which the skew limit does not depend on (``runs/release_1.3.rst``).

Figures that rest on the SRAM macros' typical-only models are marked as
estimates.

Views
-----

``make views`` builds the hand-off views from the layout that ``make
signoff`` judges (``build/flow/results/asap7/sabah_lsu/base_eco``, the ECO
stage's layout) and the parasitics of its sign-off run
(``build/signoff/full/parasitics``). Set ``VIEWS_RESULTS`` and ``VIEWS_SPEF``
to take them from another run. ``make views-check`` holds the views to the
routed design (``runs/views_route2.rst`` for the check itself). On the
release run's views it passed 38 of 38 items, the Liberty views' area and
leakage among them, with the port timing of the views within 2.25 ps of
the routed design at SS and 1.82 ps at FF, and ``make views-bad`` failed
every broken case (rel13b, ``runs/release_1.3.rst``). ``make views-summary`` prints the outline, pin,
strap, clock and Liberty tables of this guide from a views folder
(``scripts/views/summarize_views.py``).

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - folder of ``build/views``
     - file
     - contents
   * - ``gds``
     - ``sabah_lsu.gds``
     - the streamed layout, as the flow wrote it
   * - ``lef``
     - ``sabah_lsu.lef``
     - outline, signal pins, supply pins and obstructions
   * - ``lib``
     - ``sabah_lsu_ss_0p63v_100c.lib``, ``sabah_lsu_ff_0p77v_0c.lib``
     - timing of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V,
       0 C), with the outline's area and the block's leakage
   * - ``netlist``
     - ``sabah_lsu.v``
     - flat Verilog of the routed design, without taps and fill
   * - ``spef``
     - ``sabah_lsu_ss.spef``, ``sabah_lsu_ff.spef``
     - sign-off's extracted parasitics (ASAP7 has one set of RC rules, so
       both files hold the same values)
   * - ``sdc``
     - ``sabah_lsu_func.sdc``, ``sabah_lsu_shift.sdc``
     - each mode's constraints with their shared files written in, as
       sign-off reads them

The SDC views still source the sign-off's SDC library (``/opt/signoff/sdc.tcl``),
which picks the register that the port budgets count from when the file is
read, so read them on the routed design or its netlist and SPEF.

The platform ships no layout for its SRAM macros, so the GDS holds
``fakeram7_64x256`` and ``fakeregfile_128x64`` as empty cells under the six
macro instances (route2, read with KLayout). You must merge their layouts
before you stream the chip.

The SPEF names flat instances and nets with a plain slash
(``u_rotate/_6320_``), as sign-off's extraction does, while a Verilog reader
keeps the slash of an escaped name escaped. To read the netlist with the
SPEF, link it in OpenROAD with the kit's LEF and rename the instances and nets
first, as ``views_match_names`` in ``scripts/views/views_lib.tcl`` does.

Outline and orientation
-----------------------

The macro is 184.086 um wide and 183.87 um tall (33,848 um2), with its origin
at the lower left corner (rel13b). Ten instances take 0.338 mm2. The LEF
gives no symmetry, so place every instance in R0. Another orientation would
move the interfaces off the edges that the shader core expects and the supply
pins off the chip's strap grid.

Pins
----

Every signal pin is 0.24 um long and as wide as its layer's minimum width,
and it touches the outline. Positions along the edge are measured from the
macro's origin (rel13b).

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - layers
     - pins
     - span along the edge (um)
   * - ``iss_*``
     - west
     - M4, M6
     - 576
     - y 37.9 to 139.0
   * - ``wb_*``
     - east
     - M4, M6
     - 275
     - y 131.4 to 180.5
   * - ``l1_req_valid``, ``l1_req_ready``, ``l1_req_write``, ``l1_req_id``,
       ``l1_req_addr``
     - south
     - M5, M7
     - 52
     - x 13.1 to 43.9
   * - ``l1_rsp_*``
     - south
     - M5, M7
     - 521
     - x 63.2 to 120.3
   * - ``l1_req_be``, ``l1_req_data``
     - south
     - M5, M7
     - 576
     - x 121.5 to 181.8
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - M5, M7
     - 33
     - x 14.2 to 85.1
   * - ``rst_n``
     - north
     - M5
     - 1
     - x 90.1
   * - ``clk``
     - north
     - M5
     - 1
     - x 92.1 (the middle of the edge)
   * - ``hclk``, ``ahb_*``
     - north
     - M5, M7
     - 88
     - x 97.8 to 176.1

Supply pins and the chip grid
-----------------------------

The supply pins are the macro's own M9 straps, 1.6 um wide, running from y
2.151 to 181.719 um. Each rail repeats every 21.6 um (rel13b).

.. list-table::
   :header-rows: 1

   * - rail
     - straps
     - left edges of the straps (um from the origin)
   * - ``VSS``
     - 9
     - 3.36 + 21.6 k, k = 0 to 8
   * - ``VDD``
     - 8
     - 14.16 + 21.6 k, k = 0 to 7

Lay the chip's M9 straps over the macro on these straps, with the same net on
each, and choose each instance's x origin so that its straps fall on the
chip's 21.6 um grid. The macro's own M8 straps lie under its M9 straps,
horizontal at the same offsets in y, and connect to them, so the chip needs
no M8 over the macro. Stop the chip's M8 straps at the macro's edge, or lay
them exactly on the macro's M8 straps.

Routing layers over the macro
-----------------------------

The macro routes its signals on M1 to M7 and its supply mesh on M8 and M9.
The LEF obstructs M1 to M7 over the whole outline, except for a notch of one
track around each signal pin, and any wire of the macro inside a notch is
obstructed as drawn. On M8 only the macro's own straps are obstructed, and on
M9 only the supply pins are drawn. Chip wires may therefore cross the macro
on M8 and M9 between those straps, and nowhere else. The tool's own abstract
(``write_abstract_lef -bloat_occupied_layers``) covers every layer whole,
pins included, so do not use it in its place (``runs/views_route2.rst``).

Clocks
------

``clk`` (1.0 GHz) enters at the middle of the north edge and ``hclk``
(400 MHz, asynchronous to ``clk``) in the north-east. The Liberty views carry
each clock's insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
on the clock pin. These figures are taken without on-chip variation and with
the clock pin driven ideally, as ``write_timing_model`` sees the block. The
clock report times the same tree with the SDC's 5% derates and the BUFx4 that
the SDC puts on each clock port.

.. list-table:: Insertion delay from the clock pin (rel13b)
   :header-rows: 1

   * - figure
     - ``clk`` SS
     - ``clk`` FF
     - ``hclk`` SS
     - ``hclk`` FF
   * - view, earliest to latest sink
     - 194.9 to 282.8 ps (fall larger)
     - 138.3 to 205.9 ps (fall larger)
     - 80.1 to 105.0 ps (fall larger)
     - 51.9 to 63.8 ps (fall larger)
   * - clock report, 5% OCV, port driven, latest arrival of each sink
     - 222.5 to 287.5 ps
     - 154.6 to 204.9 ps
     - 101.4 to 111.8 ps
     - 63.0 to 71.5 ps
   * - skew in the clock report
     - 65.0 ps
     - 50.3 ps
     - 10.5 ps
     - 8.5 ps
   * - mean arrival in the clock report
     - 261.4 ps
     - 181.1 ps
     - 105.6 ps
     - 66.4 ps
   * - mean register arrival, sign-off
     - 242.0 ps
     - 168.1 ps
     - 98.1 ps
     - 61.8 ps

The view's figures are the larger of rise and fall, and the fall values are
the larger ones for every clock. The mean register arrival at TT is
193.8 ps for ``clk`` and 74.9 ps for ``hclk`` (rel13b sign-off).

The specification allows at most 350 ps of insertion and 80 ps of skew at SS,
so that the macro's registers meet the register file and the L1 on the
spine. Both clocks of rel13b meet them, ``clk`` with 287.5 ps and 65.0 ps
and ``hclk`` with 111.8 ps and 10.5 ps, and the macro's own plan keeps
``clk`` at most 335 ps, leaving 15 ps of the cap for the shader clock
spine. The latest ``clk`` sink is a line buffer register
(``u_line_buffer/read_line[462]``), and the earliest a gated hold register
(``u_line_buffer/g_hold[1].value[65]``) at 222.5 ps. The tree step aims
each SRAM's clock 30 ps ahead of the registers' arrival
(``CLOCK_SRAM_LEAD_PS``); the earliest, the bank 1 high line buffer SRAM,
is at 224.4 ps. The tree is one flavour at each level, so it
keeps its balance from SS to FF: 50.3 ps of skew at FF. Balance the chip's
tree so that each instance's ``clk`` pin leads the register file's and the
L1's clock pins by the macro's mean register arrival, 242.0 ps at SS in
rel13b's sign-off. The port budgets below count from that mean arrival at
the macro's registers, so the macro's ports and its neighbours then share
one clock edge. Treat ``hclk`` the same way with 98.1 ps.

OpenSTA uses the view's clock tree path only while clocks are ideal. It then
moves the capturing edge at the macro's clock pin earlier by the path (by
249.6 ps in a setup check at SS in route2, whose view was read this way). Once your tree is built and clocks
are propagated, every arc of the view counts from the edge at the pin. OpenROAD's ``clock_tree_synthesis``
takes the path as the pin's insertion unless you give
``-no_insertion_delay``. Check which of the rise and fall values your tree
builder uses, since the fall values are larger (282.8 ps for the latest
``clk`` sink at SS, rel13b).

Port timing
-----------

Every port is registered at the boundary (see *Sabah-LSU interface*, section
Ports). The SDC of each mode states the budget of the logic outside the
macro, counted from the mean clock arrival at the macro's registers. An input
budget is the latest arrival after that edge, and an output budget is the
time that the outside keeps before the next edge. Minimum delays are 0 on
every port. Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output
drives 5 fF.

.. list-table:: Port budgets (constraints/sabah_lsu_ports.tcl)
   :header-rows: 1

   * - ports
     - clock
     - ``func``, each way
     - ``shift``, each way
   * - ``iss_*``
     - ``clk``
     - 400 ps
     - 4 ns
   * - ``wb_*``
     - ``clk``
     - 450 ps
     - 4 ns
   * - ``l1_req_*``, ``l1_rsp_*``
     - ``clk``
     - 500 ps
     - 4 ns
   * - ``ahb_*``, ``ahb_hresetn`` included
     - ``hclk``
     - 1,375 ps
     - 4 ns
   * - ``scan_en``
     - ``clk``
     - 400 ps, held at 0
     - 4 ns, held at 1
   * - ``scan_in[n]``, ``scan_out[n]``
     - clock of chain n
     - 400 ps
     - 4 ns
   * - ``rst_n``
     - none
     - at most 1,000 ps to the synchronizer, no hold check
     - the same

The Liberty views hold the functional mode only. ``scan_en`` is constant
there, so it has no arcs, and shift timing must be closed with the ``shift``
SDC on the netlist and SPEF. The table gives the range of the views' arcs by
interface. Setup and hold count from the clock edge at the macro's pin, so
they include the insertion above. Clock to output is read as a timer reads
the view, at 5 fF plus the output pin's own capacitance.

.. list-table:: Liberty arcs by interface (rel13b)
   :header-rows: 1

   * - ports
     - setup SS
     - hold SS
     - clock to output SS
     - setup FF
     - hold FF
     - clock to output FF
   * - ``iss_*``
     - -34 to 196 ps
     - -18 to 113 ps
     - 447 to 461 ps
     - -66 to 85 ps
     - 51 to 111 ps
     - 273 to 275 ps
   * - ``wb_*``
     - 168 to 177 ps
     - 56 to 89 ps
     - 464 to 592 ps
     - 40 to 47 ps
     - 78 to 91 ps
     - 269 to 323 ps
   * - ``l1_req_*``
     - 155 to 170 ps
     - 112 to 124 ps
     - 431 to 670 ps
     - 53 to 73 ps
     - 99 to 107 ps
     - 255 to 352 ps
   * - ``l1_rsp_*``
     - -86 to 115 ps
     - -59 to 129 ps
     - 502 to 517 ps
     - -88 to 10 ps
     - 39 to 116 ps
     - 289 to 290 ps
   * - ``ahb_*``
     - 211 to 667 ps
     - -264 to -40 ps
     - 310 to 470 ps
     - 95 to 338 ps
     - -100 to 3 ps
     - 166 to 232 ps

``write_timing_model`` sets the SDC's derates aside, so the views carry no
on-chip variation. On the ports that the view check times, the block's own 5%
derates add 17 to 31 ps to setup, hold and clock to output on ``clk`` and 12
to 38 ps on ``hclk`` at SS (rel13b, ``make views-check``). Keep that
margin at the chip, or derate the views' arcs there. Every port is
registered, so no arc of the views passes through an SRAM, but the macro's
internal timing around the SRAMs rests on their typical-only models with a
10% derate, and is an estimate.

Resets
------

The macro has two resets, one for each clock domain, and both clocks must run
while either is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - reset
     - kind
     - what it does alone
   * - ``rst_n``
     - core reset, active low, asynchronous to ``clk``, both edges
       synchronized by a two-flop synchronizer on ``clk``
     - Drops every half-warp in flight, frees every slot and staging entry,
       empties the reuse window and clears the event counters. Core traffic
       resumes once the fabric side has sent the configuration again.
   * - ``ahb_hresetn``
     - AHB bus reset, active low, synchronous to ``hclk``, no synchronizer
     - Returns the AHB registers to their reset values and sends them to the
       core when it ends. Core traffic continues meanwhile on the last
       configuration received.

Hold ``rst_n`` low for at least four ``clk`` cycles. The L1 data cache must
share ``rst_n`` with the macro, because it has to drop the macro's
outstanding requests and responses while ``rst_n`` is low. Drive
``ahb_hresetn`` from the AHB fabric's own reset, so that the slave leaves
reset on the same ``hclk`` edge as the masters. The edge-by-edge behaviour of
both resets is in *Sabah-LSU interface*, sections Resets and L1 contract.

Scan
----

The macro holds 16 scan chains, from ``scan_in[n]`` to ``scan_out[n]``. Hook
each pair to your test controller's chain n, with ``scan_en`` from the test
controller's shift enable. Chains 0 to 14 are on ``clk`` and hold 673 or 674
flops, and chain 15 is on ``hclk`` and holds 208 flops (rel13b,
``make scan-shift``). Every scan flop inverts, since it has only an
inverted output, so chains 0, 5 and 10, with 673 flops each, deliver their
data inverted at ``scan_out`` and the others deliver it true. Shift at up to 100 MHz on both clocks, from one tester clock, with
``scan_en`` held at 1, so that a load takes 674 cycles (6.74 us). Hold
``scan_en`` at 0 in functional operation. The synchronizers are in no chain.
See *Sabah-LSU interface*, section Scan.

Power and IR drop
-----------------

On the testbench's sustained workload at TT, rel13b's sign-off puts the
macro at 47.7 mW (0.80 mW of it leakage and 3.27 mW in the clock network),
so ten instances draw about 477 mW. Sign-off counts 31.8 mW of the 47.7 mW
in the six SRAM macros, whose power comes from their typical-only models, so
these figures are estimates.

.. list-table:: Leakage with each cell at its Liberty mean over its states (``make leakage-report``)
   :header-rows: 1

   * - corner
     - standard cells, rel13b (release 1.3)
     - standard cells, release 1.2
     - SRAMs and register file
   * - SS, 0.63 V, 100 C
     - 295.2 uW
     - 472.1 uW
     - 773.4 uW
   * - TT, 0.7 V, 25 C
     - 28.8 uW
     - 59.7 uW
     - 773.4 uW

Of the 295.2 uW at SS, 51.1 uW are the ``clk`` and ``hclk`` trees and the
clock gates (226 uW in release 1.2). The SRAMs' figure is their single
typical view at every corner, so it is an estimate.

The Liberty views give the whole block's leakage as ``cell_leakage_power``
at their corner, standard cells and macros together, from the same report:
1,068.64 uW at SS (295.24 and 773.40 uW) and 790.57 uW at FF, 0 C (17.17
and 773.40 uW), with the split in the library's ``comment``. Their ``area``
is the outline's, 33,847.9 um2 (rel13b, ``make views``).

The specification allows 3% static IR drop on each rail, from the chip's
supply to the cells, and the drops of the chip grid and the macro add.
Rel13b's sign-off measures the macro alone, fed ideally at its M9 pins, with 2 mW for
each SRAM as the specification sets it.

.. list-table:: Static IR drop at TT, 0.7 V (rel13b sign-off)
   :header-rows: 1

   * - rail
     - macro's own drop
     - left for the chip grid
     - worst point in the macro
   * - ``VDD``
     - 2.10% (14.7 mV)
     - 0.90% (6.3 mV)
     - request queue register file, (6.3, 19.1) um
   * - ``VSS``
     - 1.05% (7.4 mV)
     - 1.95% (13.6 mV)
     - request queue register file, (6.3, 18.7) um

The plan gives the macro 1.5% of each rail and the chip the other 1.5%.
Rel13b uses more than its share on ``VDD``, so the chip grid must hold
its own ``VDD`` drop to the macro's M9 pins within 0.90%.
These drops rest on the SRAMs' assumed 2 mW each and are estimates.
