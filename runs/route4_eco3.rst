Route4 ECO 3: leakage recovery
==============================

The third ECO stage on route4's routed layout recovers leakage. The flow's
layout is release 1.1's, unchanged (flow of commit 3c39a56, RTL of commit
dccaf1c): every flow stage reported itself up to date by its key. The ECO
scripts are those of commit 3f860db, and ``make eco`` took 30 minutes on 8
threads. Its layout picture is ``runs/route4_eco3.png``, and
``runs/route4_eco3_flavour.png`` shows every cell by threshold flavour.

The stage now does three things in order, all by master swaps on the routed
wires:

1. The skew trim of release 1.1 (``flow/eco_clock.tcl``): 22 clock cells
   from SLVT to LVT, skew 90.5 to 67.8 ps, as in route4_eco2.
2. The leakage recovery (``flow/eco_recover.tcl``): LVT logic cells, scan
   flops and hold buffers to RVT in rounds of falling slack, each round
   checked on every path (doc/plan.rst, Leakage).
3. The setup and hold swaps of release 1.1, which found 3 setup swaps (the
   same three cells from LVT to SLVT) and no hold swap.

No violation was left after the swaps, so the stage kept the swapped design
without buffer repair or routing. No wire changed, no hold cell was added,
and the router did not run.

Recovery
--------

From ``build/flow/reports/asap7/sabah_lsu/base_eco/eco_recover.rpt``::

    recovery: 67172 candidates, standard-cell leakage 1139.4 uW at the slow corner, before: 7 setup and 107 hold endpoints under margin, 0 limit pins
    setup endpoints at the slow corner under 10, 20 and 40 ps before: 7, 29, 107
    round     slack>=    tried reverted     kept passes seconds
    round         250    37954        5    37949      2 67
    round         150    13770      522    13248      2 61
    round         100     6304      570     5734      3 74
    round          70     3038     1155     1883      4 72
    round          50     2029     1356      673      3 59
    round          35     1561     1349      212      8 154
    setup endpoints at the slow corner under 10, 20 and 40 ps after: 7, 188, 1087
    recovery: 59699 of 67172 candidates to RVT (logic 48558, flops 8863, hold buffers 2278), 4957 refused (limit 13, setup 4944), 2516 under the last threshold, leakage 1139.4 to 471.9 uW at the slow corner, 520 s

Nine in ten candidates changed. The refused cells and those under the last
threshold sit mostly in the staging file, the return network and the L1
request path, as the flavour picture shows.

ECO figures
-----------

On the ECO's own extractions, before and after the swaps
(``eco_figures.rpt``)::

    figure                        before       after      change  result
    setup WNS at slow (ps)         -3.31       10.06      +13.37  better
    setup TNS at slow (ps)          -6.0         0.0        +6.0  better
    hold WNS at fast (ps)         -15.25        2.44      +17.69  better
    slew violations                    0           0          +0  same
    clk skew at slow (ps)           90.5        67.6       -22.9  better

Release 1.1 needed 107 hold cells for the scan hops from
``u_line_buffer/read_line`` into the ``g_hold`` registers and for the bank 0
high SRAM's address. The RVT launch flops and logic delay those paths by
more than the 15.25 ps that they missed, so hold at FF is met without them,
though by 2.44 ps only, under the ECO's 5 ps margin.

Sign-off
--------

To be filled from ``make signoff SIGNOFF_FLAGS=--record`` on this layout.
