Sabah-LSU release 1.2
=====================

Sabah-LSU (``sabah_lsu``) is the gather-scatter load/store unit of the
shader core, delivered as one flat ASAP7 hard macro for a 1.0 GHz core clock
(``clk``) and a 400 MHz AHB-Lite clock (``hclk``), built with ``LANES = 8``
from the RTL of commit dccaf1c, which is frozen. Release 1.2 is the leakage
recovery of release 1.1. Its layout is route4's routed layout, unchanged
(the flow of commit 3c39a56), after the ECO stage of commit 3005e8d, whose
recovery step moves LVT cells with setup room to the RVT master of the same
footprint. This layout was first made and signed off as run route4_eco3
(``runs/route4_eco3.rst``). The macro is **signed off**: the release run,
``make signoff SIGNOFF_FLAGS=--release`` in clean clones whose every stage
was rebuilt, in parts, from an empty ``build/``, ends SIGNOFF PASS with an empty
pending list, and the project's clock report, layout report, leakage
report, scan shift and four-state run pass (``runs/release_1.2.rst``). The
same command in a clean clone of the release commit, 98b7fe3, judged the
same layout with every stage up to date and passed alike, and the same
command in a clean clone of commit 65ea45f rebuilt every stage from an empty
``build/`` in one run of 94 minutes on another machine, with the same
figures and layout pictures (``runs/release_1.2.rst``, fifth part).

Views
-----

``make signoff`` rebuilds the layout and judges it, and ``make views``
writes the views into ``build/views``. *Sabah-LSU integration* tells how to
place, power, clock, time and test the macro, and *Sabah-LSU interface*
gives the port protocols. The views have release 1.1's outline, pins,
straps and wires. The Liberty views carry the new cell delays, and now the
block's leakage at their corner (``cell_leakage_power``: 1,245.47 uW at SS
and 810.68 uW at FF, of which 773.40 uW is the SRAMs' and register file's
typical view) and the outline's area; the netlist and GDS carry the RVT
masters.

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

``make views views-check views-bad`` on the release run's layout and
parasitics passed 38 of 38 items, with port timing within 2.25 ps of the
routed design at SS and 1.82 ps at FF, and every broken case failed its
item (``runs/release_1.2.rst``). The SRAMs' timing and power rest on
typical-only models, so every figure that passes through them is an
estimate.

Figures
-------

All figures are from the release run (``runs/release_1.2.rst``): its
sign-off, whose ``record`` check found every figure equal to route4_eco3's
recorded sign-off (``runs/signoff.csv``), and the project's clock, layout
and leakage reports in the same run. Release 1.1's figures are from
``doc/release_1.1.rst`` and, for leakage, ``runs/leakage_baseline.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
     - limit
   * - outline
     - 184.086 x 183.87 um, 33,848 um2
     - the same
     - at most 34,000 um2
   * - cells
     - 68,045 placed and routed (59,699 RVT, 7,511 LVT, 835 SLVT), six SRAM macros
     - 68,152 (67,317 LVT, 835 SLVT)
     - at most 100,000
   * - setup at SS, ``func``
     - +10.1 ps
     - +10.7 ps
     - 0
   * - hold at FF and TT, ``func`` and ``shift``
     - +2.4 ps at FF, +20.2 ps at TT
     - +5.0 ps at FF, +18.3 ps at TT
     - 0
   * - ``clk`` insertion and skew at SS, every sink
     - 227.9 to 295.5 ps, skew 67.6 ps
     - 228.0 to 297.0 ps, skew 68.9 ps
     - 350 ps, 80 ps
   * - ``hclk`` insertion and skew at SS
     - 89.1 to 100.5 ps, skew 11.4 ps
     - 89.5 to 101.0 ps, skew 11.4 ps
     - 350 ps, 80 ps
   * - clock pin slew at TT
     - 48.8 ps
     - 48.9 ps
     - 60 ps
   * - SLVT share
     - 835 cells, 1.23%
     - 835 cells, 1.23%
     - 35%
   * - standard-cell leakage, each cell at its Liberty mean, SS 0.63 V 100 C
     - 472.1 uW
     - 1,139.9 uW
     - at most half of release 1.1's (570.0 uW)
   * - the same at TT
     - 59.7 uW
     - 131.7 uW
     - reported
   * - power on the workload at TT
     - 48.06 mW, 0.82 mW of it leakage, 31.8 mW in the SRAMs
     - 48.77 mW, 0.88 mW leakage
     - at most release 1.1's
   * - static IR drop
     - VDD 2.10%, VSS 1.05%
     - the same
     - 3%
   * - DRC, LVS tracing, router markers
     - no marker beyond a stock block's; no short, no open; none
     - the same
     - none

The SRAMs' and the register file's leakage (773.4 uW, from their
typical-only views at every corner) is not in the standard-cell figures and
did not change.

Changes from release 1.1
------------------------

* The ECO stage recovers leakage (``flow/eco_recover.tcl``; doc/plan.rst,
  Leakage). After the skew trim, LVT logic, scan flops and hold buffers
  move to RVT in rounds of falling setup slack (250 to 35 ps). After each
  round every path is timed, and the round's cells on any path under 10 ps
  of setup at SS, under 5 ps of hold at FF, or over a slew or capacitance
  limit go back. 59,699 of 67,172 candidates moved; the ``clk`` tree, its
  clock gates and the synchronizers keep their flavour.
* No wire moved. The RVT masters have the footprint and pins of their LVT
  twins, and no violation was left after the swaps, so no buffer was added
  and the router did not run.
* Release 1.1's 107 hold cells are gone: the RVT launch flops and logic
  delay the scan hops and SRAM inputs that needed them.
* The ECO's routing joins the router's cut wire pieces on pins before it
  routes (``flow/eco_route.tcl``), and the retry loop is gone. Release 1.2
  does not route in its ECO stage, so this fix is not exercised by it.
* RVT is loaded from the ECO stage on; synthesis and the flow's stages up
  to routing see LVT and SLVT only, as in release 1.1.
* ``make leakage-report`` gives standard-cell leakage by flavour, cell class
  and unit at SS and TT, with the setup slack of the cells by unit, and
  fails over half of release 1.1's figure at SS.
* The Liberty views give the block's leakage (``cell_leakage_power``) and
  the outline's area; release 1.1's gave no leakage and the cells' summed
  area (17,179.8 um2).
* The gate-level cell models (``tb/gate_cells.v``) have the RVT flops and
  clock gates.

Known limits
------------

* Hold at FF is met by 2.4 ps, at a scan hop into
  ``u_line_buffer/g_hold``, under the ECO's 5 ps margin; the ECO adds hold
  cells only below 0 ps.
* Half of the standard-cell leakage left is the ``clk`` tree's: its SLVT
  buffers and clock gates hold 226 of the 472.1 uW at SS. Moving them
  reruns the tree step.
* The skew limit is met only after the ECO stage. The routed tree alone
  gives 90.5 ps, and 22 swaps of tree cells bring it to 67.6 ps.
* Endpoints within 20 ps of setup at SS rose from 13 to 171, none under
  10 ps (``runs/route4_eco3.rst``).
* The leakage figures take each cell's Liberty mean over its states; the
  sign-off's power reads leakage on the bench's workload, and the two are
  not the same measure.
* The ECO routing fix ran on a rebuilt copy of release 1.1's pre-route
  database up to half of the router's first round only.
