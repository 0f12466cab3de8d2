Release 1.0: sign-off of the release commit
===========================================

``make signoff SIGNOFF_FLAGS=--release`` ran in the working tree of the
release commit 65ef1a7, with no local change (``git status`` empty) and
``build/`` linked to the flow's cache, so every flow stage was up to date by
its key and the run judged route3's layout. It took 29 min 39 s with
``signoff run -j 8``.

::

    SIGNOFF FAIL sabah_lsu (not signed off): 25 passed; failed: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  clk_insertion          431.9 ps at u_line_buffer/g_bank[0].u_low/u_macro/clk (at most 350.0 ps)
    FAIL  clk_skew               127.7 ps over all 10119 sinks (at most 80.0 ps)
    signoff: 3 passed, 2 failed

Under the release bars every item of ``signoff/pending`` fails, so the four
open groups fail instead of standing open. The ``record`` check passed: the
run's figures equal ``runs/signoff.csv``, which route3's recorded sign-off
wrote (setup -44.639 ps, hold -15.945 ps, clock pin slew 67.9 ps, 53.79 mW,
IR drop 2.111%, 33,848 um2, 71,186 cells, 3 router markers). The clock
report, layout report, scan shift and four-state runs gave route3's results
again (``make clock-report`` and ``make layout-report`` as in the README,
scan shift through 16 chains of 10,315 flops, no unknown control output).

Before this run, ``make signoff SIGNOFF_FLAGS=--release`` started the flow
again from the floorplan twice, because make passed ``SIGNOFF_FLAGS``, and
then the report and gate variables, down to ORFS, whose variable list
entered the floorplan's key. Both runs were stopped. The second had rerun
floorplan, placement and detailed placement, and its results were byte for
byte those of route3 (``cmp`` on every file of the variant), so the flow
repeats exactly at 8 threads. The key now leaves those variables out.

After the release commit landed, ``make views views-check`` with its
default inputs (route3's layout and the release run's parasitics in
``build/signoff/full``) rebuilt the views in 11 min 30 s and passed 33 of 33
items: port timing within 1.60 ps of the routed design at SS and 1.58 ps at
FF, and the clock report's figures (304.2, 368.5 and 431.9 ps for ``clk``)
found again. ``make views-summary`` on those views printed the same tables
as on the scratch route3 views that ``doc/integration.rst`` was written from.
