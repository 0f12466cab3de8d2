Hold buffers and hold margin of route2
======================================

``route2`` repairs hold twice. The hook after the clock tree
(``flow/cts_repair.tcl``) repairs both corners to ``HOLD_SLACK_MARGIN`` = 20 ps
on placement parasitics, and global routing repairs again on its own
estimates with the margin set to 0 (``flow/route_prepare.tcl`` as that run
read it). The routed database holds 23,254 hold buffers, 26% of its 89,586
cells and 1,695 um2 of its 10,934 um2 of cell area, and sign-off still finds
190 hold misses at FF.
This record counts where the buffers went, measures how far the flow's hold
slack at global routing lies from sign-off's, and derives the margin from
that.

Every figure comes from ``scripts/hold_buffers.tcl`` on the databases of
``route2`` (``build/flow/results/asap7/sabah_lsu/base``) and on the parasitics
of its sign-off (``build/signoff/full``), unless a paragraph names another
session.

Buffer names
------------

``repair_timing`` names every hold buffer ``hold<N>``, in both repairs. Some
carry a module path in front (``u_lane_map/u_macro/hold14171``). The tree
step added 20,344 of them (all BUFx2) and global routing 2,910, the figure of
its own log:

.. code-block:: text

   [INFO RSZ-0046] Found 1472 endpoints with hold violations.
       final |       0 |    2910 |            0 |    +1.1% |   0.003 |   0.000 | u_line_buffer/g_bank[1].u_high/u_macro/wd_in[28]
   [INFO RSZ-0032] Inserted 2910 hold buffers.

The tree step's log reports ``Inserted 379 hold buffers`` for the same
repair, which the database does not bear out. The other repair buffers are
named ``place<N>`` (4,369 from placement), ``wire<N>``, ``rebuffer<N>`` and
``clone<N>`` (52, 10 and 5 from global routing), and ``input<N>`` and
``output<N>`` (1,121 and 937 port buffers). None of them is counted below.

Where the hold buffers go
-------------------------

Each hold buffer is followed forward through buffers to the first loads that
are no buffer. A load on a logic gate is no endpoint, so a buffer that also
reaches an endpoint counts for that endpoint's class. "Longest" is the most
hold buffers in series ahead of one endpoint of the class, and "from ports"
counts the buffers on paths that start at an input port.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - buffers after the tree
     - buffers routed
     - per endpoint
     - from ports
     - longest
     - area (um2)
   * - scan input (SI)
     - 9,331
     - 12,465
     - 14,078
     - 1.51
     - 27
     - 8
     - 1,026.3
   * - functional D
     - 1,975
     - 5,247
     - 6,243
     - 3.16
     - 5,362
     - 8
     - 455.1
   * - SRAM data (``wd_in``)
     - 1,154
     - 1,637
     - 1,643
     - 1.42
     - 0
     - 5
     - 119.8
   * - SRAM address and control
     - 22
     - 21
     - 22
     - 1.00
     - 0
     - 4
     - 1.6
   * - register file data (``wdata_in``)
     - 64
     - 101
     - 101
     - 1.58
     - 0
     - 2
     - 7.4
   * - register file address and control
     - 15
     - 15
     - 15
     - 1.00
     - 0
     - 1
     - 1.1
   * - scan enable (SE of 662 flops and 6 clock gates)
     - 668
     - 3
     - 3
     - 0.00
     - 3
     - 2
     - 0.2
   * - logic gate inputs only
     - 1,030
     - 854
     - 1,148
     - 1.11
     - 13
     - 7
     - 83.7
   * - one buffer for a D and an SI pin
     - 
     - 1
     - 1
     - 
     - 0
     - 
     - 0.1
   * - total
     - 14,259
     - 20,344
     - 23,254
     - 1.63
     - 5,405
     - 
     - 1,695.2

No hold buffer serves an output port or a clock gate's ``ENA`` pin. Scan
inputs take 61% of the buffers, nearly all on the hop from one chain flop to
the next, and 9,331 of the 10,317 scan flops have at least one. The
functional D pins take three buffers each, and 86% of those stand on paths
from the issue and L1 ports, whose hold budget is 0 ps from the mean clock
arrival. Global routing added 1,613 buffers on scan inputs, 996 on D pins,
294 ahead of logic gates and only 7 on SRAM inputs. The buffers whose loads
are all logic gates stand mostly ahead of the ``INVx1`` that turns a scan
flop's ``QN`` into ``Q``.

Hold slack at global routing against sign-off
---------------------------------------------

