Clock tree trials for release 1.3
=================================

Release 1.2's ``clk`` tree was SLVT at every level and met the 80 ps skew
limit only through the ECO stage's 22 clock cell swaps. These runs chose the
flavour of each level, tried three ways of balancing the tree in the tree
step, and measured the tree step's estimate against global routing and the
routed SPEF. All of them start from the placed database of the flow at
commit 14d300d (release 1.2's placement, rebuilt on this machine), whose
keys up to detailed placement equal release 1.2's.

Trials at placement
-------------------

Each trial runs the tree step as the flow does (scan enable tree, ``clk``
tree, the builder's ``hclk`` tree, legalization) and measures on placement
parasitics with clock wires estimated on M5. Figures are the tree step's own
``Clock placed`` lines: late rise arrivals at SS over the 10,113 registers
and 7 macro clock pins. Each trial took 2 minutes without sizing and 8 to 12
minutes with it, on one to four threads.

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - registers (ps)
     - macros (ps)
     - insertion
     - skew
   * - t1
     - every level LVT, no sizing
     - 269.0 to 328.3
     - 260.0 to 284.3
     - 328.3
     - 68.3
   * - t2
     - root, H levels SLVT; taps and below LVT; no sizing
     - 248.3 to 307.6
     - 239.4 to 263.5
     - 307.6
     - 68.3
   * - t3
     - t2 with each level sized to its target
     - 257.6 to 306.5
     - 247.8 to 262.0
     - 306.5
     - 58.7
   * - t13
     - t3 with SLVT taps (the release's tree)
     - 250.6 to 298.0
     - 244.0 to 254.9
     - 298.0
     - 54.0
   * - t9
     - t3 with 40 parts moved between taps (11 to 13 loads a tap)
     - 257.6 to 316.8
     - 257.5 to 264.5
     - 316.8
     - 59.2
   * - t10
     - t9 with SLVT taps
     - 250.6 to 309.4
     - 249.7 to 257.0
     - 309.4
     - 59.6
   * - t12
     - t9 with ICG x4DC to x8DC sizes, two rounds of tap and part sizing,
       a buffer in front of 140 early parts, leaves no larger than BUFx8
     - 282.6 to 318.3
     - 259.9 to 270.4
     - 318.3
     - 58.4

Trial t13 repeated an earlier run of the same settings (t5) to the tenth of
a picosecond. Sizing took about 10 ps off the skew (t2 to t3). Moving parts
evened the taps' loads but made their nets 57 to 94 um long, against 25 to
79 um. The buffers in front of early parts narrowed the parts' spread from
32 to 14 ps, but the leaves, which cannot be slowed much at light load,
kept the registers' spread, and the insertion rose by 12 to 20 ps.

The first version of the sizing measured each candidate without wire on the
cell's nets, since ``swapMaster`` drops their parasitics: a tap that read
208.8 ps read 197.2 ps after a swap to BUFx12, and 215.0 ps once estimated
again. The tree step now estimates the cell's nets again after each swap
(``est::estimate_parasitic_net``), which agreed with a full estimate on two
cells and three sizes each. Every sized trial in the table ran with the fix.

Global routing of the moved taps (cts5_moves)
---------------------------------------------

The flow ran from the tree step to global routing with t9's tree and a
slew limit of 55 ps::

    Clock placed: clk insertion 316.1 ps, skew 56.3 ps, worst sink slew 54.9 ps at SS
    Clock routed_globally: clk insertion 371.1 ps, skew 105.9 ps, worst sink slew 63.0 ps at SS

The four middle taps, which took parts from their heavier neighbours, took
33 to 53 ps of wire at global routing against 11 to 15 ps estimated, with
up to 162 ps of slew at their loads (``clktree_tap_2_2``). Part moves were
left out of the release's tree step. A run of t12's tree (cts5_delay) was
stopped in global routing when the release run started.

Routed tree without sizing (route5_lvt)
---------------------------------------

A rebuild of commit 14d300d was started to give release 1.2's layout on
this machine. A working copy of the configuration with the levels below the
taps in LVT was in place when its tree step started, so it built t2's tree
with SLVT taps and no sizing, under release 1.2's stage key. It ran through
detailed routing and the final reports and was stopped in the ECO stage,
and its build folder is not used for any release. It is the only routed
tree of this shape, so it is kept as a measurement:

.. list-table::
   :header-rows: 1

   * - figure
     - placement (tree step)
     - global routing
     - routed SPEF (clock report)
   * - ``clk`` insertion
     - 298.9 ps
     - 290.5 ps
     - 287.2 ps
   * - ``clk`` skew
     - 66.0 ps
     - 82.9 ps
     - 75.2 ps
   * - ``hclk`` insertion and skew
     -
     -
     - 113.4 and 12.0 ps

Per level, the mean cell and wire delay at SS on the placement estimate
against the routed SPEF of the same database (routed arrivals are the
latest at each cell's loads)::

    level     cells  cell est/SPEF   wire est/SPEF (max)   arrival at loads, est | SPEF
    root        1    25.3 / 24.0     18.4 / 17.6           49.0          |  46.5
    center      2    33.0 / 32.4     24.0 / 15.1           105.6-106.3   |  93.1-94.9
    quadrant    4    38.5 / 33.7     13.0 /  9.5           156.0-158.2   | 134.4-139.2
    tap        16    34.9 / 32.4     11.1 / 14.0 (28.1)    185.9-209.2   | 161.1-194.1
    gate      154    35.0 / 35.5      1.0 /  1.2 (10.6)    217.5-257.6   | 193.9-247.3
    group      25    32.1 / 31.0      0.8 /  0.8           214.6-242.8   | 187.8-222.8
    leaf      530    39.5 / 39.0      1.1 /  2.5 (8.7)     241.1-298.9   | 213.1-287.2
    macro       6    44.8 / 44.7      2.5 /  3.0           232.9-256.2   | 212.1-228.9

The nets above the taps are routed on M6 and M7, whose resistance is about
60% of M5's, so the estimate is high there for every branch alike. The taps'
and leaves' nets are routed longer than their Steiner trees, so heavy
branches lose time that light ones do not. The tap with 14 loads
(``clktree_tap_3_3``) took 28.1 ps of wire routed against 19.2 estimated,
and the one with 1 load 1.6 against 2.0.
