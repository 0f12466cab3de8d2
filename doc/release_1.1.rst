Sabah-LSU release 1.1
=====================

Sabah-LSU (``sabah_lsu``) is the gather-scatter load/store unit of the
shader core, delivered as one flat ASAP7 hard macro for a 1.0 GHz core clock
(``clk``) and a 400 MHz AHB-Lite clock (``hclk``), built with ``LANES = 8``
from the RTL of commit dccaf1c, which is frozen. Release 1.1 is the layout
of run route4 after its second ECO stage (``route4_eco2``): the flow of
commit 3c39a56 with the project's own ``clk`` tree, then the ECO scripts of
commit 9ec34a5. The macro is **signed off**. ``signoff run`` on this layout
ends SIGNOFF PASS with an empty pending list, and the project's clock
report, layout report, scan shift and four-state run pass.

Views
-----

``make signoff`` rebuilds the layout and judges it, and ``make views``
writes the views into ``build/views``. *Sabah-LSU integration* tells how to
place, power, clock, time and test the macro, and *Sabah-LSU interface*
gives the port protocols.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
   * - layout, with the SRAMs as empty cells
     - ``gds/sabah_lsu.gds``
   * - abstract (outline, pins, M9 supply pins, obstructions on M1 to M7 and the M8 straps)
     - ``lef/sabah_lsu.lef``
   * - timing of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), one corner a session
     - ``lib/sabah_lsu_ss_0p63v_100c.lib``, ``lib/sabah_lsu_ff_0p77v_0c.lib``
   * - netlist and parasitics
     - ``netlist/sabah_lsu.v``, ``spef/sabah_lsu_ss.spef``, ``spef/sabah_lsu_ff.spef``
   * - constraints of each mode
     - ``sdc/sabah_lsu_func.sdc``, ``sdc/sabah_lsu_shift.sdc``

``make views-check`` passed 33 of 33 items on these views, with port
timing within 2.23 ps of the routed design at SS and 1.95 ps at FF. The
SRAMs' timing and power rest on typical-only models, so every figure that
passes through them is an estimate.

Figures
-------

All figures are route4_eco2's, from its recorded sign-off run
(``runs/signoff.csv``), ``make clock-report`` and ``make layout-report``
(``runs/route4_eco2.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - route4_eco2
     - limit
   * - outline
     - 184.086 x 183.87 um, 33,848 um2
     - at most 34,000 um2
   * - cells
     - 68,152 placed and routed, 10,331 flops, six SRAM macros
     - at most 100,000
   * - setup at SS, ``func``
     - +10.7 ps
     - 0
   * - hold at FF and TT, ``func`` and ``shift``
     - +5.0 ps at FF, +18.3 ps at TT
     - 0
   * - ``clk`` insertion and skew at SS, every sink
     - 228.0 to 297.0 ps, skew 68.9 ps
     - 350 ps, 80 ps
   * - ``hclk`` insertion and skew at SS
     - 89.5 to 101.0 ps, skew 11.4 ps
     - 350 ps, 80 ps
   * - clock pin slew at TT
     - 48.9 ps
     - 60 ps
   * - SLVT share
     - 835 cells, 1.23%
     - 35%
   * - power on the workload at TT
     - 48.8 mW, 31.8 mW of it in the SRAMs
     - reported
   * - static IR drop
     - VDD 2.10%, VSS 1.05%
     - 3%
   * - DRC, LVS tracing, router markers
     - no marker beyond a stock block's; no short, no open; none
     - none

Changes from release 1.0
------------------------

* The ``clk`` tree is the project's own: a trunk and a two-level H-tree to
  16 taps, clock gates cloned per region, one leaf level and a buffer
  beside each SRAM clock pin (``flow/cts_tree.tcl``, doc/plan.rst, Clock
  trees). Insertion fell from 431.9 to 297.0 ps.
* The floorplan keeps the stacked line buffer banks one M4 pitch apart and
  M3 off the macro pin edges, which removed route3's router markers.
* Repair after the tree and after global routing keeps setup, slew and
  capacitance margins.
* The ECO stage trims the ``clk`` skew by threshold swaps of tree cells
  (90.5 to 68.9 ps), swaps data cells for setup and adds hold cells, which
  it routes with every other cell locked.

Known limits
------------

* The skew limit is met only after the ECO stage. The routed tree alone
  gives 90.5 ps.
* Hold at FF is met by 5.0 ps, with the ECO's 5 ps margin.
* The ECO's router stopped twice on pins without access points before it
  routed clean, and the stage retries up to four times.
