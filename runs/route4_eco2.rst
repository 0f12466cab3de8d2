Route4 ECO 2: clock skew trim and hold buffers
==============================================

The second ECO stage on route4's routed layout (flow of commit 3c39a56, RTL
of commit dccaf1c) ran with the ECO scripts of commit 9ec34a5. The flow's
layout is the one of ``runs/route4.rst``, unchanged; only the ECO stage ran
again (``make eco``, 1 h 43 min on 8 threads, detailed routing on 14). Its
picture is ``runs/route4_eco2.png``.

Route4's first ECO left two misses: hold at FF (-15.25 ps, 49 scan hops
from ``u_line_buffer/read_line`` into ``g_hold`` SI pins, and the bank 0
high SRAM's address) and the ``clk`` skew (90.5 ps against 80). The stage
now does three things in order:

1. ``flow/eco_clock.tcl`` delays the earliest ``clk`` sinks by swapping
   the cells of their branches from SLVT to the LVT cell of the same
   footprint, down to ``ECO_SKEW_TARGET`` (70 ps), and keeps a swap only
   when the latest sink does not move and the summed shortfall under the
   floor drops. No wire changes.
2. The setup and hold swaps of the first ECO, on the new clock arrivals.
3. With ``ECO_BUFFERS=1``, ``repair_timing`` adds hold buffers with a 5 ps
   margin. Every unchanged cell is locked while the new ones are legalized,
   the nets of new and moved cells lose their wires, and the router routes
   them (``flow/eco_route.tcl``). The former clock step of this stage,
   which moved H-tree tap buffers on a trial, is gone.

Clock swaps
-----------

From ``build/flow/reports/asap7/sabah_lsu/base_eco/eco_clock_swaps.rpt``.
Twenty-two trials were made, and all twenty-two were kept::

    clock skew before: 205.5 to 296.0 ps, skew 90.5 ps, target 70.0 ps, floor 226.0 ps
    clock skew after: 227.9 to 295.7 ps, skew 67.8 ps (earliest u_line_buffer/g_bank[1].u_high/u_macro/clk), 22 swaps

The swapped cells, SLVT to LVT each, with the sinks under them:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - sinks under each
   * - centre and quadrants
     - ``clktree_center_0``, ``clktree_quadrant_0_0``, ``clktree_quadrant_1_0``
     - 5,426; 2,517; 2,625
   * - taps
     - ``clktree_tap_0_0``, ``clktree_tap_2_1``, ``clktree_tap_1_2``
     - 565, 271, 392
   * - SRAM buffers
     - ``clktree_macro_1``, ``clktree_macro_2``, ``clktree_macro_3``
     - 1 each
   * - group buffers
     - ``clktree_group_6``, ``clktree_group_15``
     - 1, 93
   * - leaf buffers
     - ``clktree_leaf_21``, ``_43`` to ``_46``, ``_124``, ``_248``, ``_249``,
       ``_263``, ``_293``, ``_310``
     - 1 to 24

Route4's skew trial (``runs/route4.rst``, Skew trial) stopped at its
77.5 ps target after 16 of the same swaps. With the 70 ps target the loop
went on to the centre buffer of one half and two quadrant buffers, which
delay half of the tree by a few ps each. The latest sink stayed at
296.0 ps.

Swaps and hold buffers
----------------------

After the clock swaps setup at SS read +3.10 ps, and three setup swaps
(``u_rotate/_7730_``, ``u_rotate/_6082_`` and ``u_return/place14408``, LVT
to SLVT) took it to +10.64 ps. No hold swap paid. Hold repair then found
107 endpoints under the 5 ps margin, from -13.05 ps at
``u_line_buffer/g_hold[1].value[500]$_DFF_P_/SI``, and reported 105 hold
buffers; the routed database holds 107 new cells against the flow's layout,
all ``HB4xp67_ASAP7_75t_L``. The detailed placer moved only those 107
cells (largest move 2.1 um) with the 68,045 others locked, and 214 nets
lost their wires.

Routing
-------

