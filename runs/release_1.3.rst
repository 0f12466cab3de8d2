Release 1.3: the release runs
=============================

Release 1.3 had two release runs. The first (rel13, commit 5274854) ended
SIGNOFF FAIL on nine pins over the slew limit; the ECO stage's split of
commits 1392204 and 4376d0c mends them (``runs/eco_slew_split.rst``). The
second (rel13b, below) ended SIGNOFF PASS and is the release.

First run (rel13)
-----------------

The first release run (rel13) is ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of commit 5274854 at ``/var/cache/sabah_lsu/rel13``, with
``build/`` linked to an empty folder and the locked files beside the clone.
It started at 21:07 and rebuilt every stage on 8 threads, detailed routing
on 14. The clock, leakage and layout reports of commit 9edcd2e, whose clock
report adds the FF, level, tap and trunk items, were run by hand on the
flow's layout and the ECO layout of the same run, beside it.

CI of commit 9edcd2e, in a clean clone with an empty ``HOME`` at nice 10
beside this run, passed 6 of 6 steps (flow 4 of 4, test 6 of 6) in 22
minutes.

Synthesis to placement
~~~~~~~~~~~~~~~~~~~~~~

Every stage up to detailed placement has release 1.2's key, and the tree
step took the same placed database as the trials of
``runs/route5_clock_tree.rst``.

Tree step
~~~~~~~~~

The tree step built and sized the tree exactly as trial t13::

    Clock balance tap     16 cells, arrivals 184.6 to 205.8 ps before, 188.4 to 204.4 ps after, target 205.8 ps: BUFx24_ASAP7_75t_SLx14 BUFx8_ASAP7_75t_SLx1 BUFx4_ASAP7_75t_SLx1
    Clock balance part   179 cells, arrivals 216.5 to 252.4 ps before, 220.6 to 251.7 ps after, target 252.4 ps: ...
    Clock balance leaf   530 cells, arrivals 245.3 to 296.1 ps before, 249.5 to 296.1 ps after, target 285.7 ps: ...
    Clock balance macro    6 cells, arrivals 238.5 to 254.0 ps before, 243.7 to 254.0 ps after, target 255.7 ps: ...
    Clock repaired: clk insertion 298.0 ps, skew 54.0 ps, worst sink slew 48.3 ps at SS

The picture ``runs/rel13_clock_tree.png`` shows the tree step's cells by
level and flavour.

Global and detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing's repair inserted 649 buffers for slew, resized 121 cells and
inserted 43 buffers for setup (40 ps margin), and 329 hold buffers (12 ps
margin), in 27 minutes::

    Clock routed_globally: clk insertion 318.4 ps, skew 78.4 ps, worst sink slew 56.1 ps at SS
    worst slack max 39.72
    worst slack min 11.47

The latest sinks moved from 298.0 to 318.4 ps while the mean moved by 4 ps,
as in route5_lvt, where the skew then came back from 82.9 to 75.2 ps routed.
Detailed routing ended with no violation after 7 rounds in 61.6 minutes::

    [INFO DRT-0199]   Number of violations = 34935.
    [INFO DRT-0199]   Number of violations = 5787.
    [INFO DRT-0199]   Number of violations = 4590.
    ...
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

The flow's own layout
~~~~~~~~~~~~~~~~~~~~~

The clock report of commit 9edcd2e on the flow's routed layout and its SPEF
(``base/6_final.odb``)::

    PASS  clk_insertion          287.7 ps at u_line_buffer/read_line[462]$_DFF_P_/CLK (at most 350.0 ps)
    PASS  clk_skew               65.3 ps over all 10119 sinks (at most 80.0 ps)
    PASS  clk_insertion_ff       205.0 ps at u_line_buffer/read_line[469]$_DFF_P_/CLK (at most 350.0 ps)
    PASS  clk_skew_ff            50.4 ps over all 10119 sinks (at most 80.0 ps)
    PASS  hclk_insertion         112.0 ps at u_config/ahb_hreadyout$_SDFF_PP1_/CLK (at most 350.0 ps)
    PASS  hclk_skew              10.4 ps over all 218 sinks (at most 80.0 ps)
    PASS  hclk_insertion_ff      71.6 ps at u_config/ahb_hreadyout$_SDFF_PP1_/CLK (at most 350.0 ps)
    PASS  hclk_skew_ff           8.6 ps over all 218 sinks (at most 80.0 ps)
    PASS  clk_levels             8 levels of 1 to 530 cells
    PASS  clk_level_flavour      one flavour at each of 8 levels
    FAIL  clk_tap_spread         28.5 ps at SS over 16 taps, 31.2 ps at clktree_tap_0_3 to 59.7 ps at clktree_tap_2_2 (at most 10.0 ps)
    PASS  clk_trunk_width        113 segments of 8 trunk nets, each at the rule's width of its layer

