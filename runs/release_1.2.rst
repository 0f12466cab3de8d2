Release 1.2: rebuild from an empty build folder
================================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
with an empty ``build/``, so that every stage is rebuilt from committed
files. It takes about five hours, and it was made in parts: each part goes
on from the stages that the last one finished, since a stage is redone only
when the content of its inputs changes.

First part
----------

A clean clone of commit 3f860db at ``/tmp/rel12``, with ``build/`` linked to
an empty folder, ran ``make grt`` and then ``make final`` on 8 threads, at a
lower priority than the ECO and sign-off runs of route4_eco3 beside it. The
flow's stages have the same keys at commit 3f860db as at release 1.1 (the
ECO stage's key alone moved), so this part is the check that release 1.1's
layout still rebuilds.

The rebuilt stages were compared with route4's, which made release 1.1:

.. list-table::
   :header-rows: 1

   * - stage
     - compared
     - result
   * - synthesis
     - ``1_2_yosys.v``, ``1_synth.sdc``
     - equal byte for byte
   * - floorplan
     - every instance's master, place and orientation, and every net's pin
       count (68,007 instances)
     - equal
   * - placement
     - the same (68,815 instances), and ``3_place.sdc``
     - equal
   * - clock tree
     - the same (71,448 instances), and ``4_cts.sdc``
     - equal
   * - global routing
     - the same (72,397 instances), ``5_1_grt.sdc`` and the routing
       guides (``route.guide``)
     - equal
   * - detailed routing and final reports
     - ``6_final.def``, ``6_final.v``, ``6_final.sdc``, ``5_route.sdc``, and
       ``6_final.spef`` without its date line
     - equal

