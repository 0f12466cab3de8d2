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

![routed layout, M1 to M7, run route3](runs/route3.png)

## Status

The design goes through the whole flow, from the RTL to a streamed GDS with
detailed routing run to its end, and through the whole sign-off, and is
**not signed off**. Route3 passes DRC, LVS tracing, the RTL comparison and
the fence, cell and layer targets. It still misses setup by 44.6 ps and
hold by 15.9 ps, and the `clk` tree reaches its latest sink in 431.9 ps
against the 350 ps cap. Every miss stands in `signoff/pending` with its
figure, so `signoff run` ends SIGNOFF OPEN with 24 checks passed and
routing, slack, clocks and electrical open. Figures below come from commit
52cfa11 (RTL of commit dccaf1c, frozen), from the runs named in the last
column; `signoff run` is the full sign-off of route3's routed layout,
recorded in `runs/signoff.csv`. The ECO stage ran ten times on that layout
and every completed run left it worse (`runs/route3_eco.rst`), so route3's
layout is the release layout and `make signoff` signs it off. `runs/runs.csv`
has every run and `runs/*.rst` their records; route3 is recorded in
`runs/route3_closure.rst`.

This is release 1.0 of the macro (commit 65ef1a7), described in
`doc/release_1.0.rst`, with the views that `make views` builds and the
integration guide `doc/integration.rst`. It is released with the misses
below, not signed off: `make signoff SIGNOFF_FLAGS=--release` at the release
commit ends SIGNOFF FAIL with routing, slack, clocks and electrical failed
and every figure equal to route3's recorded sign-off (`runs/release_1.0.rst`).

| target | limit | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock `clk`, func, SS with 5% OCV and 30 ps uncertainty | 1,000 ps, WNS 0 at sign-off | WNS -44.6 ps, 122 of 21,942 endpoints (return network into the staging file) | route3, `signoff run` | open |
| fabric clock `hclk` | 2,500 ps | inside the figure above | route3, `signoff run` | open with `clk` |
| hold, every mode at TT and FF | 0 ps | -15.9 ps at FF in func and shift, 16 endpoints into the bank 0 low SRAM's address; TT met | route3, `signoff run` | open |
| insertion delay and skew of `clk` at SS (routed, SPEF) | 350 ps and 80 ps | 304.2 to 431.9 ps, skew 127.7 ps; registers 339.0 to 409.7 ps, SRAMs 304.2 to 431.9 ps | route3, `make clock-report` | open |
| insertion delay and skew of `hclk` at SS | 350 ps and 80 ps | 89.6 to 99.0 ps, skew 9.3 ps | route3, `make clock-report` | met |
| clock pin slew at TT | 60 ps | 67.9 ps on 34 of 10,331 clock pins | route3, `signoff run` | open |
| slew, capacitance, fanout | Liberty and SDC limits | 208 pins over the slew limit at SS, worst 0.47 ns (limit 0.32 ns) | route3, `signoff run` | open |
| routing on M1 to M7, supply on M8 and M9, no open or short | locked limits | layers kept, no short or open; 3 Metal Spacing markers at line buffer SRAM pins, left after the router's 64 rounds (1 h 27 min on 14 threads) | route3, `signoff run` | open |
| LVS tracing of the GDS | no short or open | 0 shorts, 0 of 73,735 nets open | route3, `signoff run` | met |
| DRC | the kit's deck, no class beyond a stock block's | 0 markers outside the rules that stock blocks break, on 73 of 361 windows | route3, `signoff run` | met |
| static IR drop per rail at 2 mW per SRAM | 3% | VDD 2.11% (14.8 mV), VSS 1.10% (7.7 mV), fed at the M9 pins | route3, `signoff run` | met |
| power on the workload, TT | reported | 53.8 mW, 31.8 mW of it the SRAMs | route3, `signoff run` | reported |
| SLVT share of cells | at most 35% | 1,470 of 71,186 cells (2.07%) | route3, `make layout-report` | met |
| staging fence | fence and every staging cell inside the limits' box (142.0, 30.0) to (182.0, 131.0) um | fence 29.16 x 92.07 um inside the box; 9,816 of 9,816 staging cells inside the fence | route3, `make layout-report` | met |
| die area | at most 34,000 um2 | 33,848 um2 | route3, `signoff run` | met |
| utilization with macros | 52% at the start, at most 70% routed | 53% placed, 56.0% routed | route3, `make layout-report` | met |
| scan chains | 16 chains, each on one clock, shifting intact | 16 chains, 10,315 flops, shift through every chain passes on the final netlist | route3, `make scan-shift` | met |
| control outputs after reset, four-state | none unknown | none unknown from clk edge 4 and hclk edge 2 | route3, `make four-state` | met |
| issue rate on unit-stride word loads held in the window | at least 0.98 of `LANES` per cycle | 8.0 of 8 lanes per cycle (1.0) | bench `test=workload` | met |
| hit latency of a buffered unit-stride load | at most 12 cycles | 10 cycles | bench `test=latency` | met |
| cells | planned 50,000, ceiling 100,000 | 64,306 at synthesis, 64,342 placed (taps left out), 71,186 routed, of them 5,177 hold buffers | route3 | met under the ceiling |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | 11 of 11 runs; 100% of 953 lines and 332 branches; 30 of 30 and 19 of 20 | CI function step, route3 `signoff run` | met |
| RTL against the final netlist | every register proved or simulated equal | 10,470 of 10,574 registers proved, the other 104 equal over 64 random runs of 20,000 cycles | route3, `signoff run` | met |
| gate simulation, equivalence, crossings, structure | sign-off checks | every bench run passes on the synthesized and final netlists; equivalence proved with `scan_en` at 0; every crossing has its scheme; the 31 unread bus inputs are listed | route3, `signoff run` | met |

