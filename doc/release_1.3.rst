Sabah-LSU release 1.3
=====================

Sabah-LSU (``sabah_lsu``) is the gather-scatter load/store unit of the
shader core, delivered as one flat ASAP7 hard macro for a 1.0 GHz core clock
(``clk``) and a 400 MHz AHB-Lite clock (``hclk``), built with ``LANES = 8``
from the RTL of commit dccaf1c, which is frozen. Release 1.3 rebuilds the
``clk`` tree in the tree step: LVT below the taps, each level one flavour
and sized to its target there, the trunk rule at the width that the router
builds, and no clock cell swapped by the ECO stage. The floorplan,
placement and pin places are release 1.2's.

The macro is **signed off**: the release run (rel13b,
``runs/release_1.3.rst``), ``make signoff SIGNOFF_FLAGS=--release`` from an
empty ``build/``, ends SIGNOFF PASS with an empty pending list. Its flow
stages ran in a clean clone of commit 4376d0c, and its sign-off and the
project's scripts in a clean clone of commit b3cb3da on the same
``build/``, where every stage was up to date (the two commits differ in
records and ``signoff/pending`` only, and their stage keys are equal). The
project's layout report, leakage report, scan shift and four-state pass;
the clock report passes every item but one, the spread of the taps' delays,
which is listed below as a missed target.

Views
-----

``make signoff`` rebuilds the layout and judges it, and ``make views``
writes the views into ``build/views``. *Sabah-LSU integration* tells how to
place, power, clock, time and test the macro, and *Sabah-LSU interface*
gives the port protocols. The outline, pins and supply straps are release
1.2's; the cells and wires below the clock ports and the port timing are
new.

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

``make views views-check views-bad`` on the release run's layout and the
sign-off's parasitics passed 38 of 38 items in 22 minutes on 2 threads,
with port timing within 2.25 ps of the routed design at SS and 1.82 ps at
FF, and every broken case failed its item (``runs/release_1.3.rst``). The
Liberty views give the block's leakage (``cell_leakage_power``: 1,068.64 uW
at SS and 790.57 uW at FF, of which 773.40 uW is the SRAMs' and register
file's typical view) and the outline's area. The SRAMs' timing and power
rest on typical-only models, so every figure that passes through them is
an estimate.

Figures
-------

Release 1.3's figures are from the release run rel13b
(``runs/release_1.3.rst``, second run): its sign-off, and the project's
clock, layout and leakage reports on the same layouts. Release 1.2's are
from ``doc/release_1.2.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
     - limit
   * - outline
     - 184.086 x 183.87 um, 33,848 um2
     - the same
     - at most 34,000 um2
   * - cells
     - 68,241 placed and routed (60,067 RVT, 8,052 LVT, 122 SLVT), six SRAM macros
     - 68,045 (59,699 RVT, 7,511 LVT, 835 SLVT)
     - at most 100,000
   * - setup at SS, ``func``
     - +8.2 ps (``l1_req_ready`` into ``u_req_queue/prefetch``)
     - +10.1 ps
     - 0
   * - hold at FF and TT, ``func`` and ``shift``
     - +8.6 ps at FF, +17.9 ps at TT
     - +2.4 ps at FF, +20.2 ps at TT
     - 0, and the ECO's 5 ps margin at FF
   * - ``clk`` insertion and skew at SS, flow's layout, no clock cell swapped
     - 287.7 ps, skew 65.3 ps (FF 205.0 and 50.4 ps)
     - 296.0 ps, skew 90.5 ps
     - 335 ps aim (350 ps cap), 80 ps
   * - ``clk`` insertion and skew at SS, release layout
     - 222.5 to 287.5 ps, skew 65.0 ps (FF 204.9 and 50.3 ps), no clock cell swapped
     - 295.5 ps, skew 67.6 ps after 22 clock cell swaps
     - 335 ps, 80 ps
   * - ``hclk`` insertion and skew at SS
     - 111.8 ps, skew 10.5 ps
     - 100.5 ps, skew 11.4 ps
     - 350 ps, 80 ps
   * - spread of the 16 ``clk`` taps' routed delays at SS
     - 31.2 to 59.7 ps, spread 28.5 ps
     - not measured
     - 10 ps (**missed**)
   * - clock pin slew at TT
     - 40.6 ps
     - 48.8 ps
     - 60 ps
   * - slew at SS
     - no pin over the limit, worst 319.5 ps
     - no pin over the limit
     - 320 ps (Liberty)
   * - SLVT share
     - 122 cells, 0.18%
     - 835 cells, 1.23%
     - 35%
   * - ``clk`` tree and clock gate leakage at SS 0.63 V 100 C
     - 51.1 uW (tree 43.55, gates 7.54), 23% of release 1.2's
     - 226.0 uW
     - at most a third of release 1.2's (75.3 uW)
   * - standard-cell leakage, each cell at its Liberty mean, SS 0.63 V 100 C
     - 295.2 uW
     - 472.1 uW
     - below release 1.2's
   * - the same at TT
     - 28.8 uW
     - 59.7 uW
     - reported
   * - power on the workload at TT
     - 47.69 mW, 0.80 mW of it leakage, 31.8 mW in the SRAMs
     - 48.06 mW
     - at most release 1.2's
   * - clock power on the workload at TT (``clock_power_mw``)
     - 3.27 mW
     - not recorded
     - reported
   * - static IR drop
     - VDD 2.10%, VSS 1.05%
     - VDD 2.10%, VSS 1.05%
     - 3%
   * - DRC, LVS tracing, router markers
     - no marker beyond a stock block's; no short, no open; none
     - the same
     - none

