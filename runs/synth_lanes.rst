First synthesis by lane count
=============================

This run counts the cells of the first complete RTL at each lane count, so that
``LANES`` can be set to the value nearest the 50,000 cells of the
requirements. Each count is Yosys's ``stat`` of the hierarchical netlist
(``make synth FLOW_VARIANT=lanesN LANES=N``), with every module kept as a level
and summed over its instances. Macros are left out of the counts. Flops are
plain ``DFFHQNx1`` here, before the floorplan swaps them for scan flops.

The RTL was taken as it stood at 00:10 on 20 December. Synthesis used the
project's settings: LVT only, no adder map, ``-noabc`` and the ABC speed
script at 1,000 ps. A run with the stock adder map and Yosys's own ABC pass on
an earlier RTL gave 128,712 cells against 128,253 with the project's settings,
so the size does not come from the synthesis options.

Totals
------

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - flops
     - buffers and inverters
     - clock gates
     - cell area (um2)
   * - 16
     - 116,015
     - 15,000
     - 25,077
     - 41
     - 14,077
   * - 12
     - 91,891
     - 12,684
     - 21,186
     - 36
     - 11,178
   * - 8
     - 66,998
     - 10,368
     - 15,872
     - 31
     - 8,226

At 16 lanes the design has 2.3 times the 50,000 cells of the plan, and at 8
lanes it still has 34% more. Eight lanes is the count nearest 50,000, so the
placement runs use ``LANES = 8``, which is now the RTL's default.

Cells by unit at 16 lanes
-------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - cell area (um2)
     - planned cells
   * - ``lsu_staging``
     - 21,843
     - 2,832
     - 2,473
     - 7,000
   * - ``lsu_store``
     - 18,059
     - 576
     - 1,881
     - 7,800 with the L1 request register
   * - ``lsu_line_buffer``
     - 11,249
     - 2,841
     - 1,426
     - 3,200 with ``lsu_return``
   * - ``lsu_quad_agu`` (4)
     - 10,961
     - 800
     - 1,270
     - 8,600 with ``lsu_issue``
   * - ``lsu_sort``
     - 10,156
     - 7
     - 1,386
     - 14,100 with the allocator, lane map and queue control
   * - ``lsu_rotate``
     - 9,783
     - 0
     - 1,025
     - 4,500
   * - ``lsu_lane_map``
     - 9,722
     - 1,777
     - 1,252
     -
   * - ``lsu_alloc``
     - 8,125
     - 1,397
     - 1,063
     -
   * - ``lsu_issue``
     - 5,735
     - 2,191
     - 902
     -
   * - ``lsu_return``
     - 3,449
     - 962
     - 488
     -
   * - ``lsu_config``
     - 2,664
     - 563
     - 353
     - 3,500 with writeback and crossings
   * - ``lsu_writeback``
     - 2,575
     - 707
     - 342
     -
   * - ``lsu_req_queue``
     - 1,660
     - 343
     - 213
     -
   * - top level and reset synchronizer
     - 34
     - 4
     - 3
     -

Every group exceeds its planned count. The staging file, the store path and
the line buffer with its return sequencer together hold 54,600 cells against
18,000 planned. The line buffer alone has 2,841 flops (fill, hold and read
registers of 512 bits), which do not scale with ``LANES``. About a fifth of
all cells are buffers and inverters from technology mapping.
