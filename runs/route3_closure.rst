Route3: closure run
===================

Route3 is the second full run of the frozen RTL (commit dccaf1c). It
changes synthesis, the clock tree, scan, repair after global routing and
the global router's layer adjustments, each at the cause that route2's
records found.

Synthesis names
---------------

Route2's rtl check reported 4,855 of 10,238 registers different, with 195
and 193 unpaired. The unpaired registers were words of the RTL's register
arrays. Yosys reads each array as a memory, and memory_share widened the
eight 42-bit words of ``u_alloc.held_line`` into two words of 168 bits, so
the netlist's ``held_line[1][0]`` was no longer the RTL's. Each mismatched
register then made everything downstream of it differ too.

``flow/synth_names.tcl`` (SYNTH_CANONICALIZE_TCL) maps every memory to
registers before coarse synthesis. A first try with that change alone left
704 registers different: the state machine pass took each 3-bit word of
``u_store.assembly_lane`` for a state register and recoded it as eight
one-hot flops under the same name (``Found FSM state register
lsu_store...assembly_lane[52]``). SYNTH_ARGS reach only the second of the
flow's two synthesis passes, so the hook marks every wire with
``fsm_encoding "none"`` instead.

``signoff run --only rtl`` on route3's placed database then passed: 33,646
compare points, 104 of them (``u_lane_map.front_leader`` and others) resting
on 20,000 random cycles, which the check allows and notes. Synthesis gives
64,306 cells against 65,253.

Placement
---------

Placement is unchanged apart from the netlist and the cells that repair may
use. The platform bars every fractional-drive cell (``*xp*``), and route3
frees the HB delay cells among them for repair. Placement met setup with
+5.71 ps and 53% utilization, 64,342 cells without taps.

Clock tree
----------

The tree is the one of ``runs/route3_clock_tree.rst``: SLVT buffers and
gates, gates at their registers, SRAMs clocked ahead of their launching
registers. On route3's own placement three more changes were needed.

* The builder balanced the gate tree against the register tree with chains
  of delay buffers from its own model: 24 BUFx24 in all, four of them ahead
  of the register tree's root. ``flow/cts_balance.tcl`` removes them, puts
  chains of BUFx12 ahead of each early gate or the register tree's root on
  the timer's arrivals (84 buffers ahead of 28 branches in two rounds), and
  then the leaf buffers into a 30 ps window.
* The port's BUFx4 drove the 90 um trunk from the north pin to the root
  buffers in 46 ps with a 78 ps slew. A BUFx24 beside the pin now drives it.
  That gained 2 to 3 ps at the latest branch, not the 20 ps expected.
* The flow's SDC counts ``scan_en`` from the mean arrival of ``clk``, which
  leaves its path to an ``hclk`` register 500 ps less the two trees'
  difference (about 290 ps). Repair missed it by 62 ps, and hold repair then
  took -62 ps as the worst slack that it could leave on other paths: the
  L1 ready paths to the request queue's prefetch registers ended at -64 ps
  with HB cells on them. ``flow/tree_constraints.sdc`` bounds that path to
  1 ns like a crossing, read with the tree built.

At placement parasitics the leaves of ``clk`` arrive between 344.6 and
378.3 ps (means over each leaf) and the SRAMs 22 to 38 ps ahead of their
launching registers. Insertion stays about 30 ps over the 350 ps limit.
Two trials on route3's placement changed nothing or made it worse: gates
moved to the middle of the die, beside the root (max 382 ps against 382),
and clusters of 20 sinks within 40 um (max 438 ps). The latency comes from
the depth of the gated branches: the gates are reached at 189 to 276 ps and
their registers 100 to 140 ps later.

After the tree, setup and hold repair at both corners left 69,945 cells, of
which 4,234 are hold buffers (route2: 86,605 and 20,344), with setup at
-2.0 ps after legalization and hold at +10.8 ps.

Global routing
--------------

With 35% taken off M2 and 30% off M3, and 10 to 12% off the layers above,
global routing finished with no overflow on the first pass through the
extra iterations. The project's repair step then read the SDC again, which
moved the port budgets' anchor, repaired 155 setup endpoints in the
staging file's return network (-87.8 ps to +0.1 ps) and 861 hold endpoints
with 943 buffers, and legalized inside the fence after each repair.

.. list-table::
   :header-rows: 1

   * - layer
     - route2 usage
     - route3 usage
   * - M2
     - 38.5%
     - 40.5%
   * - M3
     - 44.1%
     - 45.5%
   * - M4
     - 21.6%
     - 22.8%
   * - M5
     - 22.5%
     - 28.3%
   * - M6
     - 17.2%
     - 19.3%
   * - M7
     - 7.6%
     - 11.4%

Usage counts each layer's demand against its capacity after the
adjustment, so M2 and M3 carry less wire than in route2 (221,363 and
372,399 against 288,284 and 431,160 units of demand).

Detailed routing
----------------

Detailed routing ran to the end on 14 threads in 1 h 27 min, with nothing
else running but a low-priority CI check.

.. list-table::
   :header-rows: 1

   * - round
     - route2 violations
     - route2 minutes
     - route3 violations
     - route3 minutes
   * - 0
     - 42,831
     - 24.0
     - 35,817
     - 15.0
   * - 1
     - 11,807
     - 27.6
     - 6,220
     - 19.3
   * - 2
     - 11,250
     - 23.6
     - 5,022
     - 13.6
   * - 3
     - about 6,000
     - 20
     - 276
     - 7.5
   * - 4
     -
     -
     - 52
     - 1.7
   * - 5
     -
     -
     - 7
     - 0.6