Changes from release 1.2
------------------------

* The tree step builds the whole ``clk`` tree (``flow/cts_tree.tcl``;
  doc/plan.rst, Clock trees). The root, both H levels and the 16 taps are
  SLVT BUFx24, on measured figures (every level LVT gave 328.3 ps at
  placement, LVT taps 307.6 ps, SLVT taps 298.0 ps). The gate clones,
  free-part buffers, leaves and SRAM buffers are LVT, and so is the
  ``hclk`` tree. Each level is one flavour.
* The tree step sizes the taps, parts, leaves and SRAM buffers to each
  level's target on placement parasitics, within a 45 ps slew limit at SS,
  and clocks the SRAMs 30 ps ahead of the registers.
* The ``clock_trunk`` rule is at each layer's default width with twice the
  spacing, the width that the router builds, and the tree step checks it.
  ``flow/route_trunk.tcl`` is gone.
* The ECO stage swaps no clock cell; ``flow/eco_clock.tcl`` only measures
  the skew. Hold under the ECO's 5 ps margin counts as a violation.
* The ECO stage splits each net over a slew or capacitance limit with one
  BUFx4 half-way along (``eco_split_nets``), and routes the touched nets.
  Release 1.3's layout has three such buffers.
* ``make clock-report`` gives insertion and skew at FF beside SS on the same
  SPEF, the tree's levels and flavours, the taps' routed delays and the
  trunk's routed width, each with a broken-input case in
  ``make report-bad``.

Known limits
------------

* The taps' routed delays spread over 28.5 ps against the 10 ps aim: a tap
  with one load takes 31.2 ps, and ``clktree_tap_2_2``, in the middle of
  the core, 59.7 ps with 7 loads. Sizing, moving parts between taps, and
  delay buffers in front of early parts were tried
  (``runs/route5_clock_tree.rst``); none met it without breaking the skew
  or the insertion budget. The skew limit is met.
* Global routing's slew repair leaves long wires that route 41 to 49% over
  its estimate, and the ECO's split mends them. The leakage recovery keeps
  no slew margin: the worst slew left is 319.5 ps against 320 ps, on a scan
  hop from ``u_staging`` into ``u_alloc``.
* ``clock_power_mw`` of release 1.2 was never recorded, and its layout is
  not kept, so the clock power is not compared.
* The leakage figures take each cell's Liberty mean over its states; the
  sign-off's power reads leakage on the bench's workload, and the two are
  not the same measure.
* The SRAMs' timing and power rest on typical-only models, so every figure
  that passes through them is an estimate.
