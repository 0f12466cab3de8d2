# Sabah-LSU

Sabah-LSU is the gather-scatter load/store unit of a mobile GPU shader core,
built as one flat ASAP7 hard macro (`sabah_lsu`) for a 1.0 GHz core clock. It
takes one half-warp per cycle from warp issue, forms the lane addresses, bins
them into 64-byte lines, fetches each line once from the L1 data cache into a
tagless line buffer with a four-line reuse window, and returns one writeback
beat per half-warp, in issue order, through a staging register file. Stores
go the other way as byte-enabled L1 line writes. Configuration and event
counters sit on a 400 MHz AHB-Lite port. The macro holds five
`fakeram7_64x256` SRAMs (line buffer and lane map) and one
`fakeregfile_128x64` (L1 request queue), and is built with `LANES = 8`.

![placed cells by unit, run route4](runs/route4_placement_small.png)

The picture shows route4's placement by unit: the line buffer SRAMs in two
columns at the middle, the lane map SRAM on the north edge, the request
queue's register file in the south-west corner, and the staging register
file in its fence on the east side beside the return network. The full-size
picture with counts, the `clk` tree by level and the routed layout are in
`runs/` (`route4_placement.png`, `route4_clock_tree.png`, `route4.png`,
`route4_eco2.png` for release 1.1's ECO layout, and `route4_eco3.png` and
`route4_eco3_flavour.png`, the cells by threshold flavour, for the leakage
recovery, and `rel13_clock_tree.png`, release 1.3's `clk` tree by level and flavour,
`rel13_eco.png`, the first release run's routed ECO layout, and
`rel13b_eco.png`, release 1.3's routed layout).

## Status

The design goes through the whole flow, from the RTL to a streamed GDS with
detailed routing run to its end and an ECO stage, and through the whole
sign-off, and is **signed off**. The current release is release 1.3, the
`clk` tree rebuilt in the tree step (`doc/release_1.3.rst`). Release 1.2,
the leakage recovery (commit 98b7fe3, `doc/release_1.2.rst`), and release
1.1 (commit deb76c0, `doc/release_1.1.rst`) were route4's layout after its
ECO stages.

Release 1.3's flow builds the whole `clk` tree in the tree step: SLVT at the
root, both H levels and the taps, LVT below them, each level one flavour and
sized to its target, the trunk rule at the width that the router builds,
and an ECO stage that swaps no clock cell and splits the nets over a slew
limit. Its release run (rel13b, `runs/release_1.3.rst`, second run) is
`make signoff SIGNOFF_FLAGS=--release` from an empty `build/`: the flow
stages in a clean clone of commit 4376d0c, then the sign-off and the
project's scripts in a clean clone of commit b3cb3da on the same `build/`
(the commits differ in records and `signoff/pending` only, and every stage
key is equal). It ends **SIGNOFF PASS** with 29 checks passed and an empty
`signoff/pending`; the layout report, leakage report, scan shift and
four-state pass, and the clock report passes every item but
`clk_tap_spread`, the one missed target. The first release run (rel13,
commit 5274854) ended SIGNOFF FAIL on nine pins over the slew limit, which
the ECO's split mends (`runs/eco_slew_split.rst`). Every figure of the
table is from rel13b, the reports being those of commit b3cb3da; release
1.2's are from `doc/release_1.2.rst`.

| target | limit | release 1.3 (run rel13b) | release 1.2 | source | state |
| --- | --- | --- | --- | --- | --- |
| `clk` insertion at SS, flow's layout (no ECO) | 335 ps aim, 350 ps cap | 287.7 ps (FF 205.0 ps) | 296.0 ps | `make clock-report SIGNOFF_LAYOUT=base` | met |
| `clk` insertion at SS, ECO layout | 335 ps | 287.5 ps (FF 204.9 ps) | 295.5 ps | `make clock-report` | met |
| `clk` skew at SS, flow's layout, no clock cell swapped | 80 ps | 65.3 ps (FF 50.4 ps) | 90.5 ps | `make clock-report SIGNOFF_LAYOUT=base` | met |
| `clk` skew at SS, ECO layout | 80 ps | 65.0 ps (FF 50.3 ps) | 67.6 ps after 22 clock cell swaps | `make clock-report` | met |
| `hclk` insertion and skew at SS (FF), ECO layout | 350 and 80 ps | 111.8 and 10.5 ps (71.5 and 8.5 ps) | 100.5 and 11.4 ps | `make clock-report` | met |
| one flavour at each tree level | every level | 8 levels, each one flavour | mixed by the swaps | `make clock-report` | met |
| spread of the 16 taps' routed delays at SS | 10 ps | 28.5 ps (31.2 ps at a tap with one load to 59.7 ps) | not measured | `make clock-report` | **missed**: the clock report's `clk_tap_spread` fails |
| trunk built at the rule's width | every routed segment | 113 of 113 segments | narrowed by a routing hook | `make clock-report` | met |
| clock pin slew at TT | 60 ps | 40.6 ps | 48.8 ps | `signoff run` | met |
| `clk` tree and clock gate leakage at SS | a third of release 1.2's (75.3 uW) | 51.1 uW (43.55 tree, 7.54 gates), 23%; 6.4 uW at TT | 226.0 uW | `make leakage-report` | met |
| standard-cell leakage at SS and TT | under release 1.2's at SS | 295.2 and 28.8 uW | 472.1 and 59.7 uW | `make leakage-report` | met |
| power on the workload at TT | at most release 1.2's | 47.69 mW | 48.06 mW | `signoff run` | met |
| clock power on the workload at TT | reported | 3.27 mW | not recorded (release 1.1: 3.67 mW) | `signoff run` | reported |
| setup at SS, hold at FF, func and shift | 0 ps, and the ECO's 5 ps margin at FF | +8.2 ps (`l1_req_ready` into `u_req_queue/prefetch`) and +8.6 ps (a scan hop in `u_req_queue`) | +10.1 and +2.4 ps | `signoff run` | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over; worst 319.5 ps at SS (`u_alloc/held_leader[1][2]` SI) | none over | `signoff run` | met |
| SLVT share | 35% | 122 of 68,241 cells (0.18%) | 835 of 68,045 (1.23%) | `make layout-report` | met |
| staging fence, utilization | locked box, 70% | 9,900 of 9,900 cells inside; 54.3% | the same box | `make layout-report` | met |
| scan chains, four-state | 16 chains intact, no unknown control output | 16 chains, 10,315 flops, shift intact; none unknown | the same | `make scan-shift`, `make four-state` | met |
| DRC, LVS, routing, IR drop, every other `signoff run` check | sign-off | 29 checks passed, 5 not applicable, `record` 19 of 19 against release 1.2's recorded figures; `runs/signoff.csv` now holds release 1.3's (run record13) | passed | `signoff run` | met |

### Release 1.2

Release 1.2 keeps route4's routed layout and wires, and its ECO stage
recovers leakage (`flow/eco_recover.tcl`, `doc/plan.rst`, Leakage): it
moves 59,699 LVT cells to the RVT master of the same footprint, keeps every
setup path above 10 ps and needs no hold cell, so no wire changes. This
layout was first made and signed off as run route4_eco3
(`runs/route4_eco3.rst`). The release run, `make signoff
SIGNOFF_FLAGS=--release` in clean clones whose every stage was rebuilt from
an empty `build/`, ends SIGNOFF PASS with 29 checks passed and an empty
`signoff/pending`, and the project's clock, layout and leakage reports,
scan shift and four-state run pass (`runs/release_1.2.rst`). Standard-cell
leakage at SS fell from 1,139.9 to 472.1 uW, 41% of release 1.1's, against
a target of half, and power on the workload from 48.77 to 48.06 mW.

Figures below come from route4's flow (commit 3c39a56, RTL of commit
dccaf1c, frozen) and the ECO stage of commit 3005e8d, from the release run
(`runs/release_1.2.rst`, third part) and the other runs named in the last
column; `make signoff SIGNOFF_FLAGS=--release` in a clean clone of the
release commit 98b7fe3 gave the same figures (fourth part), and so did the
same command in one run from an empty `build/` on another machine, at
commit 65ea45f (fifth part: 94 minutes, and layout pictures equal byte for
byte to route4_eco3's). The release
run's `signoff run --release` found its 19 recorded
figures equal to route4_eco3's recorded sign-off (`runs/signoff.csv`, ECO
scripts of commit 3f860db), and its layout equal to route4_eco3's. The
figures of release 1.1 are in `runs/route4_eco2.rst` and
`doc/release_1.1.rst`. `runs/runs.csv` has every run and `runs/*.rst` their
records.