The earliest ``clk`` sink is at 222.5 ps, the mean at 261.6 ps. The taps'
routed delays at SS and FF (tap input to latest load)::

    clktree_tap_0_0   11 loads (gate 4, group 6, macro 1)     SS  38.8 ps  FF  27.8 ps
    clktree_tap_0_1   18 loads (gate 14, group 4)             SS  47.4 ps  FF  34.7 ps
    clktree_tap_0_2   21 loads (gate 19, group 2)             SS  52.9 ps  FF  39.9 ps
    clktree_tap_0_3    1 loads (group 1)                      SS  31.2 ps  FF  20.0 ps
    clktree_tap_1_0   10 loads (gate 10)                      SS  44.6 ps  FF  33.7 ps
    clktree_tap_1_1    9 loads (gate 8, macro 1)              SS  41.5 ps  FF  30.1 ps
    clktree_tap_1_2   12 loads (gate 10, group 1, macro 1)    SS  49.7 ps  FF  39.5 ps
    clktree_tap_1_3   20 loads (gate 13, group 7)             SS  54.2 ps  FF  43.5 ps
    clktree_tap_2_0   13 loads (gate 13)                      SS  54.6 ps  FF  44.1 ps
    clktree_tap_2_1    5 loads (gate 4, macro 1)              SS  40.9 ps  FF  27.0 ps
    clktree_tap_2_2    7 loads (gate 6, macro 1)              SS  59.7 ps  FF  49.1 ps
    clktree_tap_2_3    7 loads (gate 5, group 1, macro 1)     SS  39.1 ps  FF  28.2 ps
    clktree_tap_3_0   11 loads (gate 11)                      SS  47.9 ps  FF  36.3 ps
    clktree_tap_3_1   14 loads (gate 14)                      SS  45.0 ps  FF  32.7 ps
    clktree_tap_3_2   12 loads (gate 10, group 2)             SS  41.8 ps  FF  30.5 ps
    clktree_tap_3_3   14 loads (gate 13, group 1)             SS  52.1 ps  FF  43.0 ps

The tap with one load is the fastest, and ``clktree_tap_2_2``, a middle tap
with 7 loads, the slowest, from its routed wire. The leakage report at SS
on this layout gives the ``clk`` and ``hclk`` tree 43.55 uW (575 LVT and
24 SLVT cells) and the clock gates 7.54 uW (154 LVT), and 964.55 uW of
standard cells in all, before the recovery; the layout report gives 121 of
68,238 logic cells in SLVT (0.18%) and every staging cell inside the fence.

ECO stage
~~~~~~~~~

The ECO stage (``flow/eco_swap.tcl``) measured the flow's layout and
recovered leakage as in release 1.2, then found no setup or hold path under
its 5 ps margins::

    ECO before: setup 4.95 ps, hold 0.84 ps, setup TNS 0.0 ps, slew violations 9, clk skew 65.3 ps
    ECO recovery: 60067 of 67372 candidates to RVT (logic 48705, flops 8898, hold buffers 2464), 4933 refused (limit 17, setup 4916), 2372 under the last threshold, leakage 964.5 to 295.1 uW at the slow corner, 374 s
    ECO setup round 1: 1 paths from 4.84 ps, 15 cells tried, 1 swapped in 5 s
    ECO swaps: 60067 to RVT, 1 for setup, 0 for hold, SLVT share 122 of 68238 logic cells, 0.18% (limit 35%)
    ECO swapped: setup 5.60 ps, hold 8.44 ps, setup TNS 0.0 ps, slew violations 9, clk skew 65.0 ps

Hold at FF rose from 0.84 to 8.44 ps through the RVT launch cells, over the
5 ps margin, so no hold cell was needed. Nine pins were over the Liberty
slew limit at SS before and after the swaps, the worst 413.5 ps against
320 ps at ``u_line_buffer/read_line[443]`` (SI), on nets driven by
``u_line_buffer`` scan flops' QN, and two groups of pins in ``u_rotate`` at
328.8 ps. The swaps cannot mend them, and the buffer repair (``flow/eco.tcl``)
repairs setup and hold only, so it changed nothing and left no net to route::

    ECO repaired: setup 5.60 ps, hold 8.44 ps, setup TNS 0.0 ps, slew violations 9, clk skew 65.0 ps
    ECO: 0 nets to route again
    ECO: 6 wire pieces joined over pins of 6 nets, 0 nets to route again