The flow's view is ``5_1_grt.odb`` with ``5_1_grt.sdc``, both corners'
Liberty as the flow lists them, the project's layer values and
``estimate_parasitics -global_routing``. It gives -5.85 ps at the fast
corner, the figure of the stage's own report. The slow corner's hold slack
is nowhere under 17 ps, so the fast corner decides every endpoint that
matters here. Sign-off's view is ``6_final.odb`` with the FF Liberty
and macro views, ``parasitics/FF.spef``, and ``constraints/sabah_lsu_func.sdc``
and ``constraints/sabah_lsu_shift.sdc`` read one at a time from the project's
root. The two databases hold the same cells, since detailed routing and fill
move none. For each endpoint the worse of the two modes counts. This session
gives -10.97 ps in both modes and -28.99 ps of setup at SS, and its slack at
every one of the 22,895 endpoints equals the sign-off's own.

Two things must match sign-off before the numbers agree. The tree builder
names some cells and nets with an escaped slash, which sign-off's extraction
unescapes, so the script renames them before it reads the SPEF. In shift
mode ``scan_en`` holds every clock gate's ``SE`` at 1, and the stock flop
views then pass no clock through the gates (3,825 endpoints instead of
22,895). The script reads sign-off's copies of those views, whose gates have
no condition on the clock arc.

Endpoints are paired by pin name. The flow has 10,191 more, the ``SE`` pins
that its SDC leaves timed. On the 2,000 endpoints with the least slack at
global routing, sign-off's slack less the flow's is:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - mean (ps)
     - 5th percentile (ps)
     - minimum (ps)
   * - all
     - 2,000
     - 3.64
     - -7.33
     - -17.73
   * - scan inputs (SI)
     - 1,184
     - 1.53
     - -4.39
     - -17.73
   * - SRAM and register file inputs
     - 431
     - 14.03
     - -3.16
     - -8.81
   * - functional D
     - 385
     - -1.48
     - -9.04
     - -14.45
   * - launched from an input port
     - 268
     - -5.37
     - -9.71
     - -17.73
   * - launched from a flop
     - 1,732
     - 5.04
     - -4.11
     - -8.81

Sign-off sees the macro inputs 14 ps better on average, so the flow
overrepairs them, and the port-launched paths 5 ps worse. The port budgets
count from a reference pin that ``at_mean_arrival`` picks. The flow's SDC
fixed it when the tree step read the constraints
(``u_line_buffer/g_hold[1].value[272]$_DFF_P_/CLK``), while sign-off picks
``u_alloc/held_line[1][92]$_DFF_P_/CLK`` on the extracted layout. A separate
session on sign-off's FF view read their early arrivals as 197.6 and
189.5 ps, so every port-launched path is 8.1 ps more optimistic in the flow
than at sign-off. The largest differences are all on port paths
(``scan_in[0]`` to ``u_issue/main[272]$_DFF_P_/SI``: +6.76 ps in the flow,
-10.97 ps at sign-off).

Of the 190 misses at sign-off, 105 are D pins of
``u_line_buffer/response_data`` fed from ``l1_rsp_data``, 71 are scan inputs
(3 of them from ``scan_in``) and 14 are macro inputs, 13 of them on the
register file. The flow read between
-0.35 and +12.95 ps on them.

The margin
----------

A repair at global routing to a margin M lifts every endpoint under M to M.
If each endpoint keeps its difference to sign-off, a miss remains where M
plus the difference stays below zero. The buffer column is a rough count at
10 ps for each BUFx2 at FF.

.. list-table::
   :header-rows: 1

   * - margin at global routing (ps)
     - endpoints lifted
     - buffers, roughly
     - misses left at FF
     - of them from ports
   * - 0 (route2)
     - 10
     - 10
     - 190
     - 108
   * - 8
     - 1,304
     - 1,306
     - 56
     - 51
   * - 10
     - 1,901
     - 1,911
     - 15
     - 15
   * - 12
     - 2,457
     - 2,651
     - 12
     - 12
   * - 14
     - 3,092
     - 3,555
     - 6
     - 6
   * - 16
     - 3,693
     - 4,527
     - 2
     - 2
   * - 18
     - 4,344
     - 5,650
     - 0
     - 0
   * - 20
     - 5,178
     - 7,089
     - 0
     - 0

With the constraints as they stand, 18 ps at global routing is the least
margin that leaves no miss at FF, only 2 ps under the 20 ps of the tree step.
The flop-launched endpoints alone need 10 ps, and every miss left between 10
and 16 ps starts at a port. If the flow's port budgets counted from the same
reference as sign-off's, which needs the SDC read again after global routing,
the per-endpoint figures shifted by 8.1 ps leave no miss at 10 ps. That
would lift 1,901 endpoints instead of 4,344.

The margin of the tree step does not carry through. Timed on placement
parasitics, the same routed netlist would still miss at one endpoint with a
20 ps margin, and SRAM inputs further down the list are up to 39 ps more
optimistic there than at sign-off. That points at the SRAM clocks, and was
not traced further.