| target | limit | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock `clk`, func, SS with 5% OCV and 30 ps uncertainty | 1,000 ps, WNS 0 at sign-off | WNS +10.1 ps, no endpoint misses (`u_store/read_b_entry` into the L1 request data; release 1.1: +10.7 ps) | release 1.2 run, `signoff run` | met |
| fabric clock `hclk` | 2,500 ps | inside the figure above | release 1.2 run, `signoff run` | met |
| hold, every mode at TT and FF | 0 ps | +2.4 ps at FF in func and shift (a scan hop from `u_line_buffer/read_line` into `g_hold`), +20.2 ps at TT | release 1.2 run, `signoff run` | met |
| insertion delay of `clk` at SS (routed, SPEF) | 350 ps | 295.5 ps at `u_line_buffer/read_line` registers | release 1.2 run, `make clock-report` | met |
| skew of `clk` at SS (routed, SPEF) | 80 ps | 67.6 ps, 227.9 ps (bank 1 high SRAM) to 295.5 ps | release 1.2 run, `make clock-report` | met |
| insertion delay and skew of `hclk` at SS | 350 ps and 80 ps | 89.1 to 100.5 ps, skew 11.4 ps | release 1.2 run, `make clock-report` | met |
| clock pin slew at TT | 60 ps | 48.8 ps worst | release 1.2 run, `signoff run` | met |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit at any corner | release 1.2 run, `signoff run` | met |
| routing on M1 to M7, supply on M8 and M9, no open or short | locked limits | layers kept, no short or open, no router marker | release 1.2 run, `signoff run` | met |
| LVS tracing of the GDS | no short or open | no short, no open net, RVT masters included | release 1.2 run, `signoff run` | met |
| DRC | the kit's deck, no class beyond a stock block's | 0 markers outside the rules that stock blocks break | release 1.2 run, `signoff run` | met |
| static IR drop per rail at 2 mW per SRAM | 3% | VDD 2.10% (14.7 mV), VSS 1.05%, fed at the M9 pins | release 1.2 run, `signoff run` | met |
| power on the workload, TT | at most release 1.1's 48.77 mW | 48.06 mW, 31.8 mW of it the SRAMs, 0.82 mW leakage (release 1.1: 0.88) | release 1.2 run, `signoff run` | met |
| standard-cell leakage, each cell at its Liberty mean over its states | at most half of release 1.1's at SS (1,139.9 uW) | release 1.2 against release 1.1: SS 0.63 V 100 C 472.1 against 1,139.9 uW (41%); TT 59.7 against 131.7 uW; SRAMs and register file 773.4 uW at both | release 1.2 run and release 1.1 (`runs/leakage_baseline.rst`), `make leakage-report` | met |
| SLVT share of cells | at most 35% | 835 of 68,045 cells (1.23%); 59,699 RVT, 7,511 LVT | release 1.2 run, `make layout-report` | met |
| staging fence | fence and every staging cell inside the limits' box (142.0, 30.0) to (182.0, 131.0) um | fence 29.16 x 92.07 um inside the box; 9,903 of 9,903 staging cells inside the fence | release 1.2 run, `make layout-report` | met |
| die area | at most 34,000 um2 | 33,848 um2 | release 1.2 run, `signoff run` | met |
| utilization with macros | 52% at the start, at most 70% routed | 53% placed, 54.2% routed | route4 and the release 1.2 run, `make layout-report` | met |
| scan chains | 16 chains, each on one clock, shifting intact | 16 chains, 10,315 flops, shift through every chain intact on the final netlist with its RVT flops | release 1.2 run, `make scan-shift` | met |
| control outputs after reset, four-state | none unknown | none unknown from clk edge 4 and hclk edge 2 | release 1.2 run, `make four-state` | met |
| issue rate on unit-stride word loads held in the window | at least 0.98 of `LANES` per cycle | 8.0 of 8 lanes per cycle (1.0) | bench `test=workload` | met |
| hit latency of a buffered unit-stride load | at most 12 cycles | 10 cycles | bench `test=latency` | met |
| cells | planned 50,000, ceiling 100,000 | 64,300 at synthesis, 68,045 routed (taps, fill and decap left out) | release 1.2 run | met under the ceiling |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | 15 of 15 items; 100% of lines and branches; 30 of 30 and 19 of 20 | CI function step, release 1.2 run `signoff run` | met |
| RTL against the final netlist | every register proved or simulated equal | 7 of 7 items of the `rtl` check | release 1.2 run, `signoff run` | met |
| gate simulation, equivalence, crossings, structure | sign-off checks | every bench run passes on the synthesized and final netlists; equivalence proved with `scan_en` at 0; every crossing has its scheme; the 31 unread bus inputs are listed | release 1.2 run, `signoff run` | met |

