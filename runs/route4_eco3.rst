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

``make signoff SIGNOFF_FLAGS=--record`` on this layout, with every flow
stage and the ECO stage up to date by their keys, passed 6 of 6 steps:

::

    SIGNOFF PASS sabah_lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  clk_insertion          295.5 ps at u_line_buffer/read_line[462]$_DFF_P_/CLK (at most 350.0 ps)
    PASS  clk_skew               67.6 ps over all 10119 sinks (at most 80.0 ps)
    PASS  slvt_share             835 of 68045 logic cells end in _ASAP7_75t_SL, 1.227% (at most 35.0%)
    PASS  leakage_cells          472.07 uW of standard-cell leakage at SS (at most 569.95 uW)
    PASS  leakage_cells          59.65 uW of standard-cell leakage at TT (no bar given, LEAKAGE_MAX_UW)
    scan_shift: PASS, 16 chains with 10315 flops shift intact, 385 s
    four_state: PASS, 28 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (route4_eco2)
     - route4_eco3
   * - setup WNS at SS
     - +10.722 ps
     - +10.062 ps (``u_store/read_b_entry[0]`` to ``l1_req_data[451]``)
   * - hold WNS at FF and TT
     - +4.96 and +18.3 ps
     - +2.44 ps (scan hop into ``g_hold[1].value[500]``) and +20.2 ps
   * - ``clk`` insertion and skew (clock report)
     - 297.0 and 68.9 ps
     - 295.5 and 67.6 ps
   * - clock pin slew at TT
     - 48.9 ps
     - 48.8 ps
   * - IR drop, VDD and VSS
     - 2.10% and 1.05%
     - 2.10% and 1.05%
   * - power on the workload at TT
     - 48.77 mW, leakage 0.878 mW
     - 48.06 mW, leakage 0.820 mW
   * - standard-cell leakage at SS and TT (leakage report)
     - 1,139.9 and 131.7 uW
     - 472.1 and 59.7 uW
   * - cells (RVT, LVT, SLVT)
     - 68,152 (0, 67,317, 835)
     - 68,045 (59,699, 7,511, 835)
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0

The standard-cell leakage at SS is 41% of release 1.1's, against the
target of half, and the plan expected 463 uW. What is left is the ``clk`` tree and its gates (226.0 uW),
the logic left LVT (82.3 uW) and the RVT logic (80.6 uW). The worst setup
path moved from the return network to the L1 store data, whose cells kept
their 10 ps floor. Hold at FF fell to 2.44 ps because release 1.1's 107 hold
cells are not in this layout: the RVT flops and logic delayed the scan hops
and SRAM inputs that needed them.

The SRAM inputs' worst hold at FF rose from +4.96 to +9.64 ps (lane map
write data, ``wd_in[122]``), since their launch flops are RVT now.

The 17 recorded figures were written to ``runs/signoff.csv``: setup and hold
slack, power, cell area (9,313.9 um2) and wire length (695,670 um) changed.

Paths that the swaps made critical
----------------------------------

Sign-off's setup slack at SS in func for every endpoint, on release 1.1's
layout and on this one, whose wires are the same. The ten worst endpoints
after the recovery, with their slack before it:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.1 (ps)
     - route4_eco3 (ps)
   * - ``u_store/read_b_entry[0]`` to ``u_store/l1_req_data[451]``
     - 151.12
     - 10.06
   * - ``u_return/rotate_word[1]`` to ``u_staging/...group_data[0][0]``
     - 52.38
     - 10.14
   * - ``u_alloc/last_changed[3]`` to ``u_req_queue/write_pointer[6]``
     - 55.67
     - 10.52
   * - ``u_store/read_b_entry[1]`` to ``u_store/l1_req_data[52]``
     - 140.23
     - 10.62
   * - ``u_alloc/last_line[40]`` to ``u_req_queue/write_data[22]``
     - 36.06
     - 10.71
   * - ``u_return/rotate_word[19]`` to ``u_staging/...group_data[0][6]``
     - 34.43
     - 10.71
   * - ``u_line_buffer/read_line[479]`` to ``u_staging/...group_data[3][17]``
     - 18.39
     - 10.80
   * - ``u_return/rotate_word[10]`` to ``u_staging/...group_data[2][10]``
     - 33.47
     - 10.85
   * - ``u_alloc/last_line[40]`` to ``u_alloc/entry_line[2][36]``
     - 68.49
     - 10.95
   * - ``u_req_queue/prefetch[0][1]`` to ``u_store/assembly_lane[50][0]``
     - 72.23
     - 11.02

Endpoints under 20, 40 and 100 ps went from 13, 98 and 1,264 to 171, 1,027
and 3,195 (staging file 67 and store path 45 of the 171), and none is under
10 ps. The L1 store data from the store's read register, with 140 to 151 ps
before, took the largest share, since every cell on it changed.

Broken inputs
-------------

``make report-bad`` on this layout first failed one case of its own: the
copy that turns two cells in five from LVT to SLVT reached only 5% SLVT,
since most cells are RVT now, and the layout report passed it. The case now
swaps RVT cells too, and the rerun failed every broken input on its item
(``report_bad: 0 cases failed``), the four leakage cases among them.

Repeatability
-------------

The ECO stage ran a second time from the same routed database, in a flow
variant of its own (``make eco FLOW_VARIANT=base2`` on a copy of the flow's
results and stamps). The two runs wrote the same ``6_final.def``,
``6_final.v``, ``6_final.sdc``, ``6_1_fill.sdc``, swap and clock reports,
and figures. Their SPEFs differ in the ``*DATE`` line only, their GDS files
in the time stamps of the library and structure records only (219 records),
and the recovery reports in the seconds that each round took.

A third run, with the ECO scripts of commit ae27102 (the worst-slack,
register and hold-buffer lookups shared in ``scripts/report_lib.tcl``, one
path search for the near-critical counts), wrote the same ``6_final.def``,
``6_final.v``, ``6_final.sdc``, clock, swap and figure reports, and a
recovery report equal but for the seconds. The leakage report on route4_eco3
with those scripts read 472.07 uW at SS and the same slack table. The
sign-off was not rerun on that commit.

Trials before this run
----------------------

A first trial of the recovery on a copy of the same layout, at the ECO's
own 5 ps margin, moved 60,162 cells and left 34 pins over the 320 ps slew
limit at SS: the check of limits read its report through
``with_output_to_variable``, which caught nothing, and the pins were
looked up by pattern, which matched no name with brackets. The report now
goes to a file and pins are found by their full names. A review of the
plan on that trial (``doc/design_review.rst``, R28 to R33) then found that
the return network went to 5.06 ps with 268 endpoints under 20 ps, so the
recovery keeps 10 ps and moves LVT cells only. Editing ``flow/eco_swap.tcl``
while a session ran it broke that session at its end, since OpenROAD reads
the script as it goes.
