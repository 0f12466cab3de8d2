Clock tree trials for route3
============================

The route2 tree reached the sinks of ``clk`` in 305.8 to 389.2 ps at SS on
the routed SPEF (skew 83.4 ps), over both limits. Its latest sinks were the
line buffer SRAMs, clocked 35 to 50 ps after the registers that launch into
them, and its 34 clock gates sat where global placement left them. The
trials below were run on route2's placed database (``3_place.odb`` of
commit 889bd20) with the builder's settings of ``CTS_ARGS`` unless named,
and measured at placement parasitics with the clock wires estimated on M5.
Each trial takes about 6 minutes on two threads.

Figures are late rise arrivals at SS from the ``clk`` port, over all 10,122
sinks of ``clk`` (10,116 registers and the clock pins of the six macros).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - min
     - mean
     - max
     - skew
     - SRAMs
   * - route2 tree
     - clusters of 30 in 60 um, BUFx12 to BUFx24 in LVT, SRAMs at leaf level
     - 318
     - 348
     - 388
     - 70
     - 343 to 388
   * - gatesA
     - gates moved to the middle of their registers
     - 319
     - 348
     - 385
     - 66
     - 343 to 385
   * - gatesB
     - gatesA with SLVT buffers, root and gates
     - 279
     - 304
     - 339
     - 61
     - 301 to 339
   * - gatesC
     - gatesB with ``-balance_levels``
     - 279
     - 304
     - 339
     - 61
     - no change
   * - gatesD
     - gatesB, SRAM fed from the nearest net above its leaf, 40 ps target
     - 261
     - 305
     - 339
     - 78
     - 261 to 338
   * - balE
     - gatesB, leaves balanced into 30 ps, SRAM buffer beside its feed's driver
     - 261
     - 316
     - 369
     - 108
     - 261 to 369
   * - balH
     - balE, feeds within 60 um only, choice repeated with the measured miss
     - 263
     - 316
     - 399
     - 136
     - 263 to 399
   * - balI
     - balH with the SRAM buffer at its clock pins
     - 233
     - 317
     - 383
     - 150
     - 233 to 383
   * - balJ
     - balI with feeds from any net of the tree
     - 263
     - 317
     - 336
     - 74
     - 263 to 303

What the trials showed:

* Moving the gates to their registers changed the spread little (70 to
  66 ps), and ``-balance_levels`` changed nothing. The builder balances the
  gate tree against the register tree with delay buffers at the root.
* SLVT for the tree's buffers, root and gates took 44 ps off every arrival
  (gatesA to gatesB), and brought the latest sink under 350 ps.
* The leaf balancing raised the earliest registers from 279 to 303 ps
  (first 1%) without moving the latest, 258 of 553 leaves took a delay
  buffer, and the registers then spread over 31 ps.
* The macros' clock pins load 25 fF each. A buffer beside the feed's driver
  drives a long wire into that load, which cost 89 ps over 60 um for the
  register file in balH and balI (slew 203 ps at the pin). With the buffer
  at the pins and the long wire ahead of it, the register file came to
  303 ps (balJ).
* The feed search misses its target by up to 25 ps, because the candidate
  nets near a macro arrive in steps of one tree level. At a 40 ps offset the
  SRAMs stood 18 to 55 ps ahead of their launching registers in balJ, and
  the earliest at 263 ps set the skew to 74 ps. The flow uses 30 ps, which
  leaves room inside the 80 ps limit for that miss.

The tree that route3 builds is balJ's with the 30 ps offset. On route3's
own placement its latest sinks came at about 380 ps, with the builder's
delay chains ahead of the deepest gated branches. Those chains were then
replaced by balancing on the timer's arrivals (``flow/cts_balance.tcl``),
and three more trials were run on route3's placement with that tree:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - min
     - mean
     - max
     - skew
     - SRAMs
   * - trunkK
     - a BUFx24 at the clk pin drives the trunk
     - 328
     - 361
     - 382
     - 55
     - 328 to 343
   * - trunkL
     - trunkK with clusters of 20 sinks within 40 um
     - 328
     - 392
     - 438
     - 110
     - 328 to 394
   * - centerM
     - trunkK with the gates beside the die's middle instead of at their
       registers (staging gates stay in the fence)
     - 328
     - 361
     - 382
     - 55
     - 328 to 343

None of them brings the latest sink under 350 ps. The gates are reached at
189 to 276 ps, and their registers 100 to 140 ps later through two or three
levels of the builder's tree, so the deepest gated branch sets the
insertion. Moving the gates changed the arrivals by less than 1 ps, and the
builder reached them at the same times. Figures of route3 at placement and
on the routed SPEF are in ``runs/route3_closure.rst``.

The trials were run with a scratch script in the build folder that loads
``3_place.odb``, sources the hooks named above, builds the tree and writes
every clock pin's arrival. Hold and setup were not repaired in them, so
the trials say nothing about buffers or slack.
