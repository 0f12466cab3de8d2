Leakage of release 1.1
======================

Release 1.1's layout (route4 after its second ECO stage, ``runs/route4_eco2.rst``;
flow of commit 3c39a56, ECO scripts of commit 9ec34a5) was measured before any
leakage recovery, on a copy of its routed database. Two measurements were
made:

* ``signoff run --only power`` on the layout (``-D layout`` naming the copy),
  which gives the power at TT on the bench's workload, macros included.
* ``scripts/leakage_report.tcl`` (``make leakage-report``) at SS and at TT.
  The report takes each cell's leakage from its Liberty as the mean over its
  states, and at SS it times the layout on an extraction of its routed
  wires with the layout's own SDC.

Sign-off's power
----------------

From ``build/signoff/power_r11/report.json``::

    power_mw=48.772  leakage_power_mw=0.878  macro_power_mw=31.763
    internal_power_mw=28.563  switching_power_mw=7.331  clock_power_mw=3.673

The 0.878 mW of leakage holds the SRAMs' and the register file's 0.773 mW.

Standard-cell leakage
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - SS (uW)
     - TT (uW)
   * - clock tree
     - 574 SLVT, 25 LVT
     - 180.4
     - 29.8
   * - clock gates
     - 154 SLVT
     - 45.5
     - 7.2
   * - flops
     - 10,330 LVT, 1 SLVT
     - 262.0
     - 27.0
   * - logic
     - 54,576 LVT, 106 SLVT
     - 643.6
     - 66.8
   * - hold buffers
     - 2,386 LVT
     - 8.4
     - 0.9
   * - standard cells
     - 68,152
     - 1,139.9
     - 131.7
   * - SRAMs and register file
     - 6
     - 773.4
     - 773.4

::

    PASS  cell_leakage           68158 cells with leakage, 0 without a positive figure ; 108013 fill, decap and tap cells left out
    PASS  leakage_cells          1139.90 uW of standard-cell leakage at SS (no bar given, LEAKAGE_MAX_UW)
    PASS  leakage_cells          131.67 uW of standard-cell leakage at TT (no bar given, LEAKAGE_MAX_UW)

Setup slack at SS
-----------------

Flops, logic cells and hold buffers by the worst setup slack at their
outputs. The report's worst slack is sign-off's, 10.72 ps::

    unit                       < 0  0 to 10  10 to 25  25 to 50  50 to 100  100 to 200  200 to 400   >= 400  unconstrained
    g_quad[0].u_agu              0        0         0         0        300        1195         669      476              0
    u_alloc                      0        0         0       117        778        1030        1029     1043             13
    u_req_queue                  0        0         0        28        326         506         144      611             74
    u_return                     0        0        25        30        157         384         240     1146              0
    u_rotate                     0        0       166       408       1369        2042         669       44              0
    u_sort                       0        0         0         0          8          31        2010     1125             15
    u_staging                    0        0        66       399       1603        2720        3063     2028              0
    all                          0        0       257      1050       5687       12372       24898    22899            236

Of 67,399 such cells, 47,797 have at least 200 ps of slack and 6,994 less
than 100 ps. The leakage plan (``doc/plan.rst``, Leakage) is drawn from
these figures.

What went wrong first
---------------------

Three earlier versions of the report gave wrong figures, and each was
mended before these were taken:

* Leakage from the timer with states propagated from the inputs read
  861.5 uW at SS. Its own ``cell_leakage`` item failed on 512 inverters
  behind the line buffer's SRAM outputs, which had no state with leakage.
* Leakage from the timer with every net at a duty of 0.5 read 712.4 uW. The
  timer weighs a condition such as ``(A * !Y)`` as if its pins were
  independent, so an inverter counted a quarter for each of its two states
  and half its leakage (INVx1, LVT, SS: 2.42 nW against the Liberty's mean
  of 4.83 nW). Flops list every input state and came out right. The report
  now reads the Liberty's mean itself (``report_liberty_leakage``).
* The slack table put no ``u_rotate`` cell under 200 ps. The routed wires
  were extracted in the report's session, and the timer saw none of them
  (the clock report failed its ``clk_tree`` item the same way, 739 clock
  nets without parasitics). The extraction is now written and read back as
  SPEF, and the report reads the layout's SDC, with the tree's constraints
  on ``scan_en``, instead of the flow's SDC.

Not run
-------

The leakage at FF was not measured. The report's slack counts a flop's
outputs only, so its own setup check at D is not in the table.