The design has one level, so timing across levels does not apply.

### RTL freeze

The RTL is frozen at commit dccaf1c (stated in `doc/interface.rst`). From
there on an RTL change needs a reason from a report, a review or a failing
test. No routed result so far calls for one. The worst setup miss runs from
``u_return/rotate_word`` through the rotate network into the staging file,
as in route2. Global routing repaired those paths to +0.1 ps on its
estimates, and the routed parasitics and the clock tree's spread took that
back. Placement met timing with the frozen RTL at 5.7 ps of margin.

### Open items that the table does not show

* The `clk` tree is the main open item. The latest sinks are the deepest
  gated branches, whose gates are reached at about 190 to 280 ps with two or
  three levels of the builder's tree below them, and on the routed SPEF the
  registers spread over 71 ps against 34 ps at placement. One line buffer
  SRAM's feed wire came 90 ps later routed than estimated. Three attempts
  are recorded (route2's tree; SLVT with gates at their registers and
  balancing in route3; gates beside the root and smaller clusters as trials
  in `runs/route3_clock_tree.rst`). Gates at trunk taps with their branches
  built as listed clock nets, and a trunk on M6 and M7 with a double rule,
  were not built.
* The ECO stage (`make eco`) is the third attempt at setup, hold and the
  clock pin slew, and it failed. On route3's SPEF its repairs reached
  +6.3 ps of setup with 59 resizes and cleared hold, but the routed result
  of its tenth run, on its own extraction, was -239.9 ps of setup and
  -55.3 ps of hold with 286 slew pins over: long nets touched by a resize
  were routed again around the kept wires, and the moved clock leaf
  buffers shifted their sinks' arrivals by tens of ps, which the repairs,
  timing the old SPEF, could not see. Slew repair in the ECO session had no
  estimate for the nets that it added. The tenth run used the ECO scripts
  of commit 65ef1a7; commit 71c7343 changed only how they find their shared
  procs, which makes `make eco` run again. The runs, their causes and what
  was not tried are in `runs/route3_eco.rst`.
* The flow's stage keys hash variable values that hold absolute paths, so a
  checkout at another path than the one that built `build/` reruns every
  stage. The release run was therefore made in the clean working tree that
  owns the cache (`runs/release_1.0.rst`).
* Mutant 94 of the sign-off (bit 20 of the dropped-response counter) needs
  a million stray responses, far too long for the bench runs of
  `design.json`, so the sign-off still counts it as a survivor. Its test,
  `test=counters`, runs in `make bench-long` (about a minute with the build)
  and in `make test`, and fails on a copy of the RTL with the mutation
  (`runs/tests_m4.rst`). Mutant 14 (one snapshot synchronizer stage unreset)
  is caught by `test=resets`, since `doc/interface.rst` gives the edge at
  which a capture held over a core reset is taken, so the sign-off's mutant
  check catches 30 of 30 and 19 of 20.
* The flops-by-unit table in `doc/plan.rst` is generated by
  `scripts/flops_by_unit.py` from the frozen RTL (10,719 flops). The 387
  flops that the flow drops are traced there: the floorplan step removes
  unread bits of the lane map's and the request queue's prefetch entries
  (route3: 10,718 flops synthesized, 10,331 placed).
* `doc/integration.rst` carries route3's figures: the views built from
  route3's database and its sign-off SPEF, which passed `make views-check`
  33 of 33 items (port timing within 1.6 ps of the routed design at SS and
  FF), printed by `make views-summary`, with the clock report's and the
  sign-off's figures. The views check itself is recorded on route2
  (`runs/views_route2.rst`).
* The shift mode's port budgets (4 ns on every port) sit in the project's
  toml, since the locked limits give none for shift.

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
Icarus Verilog, KLayout and, for `make model` only, Debian's `rumur`.

## Commands

| command | what it does |
| --- | --- |
| `make test` | the CI set, about 20 minutes: `signoff run --only lock,design,bench,mutants,coverage`, the long bench run (`make bench-long`), the flow through global placement with its checks, `signoff run --early` on the placed database, and the layout target check with its broken-input test |
| `make signoff` | the whole flow to GDS (about 3 hours in route3 on 8 threads, with detailed routing on 14 for 87 minutes), then `signoff run` and the project's scripts: `clock-report`, `layout-report`, `scan-shift` and `four-state`; `SIGNOFF_LAYOUT=base_eco` signs off the ECO stage's layout instead, and `SIGNOFF_FLAGS=--record` or `--release` is passed to `signoff run` |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow up to that stage |
| `make report-bad`, `make gate-bad` | the project's scripts failing on broken inputs |
| `make layout-picture` | a PNG of the streamed layout |
| `make views`, `make views-check`, `make views-bad` | the hand-off views in `build/views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode; about 6 minutes on 2 threads in route2), their check against the routed design (about 13 minutes), and the check failing on broken views; `doc/integration.rst` explains them |
| `make eco` | the ECO stage (`flow/eco_extract.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`, about 50 minutes): setup and hold repair on the routed design's extracted parasitics, clock leaf buffers moved and sized up, and the touched nets routed again; its layout of route3 is worse than route3's (`runs/route3_eco.rst`) |
| `make views-summary VIEWS_RUN_NAME=...`, `make views-summary-bad` | the integration guide's outline, pin, strap, clock and Liberty tables printed from the views, and the summary failing on broken views |
| `make model` | both Murphi models (outside CI, about 3 minutes); `make model-faults` shows each seeded fault caught |

`build/` holds every product and is never committed. Each flow stage reruns
only when the content of its inputs changes.
