Placement of the shortened RTL
==============================

This run places the RTL of commit ``dccaf1c``, which splits the store line
assembly into two cycles, takes stage 3's ready from flops, writes a store's
data into its staging entry while it waits, books the entry a cycle later and
gives the read sequencer's candidate its own valid flag. The flow and its SDC
are those of ``place3``, with ideal clocks at SS in ``func``.

.. code-block:: text

   repair_timing -repair_tns 100 -setup -verbose
          0* | ... |  -50.334 | ... | scan_out[15]
       final | ... |    2.529 | ... | scan_out[15]
   Legalize: 0 group members moved into their regions
   tns max 0.00
   worst slack max 2.53
   worst slack min -16.65
   Design area 17035 um^2 53% utilization.

The worst endpoint left is the port ``scan_out[15]``, whose 400 ps budget
counts from an ideal clock here. Every path that ends inside the design keeps
16 ps or more, and every functional path 57 ps or more.

.. list-table::
   :header-rows: 1

   * - path
     - ``place3`` slack (ps)
     - ``place4`` slack (ps)
   * - store line assembly (ends in ``lsu_store``)
     - +0.5
     - +90.9
   * - store booking (ends in ``lsu_staging``)
     - +5.6
     - +57.3
   * - reuse loop (ends in ``lsu_alloc``)
     - +21.3
     - +62.6
   * - return network (through ``lsu_rotate``)
     - +31.8
     - +81.2
   * - sort network (ends in ``lsu_sort``)
     - +214.5
     - +87.7
   * - scan shift into ``u_config/snapshot_q`` (``SI`` pin)
     -
     - +16.1

The worst path into the sort network now starts at the lane map's input
queue count (``u_lane_map/waiting_count[1]``), which feeds stage 3's ready and
through it the stage 2 enable, and ends at ``u_sort/sort_entry[0]``. It lost
127 ps against ``place3`` but still has the most room of the five. The cause
of the loss was not traced further.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, taps and macros left out
     - 65,251 (17,035 um2 with macros)
   * - utilization with macros
     - 53%
   * - global placement
     - 8.6 min on 8 threads
   * - detailed placement with repair
     - 7.3 min
   * - hold at FF, ideal clocks
     - -16.7 ps, repaired after the clock tree
   * - scan chains
     - 10,317 flops: chain 0 with 673 clk flops, chains 1 to 14 with 674, chain
       15 with 208 hclk flops

The bench passed all 11 runs on this RTL, with the hit latency unchanged at
10 cycles.
