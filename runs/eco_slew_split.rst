ECO slew split on release 1.3's first layout (run ecot)
=======================================================

Release 1.3's first release run (rel13, ``runs/release_1.3.rst``) ended
SIGNOFF FAIL on nine pins over the Liberty slew limit of 320 ps at SS, in
func and shift. This record finds what made them, and runs the ECO stage of
commit 4376d0c, which splits such nets, on rel13's own routed layout.

What made the nine pins
-----------------------

The pins sit on three nets. Each was read on rel13's flow layout
(``base/6_final.odb`` and its SPEF), on its ECO layout, and on its globally
routed database (``base/5_1_grt.odb``, parasitics estimated from the global
route as the flow's repair sees them), with OpenSTA at SS:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - span
     - global route estimate
     - flow layout, routed
     - ECO layout, routed
   * - ``u_line_buffer/_02952_`` (scan hop into ``read_line[443]``, and an INVx1)
     - ``fill_data[230]`` SDFHx1, LVT (RVT after the recovery)
     - 99.4 um
     - 232.3 ps
     - 339.7 ps
     - 413.5 ps
   * - ``u_line_buffer/_02872_`` (scan hop into ``response_data[206]``, and an INVx1)
     - ``read_line[473]`` SDFHx1, LVT (RVT after the recovery)
     - 105.1 um
     - 225.1 ps
     - 335.9 ps
     - 409.8 ps
   * - ``u_rotate/net11286`` (three loads side by side)
     - ``place11287`` BUFx10, LVT
     - 94.8 um
     - 233.4 ps
     - 328.8 ps
     - 328.8 ps

Global routing's repair aims 25% under the limit (``GRT_SLEW_MARGIN``, so
240 ps), and every one of these nets was under that aim on its estimate.
The routed wire then gave 41 to 49% more slew than the estimate. The
recovery moved both flops to RVT, which took their nets from 340 to 413 ps:
it refuses a swap that puts a pin over a limit, but a pin already over one
before the recovery is not counted against it (``eco_recover_broken`` in
``flow/eco_recover.tcl``).

A stronger driver was tried first, in a scratch session on the same SPEF,
since a swap of the same footprint keeps every wire:

* both flops in SLVT: 296.3 and 291.7 ps at the scan pins, under the limit;
* the BUFx10 in SLVT: 323.5 ps. It leaves its output at 40.8 ps, and the
  slew at its loads comes from 92 um of wire (48.9 fF), which no driver
  shortens.

So the ECO stage splits the wire instead: ``eco_split_nets``
(``flow/eco_lib.tcl``), after the ECO's hold repair, puts one
``ECO_SPLIT_BUFFER`` (BUFx4, LVT) half-way from the driver to the loads
that lie more than half the net's span away, and lets it drive them. Nets
under ``ECO_SPLIT_SPAN_MIN`` (20 um) or with a port are listed and left.
The split runs only where the ECO's buffer repair runs, which a slew miss
after the swaps asks for.

The first run of the split stopped at once with STA-0116: the ECO session
holds a library for each corner, so the buffer's name matched two cells.
Commit 4376d0c takes the first.

The run
-------

Run ecot is the ECO stage of commit 4376d0c on a copy of rel13's
``build/flow`` (results of the ``base`` variant hard-linked). The clone's
stage keys differ from rel13's from the tree step on, since
``flow/cts_tree.tcl`` changed in d0c9ccb (a procedure inlined, with the same
arithmetic), so the stamps of the stages up to ``final`` were set to the
clone's keys by hand for this trial. The swap session ran through ``make
eco`` on 8 threads, and the steps after it (``flow/eco.tcl``,
``flow/eco_route.tcl`` on 14 threads, the final report and GDS) by hand
with the same commands, beside the release run's synthesis and placement.

