First full pass to GDS
======================

``route2`` takes ``place4`` (commit ``dccaf1c``'s RTL) through the clock tree
with wide clusters and SRAM buffers (``runs/route1_clock_tree.rst``), global
routing, detailed routing, fill, extraction and streaming, and then through
the whole sign-off. It is the first pass of the full design to GDS and is not
clean: detailed routing was stopped after two rounds.

Clock tree and repair
---------------------

.. code-block:: text

   Clock: 7 SRAM clock pins taken off the tree
   Clock: u_line_buffer/g_bank\[0\].u_high/u_macro on clkbuf_sram_1 from clknet_3_3__leaf_clk_regs, leaf buffer 45.8 um away
   worst slack max -57.89
   worst slack min -64.94
   [INFO RSZ-0046] Found 14104 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   tns max 0.00
   worst slack max 1.37
   worst slack min -37.73
   Design area 18894 um^2 58% utilization.

Setup was repaired to +1.4 ps at SS. Hold was repaired to a 20 ps margin at
FF, which took the cell count from 65,251 to 86,605, about 1,000 of them
clock buffers and the rest hold buffers, and left -37.7 ps. The endpoints
that the repair log names are scan inputs (``SI`` pins) and SRAM data
inputs. Where the buffers went was not counted.

Global routing
--------------

With 15% taken off every layer, global routing ended without overflow:

.. code-block:: text

   M2              748286        288284           38.53%             0 /  0 /  0
   M3              976755        431160           44.14%             0 /  0 /  0
   M4              764841        165444           21.63%             0 /  0 /  0
   Total          4581153       1226300           26.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 856888 um

Repair on global-route parasitics found 285 setup misses (-51.9 ps) and 1,472
hold misses (-63.4 ps), and ended at +0.15 ps and +0.003 ps with 2,910 more
hold buffers (89,586 cells). Hold repair took 23 minutes of the step's 35.

Detailed routing
----------------

Run to convergence, the router's rounds were long and slow to converge:

.. list-table::
   :header-rows: 1

   * - round
     - minutes
     - violations after it
   * - 0
     - 26
     - 42,831
   * - 1
     - 30
     - 11,807
   * - 2
     - 23
     - 11,250
   * - 3
     - about 20
     - about 6,000 (stopped during the round)

Most of them were on M2 and M3 (end-of-line keep-out, shorts and spacing)
where the hold buffers crowd the rows. At that rate the route would not have
converged in a working session, so the first pass stops after rounds 0 to 2
(``DETAILED_ROUTE_END_ITERATION = 2``, which the router counts inclusively)
and the sign-off lists what remains. The rerun repeated the first rounds
exactly (42,831 and 11,807 violations).

Fill stopped once on the fence: repair at global routing had placed 20 new
staging buffers just outside it, and ``filler_placement`` ended with
``[ERROR DPL-0033] detailed placement checks failed`` (region check). They
now leave the fence's group before fill (``flow/fill_prepare.tcl``); the
layout report still counts them as outside.

Sign-off
--------

``signoff run signoff/sabah_lsu.toml --record`` on the streamed design took
26 minutes on 8 threads and ended ``SIGNOFF FAIL``: 21 checks passed, 7
failed, 5 had nothing to judge. Every miss is a row of ``signoff/pending``.

.. code-block:: text

   FAIL  slack        31 of 36 items passed
           fail setup/func/SS: -0.028994 ns ... 45 of 21946 endpoints miss, by 0.3761 ns in all
           fail hold/func/FF: -0.010972 ns ... scan_in[0] to u_issue/main[272]$_DFF_P_/SI; 190 of 21942 endpoints miss
   FAIL  routing      4 of 40 items passed
   FAIL  drc          3 of 11 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 509 shorts
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 72.855 ps (at most 60), u_line_buffer/read_line[404]$_DFF_P_/CLK; 10 of 10333 pins over
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 218 pins over; worst u_line_buffer/g_hold[1].value[370]$_DFF_P_/SE 0.5286 ns (at most 0.32)
   FAIL  rtl          5 of 6 items passed
           fail registers: 4855 of 10238 registers' next states differ from the RTL
   PASS  ir, power, gatesim, equiv, crossings, structure, placement, macros, grid,
         parasitics, corners, sdc, constrained, exceptions, bench, coverage,
         mutants, design, size, goals, lock

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (taps, fill and macros left out)
     - 89,586, 10,934 um2
   * - core, utilization with macros
     - 32,345 um2, 59.1%
   * - wire length
     - 739,317 um
   * - power on the workload, TT
     - 52.5 mW
   * - static IR drop
     - VDD 2.10% (14.7 mV), VSS 1.06% (7.4 mV)
   * - clk insertion and skew at SS, routed SPEF
     - 305.8 to 389.2 ps, 83.4 ps (latest: two line buffer SRAMs)
   * - hclk insertion and skew at SS
     - 108.8 ps, 5.9 ps
   * - SLVT cells
     - 143 (0.16%)
   * - staging cells outside the fence
     - 20 of 10,613
   * - scan shift on the final netlist
     - 16 chains, 10,317 flops, pass (340 s)
   * - four-state reset on the final netlist
     - no control output unknown, pass (20 s)

The setup misses start at ``u_return/rotate_word`` and end in the staging
file. Their launching gated branch (``u_return/place_clk``) is clocked 58 ps
after the capturing one (``u_staging/group_clk``), and single-strength cells
on the path drive 14 to 22 fF. The hold misses are scan inputs from the
``scan_in`` ports, and the slew misses are ``scan_en`` loads; both nets were
repaired on estimates only. The ``rtl`` check pairs the registers of the RTL
and the final netlist; 195 and 193 of them found no partner, most in the
arrays of ``lsu_alloc`` and ``lsu_store``, while ``equiv`` proves the final
netlist equal to the synthesized one and every bench run passes on both. Its
cause was not traced in this run.

Not done: the ECO stage, detailed routing to convergence, and any repair of
the misses above.