The router stopped twice with DRT-1231 on scan pins of cells that the ECO
had not touched, 5.3 um and 4.4 um from the nearest new cell (the second in
the same row)::

    [ERROR DRT-1231] Pin u_lane_map/front_leader\[4\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_config/count_q\[86\]$_SDFF_PP0_/SI does not have access point

The first stop came in the first round, the second in the third round after
30 minutes. Each attempt starts from the repaired database and unroutes the
nets of every pin listed so far (``eco_route_pins.txt``). The third attempt
ended with no violation after four rounds (140, 8, 8 and 0 violations) in
30 minutes on 14 threads, with 28.7 GB at its peak.

Figures
-------

The ECO's own comparison, each side on its own extraction of the routed
wires (``eco_figures.rpt``)::

    figure                        before       after      change  result
    setup WNS at slow (ps)         -3.31       10.72      +14.03  better
    setup TNS at slow (ps)          -6.0         0.0        +6.0  better
    hold WNS at fast (ps)         -15.25        4.96      +20.21  better
    slew violations                    0           0          +0  same
    clk skew at slow (ps)           90.5        68.9       -21.6  better
    better on 4 of 5 figures

Routing the hold buffers moved the skew from 67.8 to 68.9 ps. No figure got
worse. ``make clock-report`` on the ECO layout's SPEF::

    PASS  clk_tree               10119 sinks (10113 registers, 6 macros), 10119 behind clock buffers, 0 without an arrival, 0 of 739 clock nets without parasitics
    PASS  clk_insertion          297.0 ps at u_line_buffer/read_line[462]$_DFF_P_/CLK (at most 350.0 ps)
    PASS  clk_skew               68.9 ps over all 10119 sinks (at most 80.0 ps)
    PASS  hclk_insertion         101.0 ps at u_config/ahb_hreadyout$_SDFF_PP1_/CLK (at most 350.0 ps)
    PASS  hclk_skew              11.4 ps over all 218 sinks (at most 80.0 ps)

Worst setup path
----------------

The worst setup path at SS, split into its clock skew, cell arcs and net
delays, on the flow's routed layout (route4) and on the ECO layout, each
with its own SPEF (``report_checks -format full_clock_expanded -fields
input_pins``, slow corner). Cell arcs include the load of the wires that
they drive.

.. list-table::
   :header-rows: 1

   * - part
     - route4, flow
     - route4_eco2
   * - path
     - ``u_return/rotate_word[29]`` to staging ``group_data[3][6]``
     - ``u_return/rotate_word[28]`` to staging ``group_data[3][13]``
   * - launch and capture clock
     - 272.8 and 221.0 ps
     - 270.6 and 226.9 ps
   * - skew against the path (capture minus launch)
     - -51.7 ps
     - -43.8 ps
   * - cell arcs, clock to output included
     - 862.3 ps (12 arcs)
     - 778.6 ps (14 arcs)
   * - net delays
     - 55.1 ps
     - 131.7 ps
   * - setup time, pessimism removed, uncertainty
     - -15.2, +11.0, -30.0 ps
     - -16.2, +11.0, -30.0 ps
   * - slack
     - -3.31 ps
     - +10.72 ps

The launch register hangs on tap 3_3, whose buffer takes 55.7 ps against
36.3 ps for tap 3_1 above the capture register (14 loads each), and the
clock arrives 51.7 ps later at the launch than at the capture. The clock swaps slowed quadrant 1_0
above the capture by 6 ps, and the setup swaps sped up the rotate network's
cells. The slowest net of the new worst path runs from a BUFx10 with
40.7 fF of load to ``u_rotate/_7766_/B1``: 72.3 ps, with a 218 ps edge at
the pin.

Sign-off
--------

The pending list was emptied first, since every one of its rows was met on
the ECO's own figures. ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_OUT=build/signoff/eco`` then judged the ECO layout and recorded its
figures in ``runs/signoff.csv`` (46 minutes, ``signoff run -j 8``)::

    PASS  slack        36 of 36 items passed, 665 s
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed, 431 s
    SIGNOFF PASS sabah_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route4, first ECO
     - route4, second ECO
   * - setup WNS at SS, func
     - +6.467 ps
     - +10.722 ps (``u_return/rotate_word[28]`` into the staging file)
   * - hold WNS at FF, func and shift
     - -15.247 ps on 49 endpoints
     - +4.960 ps (``u_lane_map/macro_wdata[49]`` into the lane map SRAM)
   * - hold WNS at TT
     - +2.6 ps
     - +18.3 ps
   * - clk insertion and skew at SS (clock report)
     - 296.0 ps, 90.5 ps
     - 297.0 ps, 68.9 ps
   * - clock pin slew at TT
     - 48.9 ps
     - 48.9 ps
   * - power on the workload at TT
     - 48.82 mW
     - 48.77 mW
   * - IR drop, VDD
     - 2.10%
     - 2.10% (VSS 1.05%)
   * - cells placed, cell area
     - 68,045, 9,313.9 um2
     - 68,152, 9,324.8 um2
   * - SLVT share
     - 858 cells, 1.26%
     - 835 cells, 1.23%
   * - router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

The project's scripts in the same run passed 5 of 5: the clock report
(above), the layout report (fence 29.16 x 92.07 um with 9,903 of 9,903
staging cells inside, 54.26% utilization), the scan shift (16 chains,
longest 674 flops, intact after 3,450 shifts) and the four-state run (no
control output unknown from clk edge 4 and hclk edge 2).

Views
-----

``make views`` and ``make views-check`` on this layout, with the record
run's parasitics (``VIEWS_SPEF`` and ``VIEWS_SIGNOFF`` set to
``build/signoff/eco``), took 6 min 47 s and 13 min 47 s and passed 33 of
33 items. Port timing in the Liberty views came within 2.23 ps of the
routed design at SS and 1.95 ps at FF, and the views' clock figures
matched the clock report (clk 228.0, 255.7 and 297.0 ps).

What was not done
-----------------

The hold repair's 5 ps margin left 4.96 ps at sign-off, on the lane map
SRAM's write data, so the margin came through with nothing to spare. The
router's stops on DRT-1231 cost two attempts of 17 and 35 minutes. The
retry loop allows four, and no cause was found for the untouched pins
losing their access. The trunk rule still sits in the routing stage
(``flow/route_trunk.tcl``), and the flow before the ECO was not run again.

Clean-up after the release
--------------------------

After release 1.1 the ECO's clock script and the clock report were made to
share one proc for a sink's latency (``report_sink_latency`` in
``scripts/report_lib.tcl``). The ECO script lost a table that nothing read,
and it now stops with an error on a ``clk`` sink without an arrival, where
it used to take the timer's unconstrained value as a latency. This moves
the ECO stage's key, so ``make signoff`` on a later commit reruns the ECO
stage and its sign-off.

To check the change, the extraction and swap sessions of the ECO ran again
on a scratch copy of the flow's routed layout. Their swap reports
(``eco_clock_swaps.rpt``, ``eco_swaps.rpt``) were byte for byte those of
route4_eco2, with the same figures (22 clock and 3 setup swaps, setup
+10.64 ps, hold -13.05 ps, skew 67.8 ps before the hold cells). The hold
repair, routing and sign-off were not rerun. ``make clock-report`` on the
ECO layout printed the same report as before, apart from the checkout path,
and ``make report-bad`` still failed the reports on every broken input
(0 cases failed). No broken input gives a sink without an arrival, so that
branch of the shared proc has not been seen to fail.