The design has one level, so timing across levels does not apply.

### RTL freeze

The RTL is frozen at commit dccaf1c (stated in `doc/interface.rst`). From
there on an RTL change needs a reason from a report, a review or a failing
test. No routed result so far calls for one. On route4 the worst setup path
still runs from ``u_return/rotate_word`` through the rotate network into the
staging file, but the flow's layout missed it by 3.3 ps and cell swaps of
the ECO cleared it, so the select registers were not duplicated.

### Open items that the table does not show

* Main's flow builds release 1.3's tree, so `make signoff` on main no
  longer rebuilds release 1.2's layout; commit 14d300d does. Release 1.2's
  tree held 226 of its 472 uW at SS and met the skew limit only through the
  ECO stage's 22 clock cell swaps (90.5 ps routed alone).
* The taps of release 1.3's tree hold 1 to 21 parts each, and their routed
  delays spread over 28.5 ps against the 10 ps aim. Three ways were tried
  (`runs/route5_clock_tree.rst`): sizing each tap to its level's target
  (two taps could take a smaller buffer within the 45 ps slew limit),
  moving parts to even the taps' loads (the middle taps' nets then took up
  to 53 ps of wire at global routing, and the skew reached 105.9 ps), and a
  delay buffer in front of early parts (insertion 318 to 323 ps at
  placement). What limits it is the tap nets' load and routed wire: a tap
  with one load takes 31.2 ps, and `clktree_tap_2_2`, in the middle of the
  core, 59.7 ps with 7 loads.