The routing session then ran: the cut wire piece join of
``flow/eco_route.tcl`` found and joined six pieces, and the router went
over the whole design. Its first round took 12.6 minutes and left 3
violations, and its second round cleared them, in 26.6 minutes in all, with
no DRT-1231 in the log and no second attempt::

    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

This is the first whole ECO route through the join. The ECO stage was not
run a second time from the same routed database, so its repeatability is
not shown.

Sign-off
~~~~~~~~

``signoff run --release`` on the ECO layout started at 00:33 and ended at
01:05 on 8 threads::

    FAIL  electrical   11 of 13 items passed, 372 s
            fail slew/func/SS: 9 pins over; worst u_line_buffer/read_line[443]$_DFF_P_/SI 0.4135 ns (at most 0.32), u_line_buffer/response_data[206]$_DFF_P_/SI 0.4098 ns (at most 0.32)
            fail slew/shift/SS: 9 pins over; worst u_line_buffer/read_line[443]$_DFF_P_/SI 0.4135 ns (at most 0.32), u_line_buffer/response_data[206]$_DFF_P_/SI 0.4098 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 379 s
    PASS  clocks       16 of 16 items passed, 1903 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=47.696 period_ns=1 setup_slack_ns=0.005598 hold_slack_ns=0.008643 ...
    SIGNOFF FAIL sabah_lsu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, LVS, DRC, routing, IR drop and power among them.
The project's reports of commit 9edcd2e on the ECO layout and its SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO layout (release 1.3)
     - release 1.2
   * - ``clk`` insertion and skew at SS
     - 222.5 to 287.5 ps, skew 65.0 ps
     - 227.9 to 295.5 ps, skew 67.6 ps
   * - the same at FF
     - 204.9 ps, skew 50.3 ps
     - not measured
   * - ``hclk`` insertion and skew at SS (FF)
     - 111.8 and 10.5 ps (71.5 and 8.5 ps)
     - 100.5 and 11.4 ps
   * - taps' routed delays at SS
     - 31.2 to 59.7 ps, spread 28.5 ps (FAIL)
     - not measured
   * - ``clk`` tree and clock gates, leakage at SS and TT
     - 51.1 and 6.4 uW
     - 226.0 uW at SS
   * - standard-cell leakage at SS and TT
     - 295.2 and 28.8 uW
     - 472.1 and 59.7 uW
   * - SLVT share
     - 122 of 68,238 cells, 0.18%
     - 835 of 68,045, 1.23%

``make signoff`` then ran the project's scripts of commit 5274854 and ended
at 01:12 with 5 of 6 steps passed (``signoff run`` the one failed): the clock
report (SS items only at that commit: 287.5 ps, 65.0 ps), the layout report
(7 of 7), the leakage report at SS and TT (4 of 4 each), the scan shift (16
chains, 10,315 flops shift intact on the final netlist, 378 s) and the
four-state run (no control output unknown, 24 s). ``make report-bad`` of commit d0c9ccb on the flow's layout passed
18 of 19 cases: ``weak_tap`` cannot prove its item while ``clk_tap_spread``
fails on the good run. The layout picture of the ECO layout is
``runs/rel13_eco.png``.

Second run (rel13b)
-------------------

The second release run (rel13b) is ``make signoff SIGNOFF_FLAGS=--release``
from an empty ``build/`` (``/var/cache/sabah_lsu/rel13b_build``) on 8
threads, detailed routing on 14, started at 02:58. Its flow stages ran in a
clean clone of commit 4376d0c, the ECO split of
``runs/eco_slew_split.rst``. That commit's ``signoff/pending`` still held
the slew row and the tap spread row, which the sign-off would have failed on
once the slew was mended (run ecot), so the run's ``make`` was stopped as
soon as the ECO stage was stamped, and ``make signoff
SIGNOFF_FLAGS=--release`` went on in a clean clone of commit b3cb3da with
``build/`` linked to the same folder. The two commits differ in
``README.md``, ``runs/`` and ``signoff/pending`` only; ``make flow-keys`` in
the second clone gave every stage key of the first, so every flow stage was
up to date there and only the sign-off and the project's scripts ran
(``mk/signoff.mk``). A first start of this run, from commit 1392204 at
about 02:36, was stopped in global placement once run ecot had found the split stopping
with STA-0116, and the run was started again from 4376d0c. CI of commit b3cb3da, in a clean clone with an empty
``HOME`` at nice 10 beside the ECO stage, passed 6 of 6 steps (flow 4 of 4,
test 6 of 6) in 27.4 minutes.

