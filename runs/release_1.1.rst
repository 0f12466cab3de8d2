Release 1.1: sign-off of the release commit
===========================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of the
release commit deb76c0 at ``/tmp/rel11``, with no local change and
``build/`` linked to the flow's cache. Every flow stage, ``yosys`` to
``eco``, reported itself up to date by its key, so the run judged
route4_eco2's layout (``runs/route4_eco2.rst``). It took 44 min 24 s with
``signoff run -j 8``::

    signoff run signoff/sabah_lsu.toml -D variant=base -D layout=base_eco --out build/signoff/full -j 8 --release
    PASS  slack        36 of 36 items passed, 357 s
    PASS  clocks       16 of 16 items passed, 2193 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sabah_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may stand open, and ``signoff/pending`` is
empty. The ``record`` check found the run's figures equal to
``runs/signoff.csv``, which the recorded sign-off of route4_eco2 wrote, so
the layout and its sign-off repeat exactly from the committed files. The
project's scripts in the same run passed 5 of 5::

    PASS  clk_insertion          297.0 ps at u_line_buffer/read_line[462]$_DFF_P_/CLK (at most 350.0 ps)
    PASS  clk_skew               68.9 ps over all 10119 sinks (at most 80.0 ps)
    PASS  slvt_share               835 of 68152 logic cells end in _ASAP7_75t_SL, 1.225% (at most 35.0%)
    SCAN PASS: 16 chains after 3450 shifts
    FOUR-STATE PASS: no control output unknown from clk edge 4 and hclk edge 2 to clk edge 167
    signoff: 5 passed, 0 failed

Not applicable: the configuration freezes nothing, the kit has no antenna
rules, no view is committed for the ``rebuilt`` check, the design has one
level, and the project lists no fault of its own.

The views of release 1.1 were built and checked from the recorded
sign-off's parasitics (``runs/route4_eco2.rst``, Views), which this run
extracted again into ``build/signoff/full``.

Views from the release run
--------------------------

After the release run, ``make views views-check`` with its default inputs
(the ECO layout and the release run's parasitics in
``build/signoff/full``) rebuilt the Liberty views, the netlist and the
SPEF copies and passed 33 of 33 items in 14 min 16 s, with the same port
timing differences as before (2.23 ps at SS, 1.95 ps at FF).

CI
--

``.ci/run`` in a clean clone of commit 92c3cfe with an empty ``HOME``
passed, with ``make views-check`` running beside it::

    flow: 4 passed, 0 failed
    test: 6 passed, 0 failed

    real    18m17.346s

A second run, in a clean clone of commit 81dda0b on an otherwise idle
machine, passed the same 6 of 6 steps in 25 min 55 s, and the run at
commit b50b6de took 28.1 minutes (``runs/route4.rst``). All three made the
same global placement (the same overflow and wire length trace), but its
time varied, so the 20-minute aim is met in one of the three runs:

.. list-table::
   :header-rows: 1

   * - step
     - b50b6de
     - 92c3cfe
     - 81dda0b
   * - synthesis (``1_2_yosys``, one thread)
     - 201 s
     - 148 s
     - 172 s
   * - floorplan (``2_1_floorplan``)
     - 151 s
     - 101 s
     - 90 s
   * - global placement (``3_3_place_gp``, 8 threads)
     - 813 s
     - 530 s
     - 833 s
   * - whole CI run
     - 28.1 min
     - 18.3 min
     - 25.9 min

Global placement is timing-driven and uses 2.1 to 2.3 of its 8 threads on
average. Its time, not the project's checks, sets the CI time, and
shortening it means changing the placement of the signed-off layout.

A last run, in a clean clone of commit 85e2803 (after the shared latency
proc of ``runs/route4_eco2.rst``), passed 6 of 6 steps in 21 min 17 s.
