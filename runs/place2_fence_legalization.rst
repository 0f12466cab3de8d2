Legalization repacks the staging fence
======================================

This run placed the design at ``LANES = 8`` through detailed placement with
setup repair at SS and FF, with scan flops, clock gates, OCV and uncertainty
in the flow SDC and ideal clocks. Global placement came out near the goal, and
repair reached zero slack, but each legalization then lost most of it:

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
   * - global placement, chains stitched
     - -66.1
     - -22,183
   * - placement repair of slew and capacitance
     - -76.6
     - -34,292
   * - first legalization
     - -202.8
     - -122,756
   * - setup repair
     - +0.2
     - 0
   * - legalization after repair (result)
     - -96.0
     - -26,079

The legalizer reported its own damage:

.. code-block:: text

   original HPWL          574679.5 u
   legalized HPWL         682471.4 u
   delta HPWL                   19 %

Before each legalization the fence script adds the cells that repair has
created inside ``u_staging`` since, 496 at first and 203 buffers that drive
staging cells only. The global placer put them outside the fence, because
they joined no group while it ran. The detailed placer repacks a whole group
when one member lies outside its region, and it left a diamond-shaped hole in
the middle of the fence (``place2.png``). Legalization alone was repeated on
the repaired global placement:

.. list-table::
   :header-rows: 1

   * - fence handling
     - HPWL change
     - cells moved over 5 um
     - staging cells among them
     - WNS (ps)
   * - region removed
     - +2%
     - 20
     - 0
     - -79.0
   * - region with its original members only
     - +2%
     - 254
     - 116
     - -117.3
   * - new members joined (as run)
     - +19%
     - 6,796
     - 6,609
     - -210.0
   * - new members joined, region inclusive
     - +19%
     - 6,796
     - 6,609
     - -210.0
   * - new members joined and moved into the region
     - +2%
     - 61
     - 0
     - -82.7

The flow now runs ``flow/place_legalize.tcl`` before every legalization. It
sources the fence script and then puts each group member at the nearest point
inside its region, so that the placer legalizes it locally.

Paths left by the RTL
---------------------

These are the worst paths of the result, after the legalization loss. The
first two cross several units in one cycle and need a change in the RTL, such
as a register on the read port B select beside the fence and a booking
decision taken a cycle earlier. Delays are at SS with the 5% derate.

.. list-table::
   :header-rows: 1

   * - unit
     - slack (ps)
     - startpoint to endpoint
     - where the time goes
   * - ``lsu_store``
     - -96.0
     - ``u_req_queue/prefetch[0][0]`` to ``u_store/l1_req_data[386]``
     - The queue's front word crosses from the south-west corner to the fence
       (wire stages of 151 and 137 ps) and selects staging read port B
       through fanouts of 22 and 72, so the read mux settles at 820 ps. The
       line assembly and its buffers add 222 ps.
   * - ``lsu_staging``
     - -27.8
     - ``u_alloc/ring_head[1]`` to ``u_staging/g_entry[2].g_group[0].group_data[3][9]``
     - Ten levels in ``lsu_alloc`` (377 ps from the clock), then
       ``lsu_sort`` and ``lsu_issue`` (83 ps), the store booking's write
       enable with fanout 48 (266 ps), and a 187 ps stage into the fence.
   * - ``lsu_writeback``
     - -8.9
     - ``u_writeback/_2078_`` (read pointer) to ``u_writeback/wb_data[148]``
     - The read pointer drives staging read port A through fanouts of 59, 39
       and 59 (420 ps), with slews up to 204 ps.
   * - ``lsu_alloc`` (reuse loop)
     - +56.8
     - ``u_alloc/last_line[37]`` to ``u_alloc/entry_line[2][37]``
     - Line compare (XNOR, AND4, AND5), then the window update select with a
       fanout of 75.
   * - ``lsu_rotate`` (return network)
     - +7.5
     - line buffer read register to ``u_staging/g_entry[2].g_group[1].group_data[2][12]``
     - Worst path through the rotate network into the fence.
   * - ``lsu_sort``
     - over +200
     - none of the 5,000 worst endpoints is in ``lsu_sort``
     - The sort network is not critical at 8 lanes.

Other figures
-------------

In ``place2.png`` the units are coloured as follows: issue intake blue,
address units light blue, sort network orange, allocator red, lane map
purple, return sequencer pink, line buffer green, rotate network olive,
staging file cyan inside the black fence outline, store path salmon,
writeback light green, configuration lavender and request queue brown. The
macros are grey.

The core is 179.9 x 179.8 um with 68,331 cells (9,040 um2) and six macros,
52.9% utilization. 359 cells (0.5%) are SLVT. Global placement took 832 s,
ended at an overflow of 0.099 and estimated a weighted routing congestion of
1.69, with 12% of artificial inflation. Hold at FF with ideal clocks was
-16.5 ps, at the SRAM inputs, and is repaired after the clock tree. The 16
chains hold 650 or 651 clk flops each, and 208 hclk flops on chain 15. Routing
was not run.