The swap session gave rel13's figures to the digit::

    ECO before: setup 4.95 ps, hold 0.84 ps, setup TNS 0.0 ps, slew violations 9, clk skew 65.3 ps
    ECO recovery: 60067 of 67372 candidates to RVT (logic 48705, flops 8898, hold buffers 2464), 4933 refused (limit 17, setup 4916), 2372 under the last threshold, leakage 964.5 to 295.1 uW at the slow corner, 402 s
    ECO swaps: 60067 to RVT, 1 for setup, 0 for hold, SLVT share 122 of 68238 logic cells, 0.18% (limit 35%)
    ECO swapped: setup 5.60 ps, hold 8.44 ps, setup TNS 0.0 ps, slew violations 9, clk skew 65.0 ps

The buffer repair found no setup or hold path to repair, and the split
placed three buffers (``eco_split.rpt``)::

    net                                      driver                       loads  span_um   far  result
    u_line_buffer/_02952_                    u_line_buffer/fill_data[230]$_DFF_P_     2     99.4     1  buffer at 89.05 61.56
    u_line_buffer/_02872_                    u_line_buffer/read_line[473]$_DFF_P_     2    105.1     1  buffer at 87.99 58.86
    u_rotate/net11286                        u_rotate/place11287              3     94.8     3  buffer at 119.32 83.79

Legalization moved the ``u_rotate`` buffer 18.2 um west, to (101.95,
79.38), and the other two by under 0.3 um; every other cell was locked. Six
nets were unrouted and routed again. The routing session joined six cut
wire pieces over the pins of six nets, as on rel13, and routed in four
rounds (118, 5, 4, then 0 violations) in 24.7 minutes, with no DRT-1231 and
no second attempt. On the new extraction (``eco_figures.rpt``)::

    figure                        before       after      change  result
    setup WNS at slow (ps)          4.95       10.08       +5.12  better
    setup TNS at slow (ps)           0.0         0.0        +0.0  same
    hold WNS at fast (ps)           0.84        8.44       +7.60  better
    slew violations                    9           0          -9  better
    clk skew at slow (ps)           65.3        65.0        -0.2  better

The worst setup path of the swapped layout ran through ``u_rotate/net11286``,
so the split also took setup from 5.60 to 10.08 ps. The routed slews of
the split nets at SS, from the layout's SPEF::

    u_rotate/place11287/Y                 18.7 ps   u_rotate/eco_split_18327/A    22.0 ps
    u_rotate/eco_split_18327/Y            59.7 ps   its three loads               68.0 to 68.1 ps
    u_line_buffer/fill_data[230] QN      187.4 ps   read_line[443] SI             61.6 ps
    u_line_buffer/read_line[473] QN      260.4 ps   response_data[206] SI         54.7 ps

Sign-off of the ECO layout
--------------------------

``signoff run --only electrical,slack,clocks,power,routing,drc,lvs,placement``
on 6 threads, 03:42 to 04:16, with its own ``--out``, and ``signoff/pending`` of commit
4376d0c (which still held the slew row)::

    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row sabah_lsu:electrical:slew/*: remove the row
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    figures: die_area_um2=33848 core_area_um2=32277 cell_area_um2=9324.8 wire_length_um=6.95e+05 power_mw=47.694 period_ns=1 setup_slack_ns=0.008216 hold_slack_ns=0.008643
    SIGNOFF FAIL sabah_lsu (not signed off): 7 passed; failed: electrical; not run: lock, design, ...

Setup at SS is +8.2 ps in sign-off (rel13: +5.6 ps), hold at FF +8.6 ps
as on rel13, and power 47.694 mW (rel13: 47.696 mW). No pin is over the slew limit at any corner in either mode, and the only
failing item is the stale pending row, which the next commit removes. The
worst slew left at SS is 319.5 ps against 320 ps, at
``u_alloc/held_leader[1][2]`` (SI), a pin that no split touched. It is a
scan hop from an SDFHx1 in ``u_staging``: 262.1 ps on rel13's flow layout,
and 319.5 ps on rel13's ECO layout too, once the recovery had moved the
driving flop and the pin's own flop to RVT. The recovery refuses a swap that
puts a pin over a limit, with no margin, so it may leave pins just under
one; this one meets the limit by 0.5 ps on an exact SPEF.
