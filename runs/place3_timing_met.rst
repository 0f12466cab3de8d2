Placed timing met at SS
=======================

This run repeats ``place2`` at ``LANES = 8`` on the RTL of 01:10 on 20
December, which shortened several paths, with one change in the flow:
``flow/place_legalize.tcl`` moves the fence's new group members into the
fence before each legalization. The flow SDC is the committed
``constraints/sabah_lsu_flow.sdc``, with scan flops, clock gates, 5% OCV,
10% on the SRAMs and 30 ps of setup uncertainty, and ideal clocks.

.. code-block:: text

   Legalize: 320 group members moved into their regions
   legalized HPWL         579591.6 u
   delta HPWL                    2 %
   ...
   tns max 0.00
   wns max 0.00
   worst slack max 0.55
   worst slack min -16.50

.. list-table::
   :header-rows: 1

   * - step
     - ``place2`` WNS (ps)
     - ``place3`` WNS (ps)
     - ``place3`` TNS (ps)
   * - global placement, chains stitched
     - -66.1
     - -16.8
     - -857
   * - placement repair of slew and capacitance
     - -76.6
     - -53.3
     - -2,086
   * - first legalization
     - -202.8
     - -52.4
     - -13,449
   * - setup repair and second legalization (result)
     - -96.0
     - +0.55
     - 0

Both legalizations now add 1 to 2% of wirelength, and setup repair needed 40
resized cells and 2 buffers. The fence is evenly filled (``place3.png``,
coloured as in ``place2``).

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - startpoint to endpoint
   * - store line assembly
     - +0.5
     - ``u_req_queue/prefetch[0][1]`` through staging read port B (fanout 66)
       and 13 levels of ``lsu_store`` to ``u_store/l1_req_data[117]``
   * - store booking into the staging file
     - +5.6
     - ``u_req_queue/stored[5]`` through ``lsu_alloc`` (8 levels),
       ``lsu_sort`` and ``lsu_issue`` to the write enable of
       ``u_staging/g_entry[0].g_group[1].group_data[1][18]``
   * - reuse loop (ending in ``lsu_alloc``)
     - +21.3
     - ``u_req_queue/stored[5]`` to ``u_alloc/held_line[0][132]``
   * - return network (through ``lsu_rotate``)
     - +31.8
     - ``u_return/rotate_word[0]`` to ``u_staging/g_entry[2].g_group[0].group_data[0][12]``
   * - sort network (ending in ``lsu_sort``)
     - +214.5
     - ``u_req_queue/stored[5]`` to ``u_sort/sort_entry[0]``

The first two paths meet only after repair and cross three or more units in
one cycle, so they have no margin for the clock tree's skew. The queue's
fullness (``u_req_queue/stored``) starts three of the five.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 179.98 x 180.09 um (32,413 um2)
   * - cells, taps and macros left out
     - 67,444 (8,972 um2)
   * - utilization with macros
     - 52.9%
   * - SLVT cells
     - 24 (0.04%)
   * - global placement
     - 735 s, overflow 0.099, routing congestion estimate 1.63, 7% inflation
   * - detailed placement with repair
     - 17 min
   * - hold at FF, ideal clocks
     - -16.5 ps at the SRAM inputs, repaired after the clock tree
   * - scan chains
     - 15 of 651 or 652 clk flops, one of 208 hclk flops (chain 15)
   * - CI check (``flow/place_check.tcl``)
     - passed
   * - ``signoff run --early`` on ``3_place.odb``
     - SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
       passed (3.5 min on 4 cores)

Routing, the clock tree and hold repair were not run. Setup at the fast corner
and the shift mode were not looked at separately.