An earlier attempt of this part, at commit 665bf57, loaded RVT in every stage
and barred it there. Its Yosys netlist differed from release 1.1's in 67,087
lines of ``1_2_yosys.v``, and every later stage moved (139,723 lines of the
tree's instance list differed), so RVT is now loaded from the ECO stage on
(``mk/flow.mk``). That attempt was stopped in detailed routing.

Second part
-----------

The clone was brought to commit 7049e45 and ``make signoff
SIGNOFF_FLAGS=--release`` started there at 03:09. Every flow stage was up to
date by its key, and the ECO stage ran in 22 minutes. It made the same
recovery as route4_eco3 (59,699 of 67,172 candidates to RVT, 1,139.4 to
471.9 uW at SS on its own figures) and kept the swapped design without
buffer repair or routing. Its layout equals route4_eco3's, which is signed
off (``runs/route4_eco3.rst``): ``6_final.def``, ``6_final.v`` and
``6_final.sdc`` are equal byte for byte, the SPEF but for its date line and
the GDS but for its time stamps. ``signoff run --release`` then started on
it.

Third part: the release sign-off
--------------------------------

The sign-off with ``--release`` of the second part was stopped ten minutes
in, to free the machine for the checks of commit ae27102, and that commit
moved the ECO stage's key. The third part ran in a fresh clean clone of
commit 3005e8d at ``/tmp/rel12b``, with no local change and ``build/``
linked to the folder of the first two parts. ``make signoff
SIGNOFF_FLAGS=--release`` started at 04:35 and ended at 05:42 (8 threads).

* Every flow stage, ``yosys`` to ``final``, was up to date by its key.
* The ECO stage reran (21 minutes, 04:35 to 04:56) and made the same
  swaps as route4_eco3: 22 clock cells for the skew (67.8 ps on its own
  figure), 59,699 of 67,172 candidates to RVT (1,139.4 to 471.9 uW at SS),
  3 setup swaps and no hold swap, so it kept the swapped design without
  buffer repair or routing.
* Its layout equals route4_eco3's: ``6_final.def``, ``6_final.v`` and
  ``6_final.sdc`` byte for byte, ``6_final.spef`` but for its date line, and
  ``6_final.gds`` but for its time stamps. ``6_1_fill.sdc`` has the same
  lines, with two pairs of macro derate lines in another order.
* ``signoff run --release`` took 1,925 s of checks::

    PASS  slack        36 of 36 items passed, 381 s
    PASS  power        4 of 4 items passed, 981 s
    PASS  drc          3 of 3 items passed, 1806 s
    PASS  clocks       16 of 16 items passed, 1925 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=48.062 period_ns=1 setup_slack_ns=0.010062 hold_slack_ns=0.002439 ...
    SIGNOFF PASS sabah_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Under the release bars nothing may stand open, and ``signoff/pending``
  is empty. The ``record`` check found the run's figures equal to
  ``runs/signoff.csv``, which route4_eco3's recorded sign-off wrote.
* The project's scripts in the same run passed, 6 of 6 steps with the
  sign-off::

    PASS  clk_insertion          295.5 ps at u_line_buffer/read_line[462]$_DFF_P_/CLK (at most 350.0 ps)
    PASS  clk_skew               67.6 ps over all 10119 sinks (at most 80.0 ps)
    PASS  hclk_insertion         100.5 ps at u_config/ahb_hreadyout$_SDFF_PP1_/CLK (at most 350.0 ps)
    PASS  hclk_skew              11.4 ps over all 218 sinks (at most 80.0 ps)
    PASS  slvt_share               835 of 68045 logic cells end in _ASAP7_75t_SL, 1.227% (at most 35.0%)
    PASS  leakage_cells          472.07 uW of standard-cell leakage at SS (at most 569.95 uW)
    PASS  leakage_cells          59.65 uW of standard-cell leakage at TT (no bar given, LEAKAGE_MAX_UW)
    scan_shift: PASS, 16 chains with 10315 flops shift intact, 386 s
    FOUR-STATE PASS: no control output unknown from clk edge 4 and hclk edge 2 to clk edge 167
    signoff: 6 passed, 0 failed

  The clock, layout and two leakage reports equal those of route4_eco3's
  recorded sign-off but for the checkout's path.
* ``make flavour-picture`` and ``make layout-picture`` on the release
  layout wrote pictures equal byte for byte to
  ``runs/route4_eco3_flavour.png`` (cells by threshold flavour) and
  ``runs/route4_eco3.png``, so those two pictures are the release layout's.

Views
-----

In the same clone, after the sign-off, ``make views views-check`` built the
views from the release layout and the release run's parasitics and passed
33 of 33 items in 18 minutes on 2 threads, with port timing within 2.25 ps
of the routed design at SS and 1.82 ps at FF, as on route4_eco3.

Those views had no leakage: ``write_timing_model`` writes none, and it
gives the cells' summed area (17,179.8 um2, without its semicolon) in place
of the macro's outline. Commit f395bc8 makes ``make views`` run the leakage
report at each view's corner and write ``cell_leakage_power`` (standard
cells and macros) and the outline's area into the Liberty views, and adds
five items to ``make views-check`` and two cases to ``make views-bad``. In
a clean clone of f395bc8 at ``/tmp/rel12c`` on the same ``build/``,
``make views views-check views-bad`` took 19 minutes::

    PASS  liberty_area_SS              area 33847.893 um2, the abstract's outline 33847.893 um2
    PASS  liberty_leakage_SS           view 1245.47 uW; leakage report at SS 472.07 uW of standard cells and 773.40 uW of macros
    PASS  leakage_report_SS            views' report 472.07 uW of standard cells, .../build/reports/leakage_SS.rpt 472.07 uW
    PASS  port_timing_SS               46 of 46 figures, worst difference 2.25 ps (at most 3.0)
    PASS  liberty_area_FF              area 33847.893 um2, the abstract's outline 33847.893 um2
    PASS  liberty_leakage_FF           view 810.68 uW; leakage report at FF 37.28 uW of standard cells and 773.40 uW of macros
    PASS  port_timing_FF               46 of 46 figures, worst difference 1.82 ps (at most 3.0)
    views_check: 38 passed, 0 failed
    views_bad: no_leakage passed, the check exits 1 with FAIL liberty_leakage_SS view None uW; ...
    views_bad: cell_area passed, the check exits 1 with FAIL liberty_area_FF area 17179.781 um2, the abstract's outline 33847.893 um2
    views_bad: every broken case failed its item

``make views-summary`` on these views printed the same tables as on
route4_eco3's.

So every stage of release 1.2 was rebuilt from committed files, in parts,
in clean clones on a ``build/`` that started empty: the flow's stages at
commit 3f860db (first
part), and the ECO stage, the sign-off, the project's scripts and the views
at commit 3005e8d (this part). Between those commits the flow's stage keys
did not move; the ECO stage's did, and it reran here.

Fourth part: the release commit
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran again in a fresh clean clone of
the release commit 98b7fe3 at ``/tmp/rel12d``, with no local change and
``build/`` linked to the same folder. Every stage, ``yosys`` to ``eco``, was
up to date by its key, so it judged the layout of the third part. It took
48 minutes with ``signoff run -j 8``, beside a CI run::

    PASS  clocks       16 of 16 items passed, 2221 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sabah_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  clk_insertion          295.5 ps at u_line_buffer/read_line[462]$_DFF_P_/CLK (at most 350.0 ps)
    PASS  clk_skew               67.6 ps over all 10119 sinks (at most 80.0 ps)
    PASS  leakage_cells          472.07 uW of standard-cell leakage at SS (at most 569.95 uW)
    scan_shift: PASS, 16 chains with 10315 flops shift intact, 366 s
    signoff: 6 passed, 0 failed

CI
--