You should therefore apply the hold margin at global routing too. Keep it at
20 ps while the port budgets are anchored as now. That leaves 2 ps for what
the model leaves out. Once they are anchored again after global routing,
12 ps is enough on these figures, with the same 2 ps. Repair at global
routing then lifts about 5,200 or 2,500 endpoints, against the 1,472 of
``route2``, whose repair there took 23 minutes.

SRAM clocks
-----------

Late rise arrivals on sign-off's parasitics, against the mean of the flops
whose paths end at each macro's inputs. The register file's inputs are
split by their clock (``w*`` to ``wclk``, ``r*`` to ``rclk``).

.. list-table::
   :header-rows: 1

   * - clock pin
     - flops
     - FF clock (ps)
     - FF flops (ps)
     - FF late by (ps)
     - SS clock (ps)
     - SS flops (ps)
     - SS late by (ps)
   * - ``u_lane_map`` ``clk``
     - 144
     - 222.2
     - 199.9
     - 22.3
     - 338.8
     - 315.4
     - 23.4
   * - ``u_line_buffer`` bank 0 high ``clk``
     - 264
     - 266.2
     - 217.7
     - 48.5
     - 389.2
     - 340.7
     - 48.5
   * - ``u_line_buffer`` bank 0 low ``clk``
     - 264
     - 264.4
     - 215.5
     - 48.9
     - 387.3
     - 338.2
     - 49.1
   * - ``u_line_buffer`` bank 1 high ``clk``
     - 264
     - 253.0
     - 217.5
     - 35.5
     - 375.1
     - 340.4
     - 34.7
   * - ``u_line_buffer`` bank 1 low ``clk``
     - 264
     - 252.2
     - 215.3
     - 36.9
     - 374.2
     - 337.9
     - 36.3
   * - ``u_req_queue`` ``wclk``
     - 72
     - 239.3
     - 228.9
     - 10.4
     - 358.7
     - 343.2
     - 15.5
   * - ``u_req_queue`` ``rclk``
     - 19
     - 238.4
     - 233.4
     - 5.0
     - 357.7
     - 347.6
     - 10.1

The line buffer SRAMs are clocked 35 to 49 ps after their flops at both
corners, about as late as the latest of those flops (262 ps at FF, 384 ps at SS).
At FF that is three to five hold buffers on an input whose flop is clocked
early, which matches the chains of up to five found there.

Running it
----------

From the repository root, with the run's databases and sign-off in place:

.. code-block:: sh

   export HOLD_FOLDER=$PWD/build/hold_route2/run
   HOLD_STEP=buffers openroad -no_init -threads 2 -exit scripts/hold_buffers.tcl
   HOLD_STEP=buffers HOLD_DATABASE=build/flow/results/asap7/sabah_lsu/base/4_cts.odb \
     openroad -no_init -threads 2 -exit scripts/hold_buffers.tcl
   HOLD_STEP=flow openroad -no_init -threads 2 -exit scripts/hold_buffers.tcl
   HOLD_STEP=flow HOLD_PARASITICS=placement openroad -no_init -threads 2 -exit scripts/hold_buffers.tcl
   HOLD_STEP=signoff HOLD_CORNER=FF HOLD_MODE=func openroad -no_init -threads 1 -exit scripts/hold_buffers.tcl
   HOLD_STEP=signoff HOLD_CORNER=FF HOLD_MODE=shift openroad -no_init -threads 1 -exit scripts/hold_buffers.tcl
   HOLD_STEP=signoff HOLD_CORNER=SS HOLD_MODE=func openroad -no_init -threads 1 -exit scripts/hold_buffers.tcl
   HOLD_STEP=compare openroad -no_init -threads 1 -exit scripts/hold_buffers.tcl
   HOLD_STEP=compare HOLD_PARASITICS=placement openroad -no_init -threads 1 -exit scripts/hold_buffers.tcl

The steps took 7 minutes in all on two threads.

Not checked
-----------

* No flow run with a new margin was made. The model assumes that each
  endpoint keeps its difference to sign-off when buffers are added, and it
  starts from the state after the stage's last legalization. The repair of
  ``route2`` ended at +0.003 ps and the stage at -5.85 ps, so legalization
  and incremental routing after a repair can cost up to 6 ps, which the
  2 ps left above may not cover everywhere.
* Only FF was judged. Sign-off also has 3 hold misses at TT (-1.69 ps).
* The 8.1 ps shift of port paths comes from one pair of reference pins at
  FF. The ``hclk`` ports, whose reference also differs
  (``u_config/snapshot_q[87]`` in the flow, ``[134]`` at sign-off), were not
  looked at.
* The buffer counts per margin are rough, and the time that repair at
  global routing would take with them was not measured.
* Whether the tree step's margin can come down once global routing
  repairs to a margin was not measured.