From round 6 on, three Metal Spacing violations (one on M2, two on M4)
stayed through every later round up to the router's last, round 63, which
took about 30 minutes more. No staging cell lay outside the fence before
fill (``Fence: 0 group members outside the fence released before fill``).

Sign-off
--------

``signoff run`` on route3's routed layout, before the ECO stage:

.. code-block:: text

   PASS  rtl (items)  10470 of 10574 registers' next states proved equal to the RTL
   PASS  lvs (items)  0 shorts, 0 of 73735 nets open
   PASS  drc (items)  ran 258 rules (43089 markers lie in 17 rules that stock blocks break too)
   OPEN  routing      fail rules/Metal_Spacing/M2: 1, rules/Metal_Spacing/M4: 2
   OPEN  slack        fail setup/func/SS: -0.044639 ns ... 122 of 21942 endpoints miss
                      fail hold/func/FF: -0.015945 ns ... 16 of 21938 endpoints miss
   OPEN  clocks       fail slew/func/TT: 67.947 ps (at most 60) ... 34 of 10331 pins over
   OPEN  electrical   fail slew/func/SS: 208 pins over; worst u_staging/wire19396/A 0.4725 ns

The first run of it also failed on the pending rows of route2 that no longer
had anything under them (rtl, drc and lvs) and on the figures recorded from
route2. The rows were replaced with route3's and the run was repeated with
``--record``, which ended ``SIGNOFF OPEN sabah_lsu (not signed off): 24
passed; open: routing, slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - figure
     - route2
     - route3
   * - cells routed
     - 89,586
     - 71,186
   * - hold buffers
     - 23,254
     - 5,177
   * - detailed routing
     - stopped after 3 rounds, 11,250 violations
     - 64 rounds, 3 violations, 1 h 27 min
   * - shorts (routing check), LVS shorts
     - 1,858 and 509
     - 0 and 0
   * - DRC markers beyond stock rules
     - 168
     - 0
   * - registers different from the RTL
     - 4,855
     - 0
   * - staging cells outside the fence
     - 20
     - 0
   * - setup at SS
     - -29.0 ps, 45 endpoints
     - -44.6 ps, 122 endpoints
   * - hold at FF
     - -11.0 ps, 190 endpoints
     - -15.9 ps, 16 endpoints
   * - ``clk`` insertion and skew, routed SPEF
     - 305.8 to 389.2 ps, 83.4 ps
     - 304.2 to 431.9 ps, 127.7 ps
   * - clock pins over 60 ps at TT
     - 10
     - 34
   * - pins over the slew limit at SS
     - 218 (``scan_en`` loads, 0.53 ns)
     - 208 (0.47 ns)
   * - power, IR drop VDD
     - 52.5 mW, 2.10%
     - 53.8 mW, 2.11%

The clock tree got worse from placement to routing. At placement the
registers' leaves arrived within 344.6 to 378.3 ps and the SRAMs 22 to 38 ps
ahead of their launching registers. On the routed SPEF the registers spread
over 339.0 to 409.7 ps (the staging group of entry 3, group 1 latest), and
the bank 0 low SRAM, fed over a long wire from a net chosen on the M5
estimate, came at 431.9 ps, about 90 ps later than estimated. That SRAM's
late clock is also the cause of the 16 hold misses into its address pins.
The setup misses are the return network into the staging file, which global
routing had repaired to +0.1 ps on its estimates.

The three routing markers sit between wires and the pin shapes of the two
bank 1 SRAMs, two of them on the same pin (index 256) of both macros. They
stayed through the router's last 58 rounds.

The hand-off views were built from route3's database and the SPEF of this
sign-off run (``make views views-check`` with ``VIEWS_SPEF`` and
``VIEWS_SIGNOFF`` set, 13 minutes on 4 threads): 33 of 33 check items
passed, port timing within 1.60 ps at SS and 1.58 ps at FF.

What was not done: the ECO stage's result was not signed off in this run
(see below), the integration notes keep route2's figures, and the clock
tree's gated branches were not rebuilt with gates at the trunk taps.

ECO stage
---------

``make eco`` ran once on route3's routed database (variant route3_eco). Its
timing on the extracted parasitics read the same worst slacks as sign-off:

.. code-block:: text

   worst slack max -44.64
   worst slack min -15.94
   [INFO RSZ-0034] Found 41 slew violations.
   [INFO RSZ-0038] Inserted 43 buffers in 41 nets.
   [INFO RSZ-0094] Found 127 endpoints with setup violations.
   [INFO RSZ-0051] Resized 53 instances: 9 up, 0 up match, 0 down, 44 VT
   [INFO RSZ-0046] Found 84 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 85 hold buffers.
   ECO: 1336 nets to route again

Setup repair ended without a report of its final slack, after 53 resizes,
which suggests it could not close the return network paths by sizing. The
stage was then killed (exit 137) in the first round of its detailed
routing, which needs about 30 GB, when a second sign-off run was started
beside it. It has not been run again, so no figure after the ECO exists,
and ``make signoff`` signs off the flow's layout by default. Running it
alone is the next step, and the setup misses will likely need more than
the stage's resizing.
