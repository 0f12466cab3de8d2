Global placement stopped by the staging fence
=============================================

The first placement at ``LANES = 8`` stopped in global placement, before any
timing was seen. The placer rejected the staging fence:

.. code-block:: text

   [INFO GPL-0014] Region name: staging_fence.
   [INFO GPL-0015] Region area:                  2577.960 um^2
   [INFO GPL-0017] Fixed instances area:         1229.298 um^2
   [INFO GPL-0018] Movable instances area:       1477.433 um^2
   [INFO GPL-0019] Utilization:                   109.548 %
   [ERROR GPL-0301] Utilization 109.548 % exceeds 100%.

Nothing fixed lies inside the fence, since its 512 tap cells have 30 um2. The
1,229 um2 came from the placement blockages that the floorplan drew beside
the SRAM edges and at the channel mouths, 1,174 um2 in all, far from the
fence. The global placer counts every blockage of the die against each region
as well as against the whole core. The run was repeated on the failed
database with the blockages removed:

.. list-table::
   :header-rows: 1

   * - blockages on the die
     - fixed area counted in the fence (um2)
     - fence utilization
   * - hard and soft, as drawn
     - 1,229
     - 109.5% (GPL-0301)
   * - soft only (channel mouths)
     - 351
     - 66.3% (GPL-0302 warning, placement runs)
   * - none
     - 0
     - 57%

The floorplan now cuts the rows beside the macros instead of blocking them,
and keeps only the two soft blockages at the channel mouths. The flow sets the
platform's macro row halo (``MACRO_ROWS_HALO_X`` and ``_Y``) to 0, so that
the tap cell step keeps those cut rows and the narrow gap on each pin edge.
With that, global placement of the next run finished, with the fence at 66%
utilization.

The fence holds 1,477 um2 of cells at 8 lanes in 2,578 um2. At 16 lanes the
staging file alone has 2,473 um2 of cells before the scan swap, so the fence
of the plan (28 x 92 um) cannot hold it at that size.