* The flow's own layout (before the ECO) has nine pins over the slew limit
  at SS in func and shift (worst 339.7 ps against 320 ps, read on rel13's
  flow layout, whose SPEF rel13b's equals), on three wires
  of 95 to 105 um whose routed slew came out 41 to 49% over global
  routing's estimate, under its 25% margin. The ECO stage splits each net
  over a limit with one BUFx4 half-way (`eco_split_nets`, commits 1392204
  and 4376d0c; `runs/eco_slew_split.rst`), and release 1.3's layout has no
  pin over it. Global routing's margin was not changed, so that the flow's
  layout stays rel13's.
* The worst slew left is 319.5 ps against 320 ps, at a `u_staging` scan hop
  into `u_alloc`: the recovery's RVT swaps took it from 262.1 ps to just
  under the limit, since the recovery keeps no slew margin.
* The spread of the taps' delays is the project's clock report item
  `clk_tap_spread`, not a sign-off check, so it is listed here and fails
  `make clock-report`, and `signoff/pending` is empty.
* Hold at FF on release 1.2 was met by 2.4 ps, under the ECO's own 5 ps
  margin. The ECO now counts hold under its margin as a violation, and on
  release 1.3 the recovery's RVT cells took hold at FF from +0.84 to
  +8.44 ps, so no hold cell was needed.
* The recovery moves a cell to RVT only where every setup path stays above
  10 ps. On release 1.3, 4,933 cells were refused (4,916 of them for
  setup) and 2,372 had under 35 ps; on release 1.2 they were mostly in the
  staging file, the return network and the L1 request path. The rounds
  take back every cell of a round on a broken path, so some refused cells
  could have stayed RVT.
* RVT is loaded from the ECO stage on. With RVT loaded in synthesis and
  barred, Yosys wrote another netlist and every later stage moved, so
  synthesis and the stages up to routing keep LVT and SLVT to keep release
  1.1's layout (`mk/flow.mk`).
* The ECO's routing stopped in release 1.1 on cut wire pieces that route4's
  router left on scan pins (`runs/eco_route_cuts.rst`). `flow/eco_route.tcl`
  joins them before routing and routes once. In release 1.3's ECO stage it
  joined 6 wire pieces over the pins of 6 nets and routed the 6 split nets
  in four rounds (118, 5, 4, 0 violations) in a 27-minute session, with no
  DRT-1231 and no second attempt. The ECO stage ran twice from the same
  routed layout (run ecot on rel13's, and rel13b on its own, whose SPEF
  equals rel13's but for the date), and the two ECO layouts' SPEF are equal
  but for the date (`runs/release_1.3.rst`).
* The Liberty views carry the block's leakage at their corner, standard
  cells and macros together, from the leakage report's Liberty means, and
  the SRAMs' part comes from their typical-only views at both corners.
* The leakage report takes each cell's Liberty mean over its states. The
  sign-off's power check reads the leakage on the bench's workload instead
  (0.82 mW at TT with the macros on route4_eco3, 0.88 mW on release 1.1).
* Mutant 94 of the sign-off (bit 20 of the dropped-response counter) needs
  a million stray responses, far too long for the bench runs of
  `design.json`, so the sign-off still counts it as a survivor. Its test,
  `test=counters`, runs in `make bench-long` (about a minute with the build)
  and in `make test`, and fails on a copy of the RTL with the mutation
  (`runs/tests_m4.rst`). Mutant 14 (one snapshot synchronizer stage unreset)
  is caught by `test=resets`, since `doc/interface.rst` gives the edge at
  which a capture held over a core reset is taken, so the sign-off's mutant
  check catches 30 of 30 and 19 of 20.
* Loads whose lines are not in the window are accepted at 0.52 half-warps
  a cycle or better at a constant L1 latency of up to 60 cycles (run
  misses on the tree of commit 46db5be, whose CI gave the same figures;
  `runs/miss_rate.rst`), which `doc/interface.rst` states as one
  every two cycles. Beyond that the rate falls as the lane map fills, to
  0.32 at 150 cycles, and there an offer that leaves every other cycle
  empty ran faster (0.44, run misses_bad on a broken RTL copy) than a
  full-rate one. The RTL is frozen, so this
  is left. The bench is locked for the sign-off, so `test=misses` is a
  patch (`tests/cases/bench_misses.patch`) that `make bench-misses` applies
  to a copy of `tb/`.
* The flops-by-unit table in `doc/plan.rst` is generated by
  `scripts/flops_by_unit.py` from the frozen RTL (10,719 flops). The flops
  that the flow drops are traced there: the floorplan step removes unread
  bits of the lane map's and the request queue's prefetch entries (route4:
  10,718 flops synthesized, 10,331 placed).
* CI missed its 20-minute aim in seven of the eight runs on the machine
  that made releases 1.1 and 1.2, and met it on the machine that replaced
  it: 11.0 minutes at commit 65ea45f, beside the start of the release
  rebuild, and 12.5 minutes at commit f51ec44 (`runs/release_1.2.rst`,
  fifth part). Its time varies with the
  machine. `.ci/run` in clean clones with an empty `HOME`
  passed 6 of 6 steps each time: 28.1 minutes at commit b50b6de on an
  otherwise idle machine, 18.3 minutes at commit 92c3cfe with
  `make views-check` (2 threads) beside it, 25.9 minutes at commit 81dda0b
  and 21.3 minutes at commit 85e2803, both on an otherwise idle machine,
  25 minutes at commit fe45ee9 beside the views and a flow rebuild, 23
  minutes at commit ae27102 beside an ECO run, 26 minutes at the release
  commit 98b7fe3 beside its sign-off, 24.2 minutes at commit 65ea45f, and
  11.2 minutes at commit 46db5be on an otherwise idle machine, with 7 of 7
  steps once `make bench-misses` joined the set.
  The runs at b50b6de, 92c3cfe and 81dda0b made the same global
  placement (the same overflow and wire length trace), whose step took 813,
  530 and 833 s, and synthesis on one thread took 201, 148 and 172 s. The flow
  group sets the time: synthesis, the floorplan and timing-driven global
  placement (at 2.1 to 2.3 of its 8 threads on average), then the early
  sign-off and the layout checks. Shortening it means changing global
  placement, which reruns every later stage of the signed-off layout, so it
  was left (`runs/release_1.1.rst`).
* The shift mode's port budgets (4 ns on every port) sit in the project's
  toml, since the locked limits give none for shift.
* One `build/` folder serves every checkout of a commit: the flow's stage
  keys hash paths relative to the checkout and the work folder, and a
  second checkout at `/tmp/keycheck` with `build/` linked to the same folder
  reported every stage up to date (`runs/route4.rst`).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `sabah_lsu` |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench and bit-exact reference model |
| `model/` | Murphi models of the L1 messages and the allocation pipeline |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/`, `tests/` | layout target check, clock and layout reports, scan shift and four-state simulations, and their broken-input tests |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification (`plan.rst`, `interface.rst`), floorplan, review, model checking |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, GNU `patch` for `make bench-misses` (`.ci/run`
installs it) and, for `make model` only, Debian's `rumur`.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the CI set, in two groups side by side: `signoff run --only lock,design,bench,mutants,coverage` and the long bench runs (`make bench-long`, `make bench-misses`) in one, the flow through global placement with its checks, `signoff run --early` on the placed database and the layout target check with its broken-input test in the other |
| `make signoff` | the whole flow to GDS with the ECO stage (release 1.3's run rel13b on 8 threads: 47 minutes to the tree, 28 to global routing, detailed routing 58 on 14 threads, 6 to the final reports, 48 minutes for the ECO stage with its routing), then `signoff run` (33 minutes) and the project's scripts: `clock-report`, `layout-report`, `leakage-report`, `scan-shift` and `four-state`; it judges the ECO stage's layout, or the flow's with `SIGNOFF_LAYOUT=base`, and `SIGNOFF_FLAGS=--record` or `--release` is passed to `signoff run` |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow up to that stage |
| `make bench-long`, `make bench-misses` | bench runs outside the sign-off's set: `test=counters`, a million stray L1 responses, and `test=misses`, the issue rate of loads on new lines at nine L1 latencies, on a patched copy of the bench |
| `make report-bad`, `make gate-bad` | the project's scripts failing on broken inputs |
| `make leakage-report` | standard-cell leakage at SS and TT by threshold flavour, cell class and unit, with the setup slack of the cells by unit at SS; fails over `LEAKAGE_MAX_UW` at SS (half of release 1.1's) |
| `make layout-picture`, `make placement-picture`, `make clock-tree-picture`, `make flavour-picture` | PNGs of the streamed layout, of the placed cells by unit (full size and small), of the `clk` tree's cells by level and flavour, and of the cells by threshold flavour |
| `make views`, `make views-check`, `make views-bad` | the hand-off views in `build/views` (GDS, LEF, Liberty at SS and FF with the block's area and leakage, netlist, SPEF, SDC by mode), their check against the routed design, and the two together in 22 minutes on 2 threads in release 1.3's run, and the check failing on broken views; `doc/integration.rst` explains them |
| `make eco` | the ECO stage on the routed design's extracted parasitics (`flow/eco_extract.tcl`, `flow/eco_swap.tcl`): LVT cells with room swapped to RVT for leakage (`flow/eco_recover.tcl`), then cells on the worst setup and hold paths swapped for masters of the same function and footprint within the SLVT limit, so that no wire changes, with the `clk` skew measured but no clock cell swapped (`flow/eco_clock.tcl`); with `ECO_BUFFERS=1` and violations left (hold at FF under `ECO_HOLD_MARGIN` counts), buffer repair, a split of each net over a slew or capacitance limit with one buffer half-way (`eco_split_nets`), legalization with every other cell locked and routing of the touched nets follow (`flow/eco.tcl`, `flow/eco_route.tcl`) |
| `make views-summary VIEWS_RUN_NAME=...`, `make views-summary-bad` | the integration guide's outline, pin, strap, clock and Liberty tables printed from the views, and the summary failing on broken views |
| `make model` | both Murphi models (outside CI, about 3 minutes); `make model-faults` shows each seeded fault caught |

`build/` holds every product and is never committed. Each flow stage reruns
only when the content of its inputs changes.
