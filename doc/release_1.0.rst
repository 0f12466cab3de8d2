Sabah-LSU release 1.0
=====================

Sabah-LSU (``sabah_lsu``) is the gather-scatter load/store unit of the
shader core, delivered as one flat ASAP7 hard macro for a 1.0 GHz core clock
(``clk``) and a 400 MHz AHB-Lite clock (``hclk``), built with ``LANES = 8``
from the RTL of commit dccaf1c, which is frozen. Release 1.0 is the routed
layout of run route3, made by the flow of commit 52cfa11. The macro is **not
signed off**: ``signoff run`` on this layout ends SIGNOFF OPEN, with setup,
hold, clock pin slew, data slew and three routing markers open, and the
project's clock report misses the insertion and skew caps.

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
   * - timing of the functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - ``lib/sabah_lsu_ss_0p63v_100c.lib``, ``lib/sabah_lsu_ff_0p77v_0c.lib``
   * - netlist and parasitics
     - ``netlist/sabah_lsu.v``, ``spef/sabah_lsu_ss.spef``, ``spef/sabah_lsu_ff.spef``
   * - constraints of each mode
     - ``sdc/sabah_lsu_func.sdc``, ``sdc/sabah_lsu_shift.sdc``

The SRAMs' timing and power rest on typical-only models, so every figure
that passes through them is an estimate.

Figures
-------

All figures are route3's, from its sign-off run (``runs/signoff.csv``),
``make clock-report`` and ``make layout-report``.

.. list-table::
   :header-rows: 1

   * - figure
     - route3
   * - outline
     - 184.086 x 183.87 um, 33,848 um2
   * - cells
     - 71,186 placed and routed, 10,331 flops, six SRAM macros
   * - setup at SS, ``func``
     - -44.6 ps on 122 of 21,942 endpoints
   * - hold at FF
     - -15.9 ps on 16 endpoints; TT met
   * - ``clk`` insertion and skew at SS, every sink
     - 304.2 to 431.9 ps, skew 127.7 ps
   * - ``hclk`` insertion and skew at SS
     - 89.6 to 99.0 ps, skew 9.3 ps
   * - power on the workload at TT
     - 53.8 mW, 31.8 mW of it in the SRAMs
   * - static IR drop
     - VDD 2.11%, VSS 1.10%
   * - DRC, LVS tracing
     - no marker beyond a stock block's; no short, no open

What is not signed off
----------------------

* Setup misses by 44.6 ps on the paths from ``u_return.rotate_word``
  through the rotate network into the staging file, and hold by 15.9 ps at
  FF on the bank 0 low line buffer SRAM's address, whose clock arrives late.
* The ``clk`` tree reaches its latest sink in 431.9 ps against the 350 ps
  cap, with 127.7 ps of skew against 80 ps. 34 clock pins have a 67.9 ps edge
  at TT against 60 ps.
* 208 pins exceed the slew limit at SS (worst 0.47 ns against 0.32 ns).
* The router left three Metal Spacing markers at pins of the bank 1 line
  buffer SRAMs.

Each miss has a row in ``signoff/pending``, and the README says what was
tried. Route2, route3 and the ECO stage are the three attempts at timing
and the clock tree (``runs/route2_first_pass.rst``,
``runs/route3_closure.rst``, ``runs/route3_eco.rst``). The ECO stage's
layout came out worse than route3's, so it is not released.