``.ci/run`` in a clean clone of commit fe45ee9 with an empty ``HOME`` passed
6 of 6 steps in 25 minutes, beside ``make views views-check`` and this
rebuild, and in a clean clone of commit ae27102, whose layout check reads
through ``scripts/report_lib.tcl``, 6 of 6 in 23 minutes.

``.ci/run`` in a clean clone of the release commit 98b7fe3 with an empty
``HOME`` passed 6 of 6 steps in 26 minutes, beside the fourth part's
sign-off::

    flow: 4 passed, 0 failed
    test: 6 passed, 0 failed

    real    26m16.203s

Views after the release: commit 65ea45f
---------------------------------------

Commit 65ea45f gives the views one reader of the leakage report
(``check_views.py`` imports it from ``liberty_supply.py``) and reads the
Liberty cell group and the LEF outline once. In a clean clone of 65ea45f at
``/tmp/rel12e``, with ``build/`` linked to the release run's folder, ``make
views views-check views-bad`` passed 38 of 38 items in 23.5 minutes, with the
same figures as at f395bc8: port timing within 2.25 ps at SS and 1.82 ps at
FF, the views' leakage 1,245.47 uW at SS and 810.68 uW at FF, and every one
of the six broken cases failed its item. The Liberty views it wrote were
equal byte for byte to those of f395bc8. ``.ci/run`` in a clean clone of
65ea45f at ``/tmp/ci14`` with an empty ``HOME`` passed 6 of 6 steps (flow 4
of 4, test 6 of 6) in 24.2 minutes. The logs of these two runs were on the
machine that made them and are not kept; the figures above are the ones its
output printed.

Fifth part: one run from an empty ``build/`` on another machine
-----------------------------------------------------------------

The machine that made the parts above was replaced by another of the same
kind (15 cores, 48 GiB), and every folder under ``/var/cache`` was gone. In
a clean clone of commit 65ea45f at ``/tmp/rel12n``, with ``build/`` linked to
an empty folder, ``make signoff SIGNOFF_FLAGS=--release`` ran from
``yosys`` to the end in one go, from 10:02 to 11:37 (94 minutes; flow on 8
threads, routing on 14). The flow's stages took 64 minutes (synthesis 1.5,
global placement 5.4, tree 4.5, global routing 14.0, detailed routing 26.9,
final report 3.9). The ECO stage's swaps gave the same before and after as
route4_eco3 (setup -3.31 to +10.06 ps, hold -15.25 to +2.44 ps, clk skew
90.5 to 67.6 ps) and added no hold cell, so it routed nothing. The sign-off
passed 28 checks with ``lock`` not applicable, since the clone had no
locked files beside it; every figure of ``report.json`` equalled the
release's (setup +10.062 ps SS, hold +2.439 ps FF, power 48.062 mW,
leakage 0.820 mW, IR drop 2.10%, clock pin slew 48.756 ps, DRC 0, 68,045
cells). With the locked files beside the clone, the same command judged
the same stages again (14:13 to 14:42, every stage up to date)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sabah_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  clk_insertion          295.5 ps at u_line_buffer/read_line[462]$_DFF_P_/CLK (at most 350.0 ps)
    PASS  clk_skew               67.6 ps over all 10119 sinks (at most 80.0 ps)
    PASS  hclk_insertion         100.5 ps at u_config/ahb_hreadyout$_SDFF_PP1_/CLK (at most 350.0 ps)
    PASS  hclk_skew              11.4 ps over all 218 sinks (at most 80.0 ps)
    PASS  leakage_cells          472.07 uW of standard-cell leakage at SS (at most 569.95 uW)
    PASS  leakage_cells          59.65 uW of standard-cell leakage at TT (no bar given, LEAKAGE_MAX_UW)
    scan_shift: PASS, 16 chains with 10315 flops shift intact, 229 s
    FOUR-STATE PASS: no control output unknown from clk edge 4 and hclk edge 2 to clk edge 167
    signoff: 6 passed, 0 failed

``make flavour-picture layout-picture`` on this build wrote pictures equal
byte for byte to ``runs/route4_eco3_flavour.png`` and
``runs/route4_eco3.png``. So one command rebuilt release 1.2 from committed
files on an empty ``build/``, with the same layout and figures.

``.ci/run`` in a clean clone of 65ea45f at ``/tmp/ci15`` with an empty
``HOME`` passed 6 of 6 steps (flow 4 of 4, test 6 of 6) in 11.0 minutes,
beside the start of that run.

In the same clone, ``make views views-check views-bad`` then passed 38 of 38
items in 12.5 minutes (port timing within 2.25 ps at SS and 1.82 ps at FF;
the views' leakage 1,245.47 uW at SS and 810.68 uW at FF), and every broken
case failed its item. ``.ci/run`` in a clean clone of commit f51ec44, which
records this part, passed 6 of 6 steps in 12.5 minutes.
