Release 1.2: rebuild from an empty build folder
================================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
with an empty ``build/``, so that every stage is rebuilt from committed
files. It takes about five hours, and it is made in parts: each part goes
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

Not yet run
-----------

The sign-off with ``--release`` was stopped ten minutes in, to free the
machine for the checks of commit ae27102. That commit moved the ECO stage's
key, so the next part reruns the ECO stage (about 22 minutes, and the same
layout by ``runs/route4_eco3.rst``), then the sign-off with ``--release``,
the project's scripts, and the views and their check, from the flow stages
finished here.

CI
--

``.ci/run`` in a clean clone of commit fe45ee9 with an empty ``HOME`` passed
6 of 6 steps in 25 minutes, beside ``make views views-check`` and this
rebuild, and in a clean clone of commit ae27102, whose layout check reads
through ``scripts/report_lib.tcl``, 6 of 6 in 23 minutes.
