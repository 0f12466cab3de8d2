First clock tree and global routing
===================================

``route1`` took ``place4`` through the clock tree and global routing with the
flow's stock tree settings (clusters as the builder chose them, BUFx4 to
BUFx12), and ``route2`` repeated both steps with wider clusters and stronger
buffers. Both take the SRAM clock pins off the tree before it is built.
Latencies below are late arrivals at SS with the SDC's 5% derate and
placement parasitics, read from the tree step's database.

The first tree
--------------

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 34 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1670 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 19 delay buffers
   clk period_min = 1076.46 fmax = 928.97
   worst slack max -76.46
   worst slack min -109.35
   [INFO RSZ-0046] Found 13998 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5553 hold buffers.

The builder puts the 34 clock gates on a tree of their own, builds a tree
below each gate, and balances the two with delay buffers ahead of the
register tree. ``clk`` reached its sinks in 338 to 492 ps, 393 ps on average,
and the ten levels of BUFx8 and BUFx12 left 154 ps of skew. The latest sinks
were the SRAMs, 20 to 90 ps after their flops, because the first hook hung
each SRAM clock pin on the nearest leaf net, up to 69 um away. The skew and
the SRAMs' lateness gave 14,000 hold misses at FF, which took 5,553 buffers
(+9.5% of cell area) and still left -48 ps.

Global routing then failed after 30 extra rounds:

.. code-block:: text

   M4              686210        233243           33.99%             1 /  0 /  2
   Total          4074796       1453636           35.67%             1 /  0 /  2
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [ERROR GRT-0116] Global routing finished with congestion.

The two overflows lay at the south edge, where the L1 response pins meet the
line buffer's response flops, with the layers at 36% on average.

Fixes
-----

* Clusters of up to 30 sinks within 60 um, and BUFx12, BUFx16f and BUFx24
  only (``CTS_ARGS``).
* Each SRAM gets a clock buffer of its own beside its pins, fed from the net
  that drives the nearest leaf buffer of its former clock
  (``flow/cts_repair.tcl``).
* Global routing takes 15% off every layer instead of the platform's 25%
  (``flow/route_prepare.tcl``). 20% still left 18 single overflows at the
  SRAM pin edges. ``-allow_congestion`` lets a few left over reach the
  detailed router, whose check then judges them.
* Hold is repaired to 20 ps after the tree and to 0 ps at global routing.
  With 20 ps there, 5,659 endpoints were being repaired a few buffers an
  iteration, which would have taken most of an hour.

Tree trials
-----------

Each trial built the tree on the same ``3_place.odb`` and read the latencies
as above. The SRAM columns show the trials in which the SRAMs had their own
buffers.

.. list-table::
   :header-rows: 1

   * - trial
     - clk min / mean / max (ps)
     - skew (ps)
     - SRAMs (ps)
   * - stock clusters, BUFx4 to BUFx12 (``route1``)
     - 338 / 393 / 492
     - 154
     - 421 to 492, on leaf nets
   * - same, ``-no_insertion_delay``
     - 269 / 428 / 517
     - 249
     -
   * - clusters of 30 within 60 um, BUFx12 to BUFx24
     - 320 / 348 / 379
     - 59
     -
   * - same, with SRAM buffers (``route2``)
     - 318 / 348 / 388
     - 70
     - 341 to 388
   * - clusters of 40 within 80 um, BUFx16f and BUFx24
     - 317 / 348 / 397
     - 80
     - 332 to 385
   * - clusters of 30, buffers every 40 um
     - 320 / 348 / 390
     - 70
     - 343 to 390
   * - clusters of 30, BUFx12 root
     - 324 / 361 / 420
     - 97
     - 371 to 420
   * - clusters of 30, then ``repair_clock_nets -max_wire_length 40``
     - 327 / 389 / 489
     - 163
     - 393 to 447

The ``route2`` tree meets the skew target of 80 ps and misses the insertion
target of 350 ps by 38 ps at its latest sink. Of that, the port and root
take 80 ps (the BUFx4 that drives every input into a BUFx24), two delay
buffers that balance the register tree against the gated branches 60 ps,
and the longest leaf hops up to 100 ps, where a level-3 buffer drives a leaf
buffer tens of microns away. The trials that shortened wires or weakened the
root made it worse. Gates at the trunk taps, as the architecture describes,
were not tried.