Flow stages
~~~~~~~~~~~

Every stage from synthesis to the final report repeated rel13's: the tree
step's database (``4_cts.odb``) is equal byte for byte to rel13's, the tree
step printed the same balance and levels (insertion 298.0 ps, skew 54.0 ps
at placement), global routing the same figures (318.4 ps and 78.4 ps,
worst slack +39.72 and +11.47 ps), detailed routing the same violation
counts round by round to 0 after 7 rounds, and the flow's routed SPEF
(``base/6_final.spef``) equals rel13's but for its date line. The flow's
layout is therefore rel13's, with its clock report (287.7 ps and 65.3 ps at
SS, 205.0 ps and 50.4 ps at FF) and its nine slew pins. The stages took:
synthesis 4 minutes, floorplan 2, global placement 15, detailed placement
10, the tree step 16, global routing 28, detailed routing 58, final 6.

ECO stage
~~~~~~~~~

The ECO stage ran from 05:17 to 06:05: extraction 1 minute, the swap
session 9, the buffer repair and split 2, the routing session 27, and the
final report and GDS 8. Its swap session printed rel13's and ecot's lines
(``runs/eco_slew_split.rst``)::

    ECO before: setup 4.95 ps, hold 0.84 ps, setup TNS 0.0 ps, slew violations 9, clk skew 65.3 ps
    ECO recovery: 60067 of 67372 candidates to RVT (logic 48705, flops 8898, hold buffers 2464), 4933 refused (limit 17, setup 4916), 2372 under the last threshold, leakage 964.5 to 295.1 uW at the slow corner, 337 s
    ECO swaps: 60067 to RVT, 1 for setup, 0 for hold, SLVT share 122 of 68238 logic cells, 0.18% (limit 35%)
    ECO swapped: setup 5.60 ps, hold 8.44 ps, setup TNS 0.0 ps, slew violations 9, clk skew 65.0 ps
    ECO: violations left after the swaps, so the buffer repair and routing follow
    ECO: 3 nets split, every net over a limit is listed in .../eco_split.rpt
    ECO repaired: setup 10.07 ps, hold 8.44 ps, setup TNS 0.0 ps, slew violations 0, clk skew 65.0 ps
    ECO: 6 nets to route again, listed in .../eco_touched_nets.rpt
    ECO: 6 wire pieces joined over pins of 6 nets, 0 nets to route again
    [INFO DRT-0199]   Number of violations = 118.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    ECO after: setup 10.08 ps, hold 8.44 ps, setup TNS 0.0 ps, slew violations 0, clk skew 65.0 ps

``eco_split.rpt`` equals ecot's, and the routing had no DRT-1231 and no
second attempt. The ECO stage thus ran twice from the same routed layout,
as ecot on rel13's and here on rel13b's (equal SPEF), and the two routed
ECO layouts' SPEF (``base_eco/6_final.spef``) are equal but for the date
line.

Sign-off
~~~~~~~~

``signoff run --release`` on the ECO layout, 06:05 to 06:39 on 8 threads::

    PASS  electrical   13 of 13 items passed, 311 s
    PASS  slack        36 of 36 items passed, 313 s
    PASS  power        4 of 4 items passed, 1008 s
    PASS  ir           2 of 2 items passed, 1194 s
    PASS  routing      6 of 6 items passed, 1774 s
    PASS  drc          3 of 3 items passed, 1785 s
    PASS  clocks       16 of 16 items passed, 1974 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_lanes=8 bench_lanes_per_cycle=8 bench_hit_latency_cycles=10 synth_cells=64300 die_area_um2=33848 core_area_um2=32277 cell_area_um2=9324.8 wire_length_um=6.95e+05 power_mw=47.694 period_ns=1 setup_slack_ns=0.008216 hold_slack_ns=0.008643 timed_endpoints=46030 exceptions=8 excepted_endpoints=684 max_delays_ns=1 issue_rate_share=1
    SIGNOFF PASS sabah_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 21 checks passed as well (lock, placement, size, structure,
design, grid, equiv, crossings, parasitics, corners, lvs, bench, macros,
coverage, gatesim, rtl, mutants, exceptions, constrained, sdc, goals). From
``report.json``:

* setup at SS +8.216 ps (``l1_req_ready`` into
  ``u_req_queue/prefetch[2][59]``), shift +492.6 ps;
* hold at FF +8.643 ps and at TT +17.9 ps, in func and shift (a scan hop
  from ``u_req_queue/write_data[52]`` into ``write_pointer[6]``);
* slew at SS: no pin over, worst 319.5 ps at
  ``u_alloc/held_leader[1][2]`` (SI); clock pin slew at TT 40.63 ps;
* power 47.694 mW on the workload at TT, clock power 3.270 mW, leakage
  0.795 mW, SRAMs 31.763 mW;
* IR drop VDD 2.10% (14.7 mV), VSS 1.05%;
* mean register arrival of ``clk`` 242.0 ps at SS, 193.8 ps at TT and
  168.1 ps at FF; of ``hclk`` 98.1, 74.9 and 61.8 ps;
* 68,241 placed cells, utilization 54.26%.

Project scripts
~~~~~~~~~~~~~~~

``make signoff`` then ran the project's scripts of commit b3cb3da on the
ECO layout and the sign-off's SPEF:

* clock report: every item but one passed (287.5 ps and 65.0 ps at SS,
  204.9 ps and 50.3 ps at FF; ``hclk`` 111.8 and 10.5 ps; 8 levels, each
  one flavour; 113 of 113 trunk segments at the rule's width)::

    FAIL  clk_tap_spread         28.5 ps at SS over 16 taps, 31.2 ps at clktree_tap_0_3 to 59.7 ps at clktree_tap_2_2 (at most 10.0 ps)

* layout report 7 of 7: 122 of 68,241 logic cells SLVT (0.179%), 60,067
  RVT and 8,052 LVT; 9,900 of 9,900 staging cells inside the fence;
  utilization 54.26%;
* leakage report at SS and TT 4 of 4 each: standard cells 295.24 uW at SS
  and 28.82 uW at TT; ``clk`` and ``hclk`` tree 43.55 uW (575 LVT, 24 SLVT)
  and clock gates 7.54 uW (154 LVT) at SS, 5.70 and 0.74 uW at TT;
* scan shift: 16 chains with 10,315 flops shift intact on the final
  netlist (367 s);
* four-state: no control output unknown from ``clk`` edge 4 and ``hclk``
  edge 2 (27 s).

``make signoff`` ended at 06:50 with 5 of 6 steps passed, the clock report
the one failed, on ``clk_tap_spread`` alone. The clock report of the same
commit on the flow's own layout (``base/6_final.odb`` and its SPEF, run by
hand) passed the same items with rel13's figures: 287.7 ps and 65.3 ps at
SS, 205.0 ps and 50.4 ps at FF, and the same tap spread (FAIL). The layout
picture of the release layout is ``runs/rel13b_eco.png``; the tree step's
picture equals ``runs/rel13_clock_tree.png`` byte for byte.

Views
~~~~~

``make views views-check views-bad`` in the second clone, on the release
layout and the sign-off's parasitics, 06:45 to 07:07 on 2 threads:
``views_check: 38 passed, 0 failed`` (port timing within 2.25 ps at SS and
1.82 ps at FF; the Liberty views' leakage 1,068.64 uW at SS and 790.57 uW
at FF; the views' insertion equal to the routed tree's without derates or
port driver: ``clk`` 194.86 to 265.43 ps at SS), and ``views_bad: every
broken case failed its item`` (6 cases). ``make views-summary
VIEWS_RUN_NAME=rel13b`` printed the tables of ``doc/integration.rst``.
The same views made earlier from run ecot's layout gave the same summary.

Record
~~~~~~

``signoff run --record`` on the same layout in the second clone (its own
``--out``, 6 threads, 07:10 to 07:52, beside CI) ended ``SIGNOFF PASS
sabah_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` with rel13b's figures, and wrote ``runs/signoff.csv``:
setup 0.008216 ns, hold 0.008643 ns, power 47.6941 mW, cell area
9,324.84 um2 and wire length 695,001 um, in place of release 1.2's
figures (0.010062 ns, 0.002439 ns, 48.0618 mW, 9,313.89 um2, 695,670 um).
The ``record`` check now compares later runs with release 1.3.

CI of the release commit 5556c3d, in a clean clone with an empty ``HOME``
beside this run, passed 6 of 6 steps (flow 4 of 4, test 6 of 6) in 24.8
minutes.
