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

![routed layout, M1 to M7, run route2](runs/route2.png)

## Status

The design has been taken through the whole flow once, from the RTL to a
streamed GDS, and through the whole sign-off, and is **not signed off**. This
first full pass stops detailed routing after three rounds, so the layout still
has routing violations, and every miss of the sign-off stands in
`signoff/pending` with its figure. Figures below come from commit 889bd20 (RTL
of commit dccaf1c, frozen), from the runs named in the last column.
`runs/runs.csv` has every run and `runs/*.rst` their records; `route2` is
recorded in `runs/route2_first_pass.rst`.

| target | limit | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock `clk`, func, SS with 5% OCV and 30 ps uncertainty | 1,000 ps, WNS 0 at sign-off | WNS -29.0 ps, 45 of 21,946 endpoints (return network into the staging file) | route2, `signoff run` | open |
| fabric clock `hclk` | 2,500 ps | inside the figure above | route2, `signoff run` | open with `clk` |
| hold, every mode at TT and FF | 0 ps | -11.0 ps at FF, 190 endpoints, scan inputs from `scan_in[0]` | route2, `signoff run` | open |
| insertion delay and skew of `clk` at SS (routed, SPEF) | 350 ps and 80 ps | 305.8 to 389.2 ps, skew 83.4 ps; the latest sinks are two line buffer SRAMs | route2, `make clock-report` | open |
| insertion delay and skew of `hclk` at SS | 350 ps and 80 ps | 108.8 ps, skew 5.9 ps | route2, `make clock-report` | met |
| slew, capacitance, fanout | Liberty and SDC limits | 218 pins over the slew limit at SS, worst 0.53 ns on `scan_en` loads (limit 0.32 ns) | route2, `signoff run` | open |
| routing on M1 to M7, supply on M8 and M9, no open or short | locked limits | layers kept; three router rounds left 11,250 violations, the routing check finds 1,858 shorts and LVS tracing 509 | route2, `signoff run` | open |
| static IR drop per rail at 2 mW per SRAM | 3% | VDD 2.10% (14.7 mV), VSS 1.06% (7.4 mV), fed at the M9 pins | route2, `signoff run` | met |
| SLVT share of cells | at most 35% | 143 of 89,586 cells (0.16%) | route2, `make layout-report` | met |
| staging fence | every staging cell inside the 29.97 x 92.07 um box | 10,593 of 10,613 inside; 20 repair buffers from global routing lie outside | route2, `make layout-report` | open |
| utilization with macros | 52% at the start, at most 70% routed | 52.7% placed, 59.1% routed | place4 and route2, `make layout-report` | met |
| scan chains | 16 chains, each on one clock, shifting intact | 16 chains, 10,317 flops, shift through every chain passes on the final netlist | route2, `make scan-shift` | met |
| control outputs after reset, four-state | none unknown | none unknown from clk edge 4 and hclk edge 2 | route2, `make four-state` | met |
| issue rate on unit-stride word loads held in the window | at least 0.98 of `LANES` per cycle | 8.0 of 8 lanes per cycle (1.0) | bench `test=workload` | met |
| hit latency of a buffered unit-stride load | at most 12 cycles | 10 cycles | bench `test=latency` | met |
| cells | planned 50,000, ceiling 100,000 | 65,247 at synthesis, 65,251 placed (taps left out), 89,586 routed (about 21,000 clock and hold buffers) | route2 sign-off (`synth_cells`), place4, route2 | met under the ceiling |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | 11 of 11 runs; 100% of 953 lines and 332 branches; 29 of 30 and 19 of 20 | CI function step | met |
| gate simulation, equivalence, crossings, structure, power | sign-off checks | every bench run passes on the synthesized and final netlists from four starts; equivalence proved with `scan_en` at 0; every crossing has its scheme; the 31 unread bus inputs are listed | route2, `signoff run` | met |
| DRC | the kit's deck, no class beyond a stock block's | 168 markers in 8 rules that stock blocks do not break, on 73 of 361 windows | route2, `signoff run` | open |
| clock pin slew at TT | 60 ps | 72.9 ps on 10 of 10,333 clock pins | route2, `signoff run` | open |
| RTL against the final netlist | every register proved or simulated equal | 4,855 of 10,238 registers reported different, 195 and 193 unpaired; cause not traced | route2, `signoff run` | open |

The design has one level, so timing across levels does not apply.

### RTL freeze

The RTL is frozen at commit dccaf1c (stated in `doc/interface.rst`). From
there on an RTL change needs a reason from a report, a review or a failing
test. No routed result so far calls for one. The worst setup miss runs from
``u_return/rotate_word`` through the rotate network into the staging file,
where the launching gated branch is clocked 58 ps after the capturing one
and a few single-strength cells drive 14 to 22 fF; both are layout matters.
The place4 run met timing with the frozen RTL at 16 ps of margin.

### Open items that the table does not show

* Detailed routing does not converge in a working session: its rounds take 20
  to 30 minutes on 89,586 cells and 42,831 violations fall only to about
  6,000 after four. The cell count is the first thing to bring down. Hold was
  repaired to a 20 ps margin after the clock tree, which added about 20,000
  buffers, and the SRAMs are clocked up to 50 ps after their flops, which
  makes their inputs need more.
* Gates at the trunk taps and a trunk on M6 and M7 with a double rule, as the
  architecture describes, were not built. The flow's tree builder places its
  own tree, and seven trials of its settings are in
  `runs/route1_clock_tree.rst`.
* Global routing repairs timing with the fence released, which leaves new
  staging buffers outside it; before fill they leave the fence's group. A
  repair step of the project's own, with the fence's legalization, would
  keep them in.
* The ECO stage (`make eco`, `flow/eco.tcl`) is written and has not run yet.
* Mutant 14 (one snapshot synchronizer stage unreset) changes only when a
  snapshot request pending over a core reset is seen, by one cycle, and the
  interface gives no bound that a test could hold it to. Mutant 94 (bit 20 of
  the dropped-response counter) needs a million stray responses.
* The flops-by-unit table in `doc/plan.rst` was written for the RTL before
  dccaf1c and has not been counted again.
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
| `make test` | the CI set, about 20 minutes: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the layout target check with its broken-input test |
| `make signoff` | the whole flow to GDS (about 3 hours on 8 threads in route2, 81 minutes of it detailed routing), then `signoff run` and the project's scripts: `clock-report`, `layout-report`, `scan-shift` and `four-state` |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow up to that stage |
| `make report-bad`, `make gate-bad` | the project's scripts failing on broken inputs |
| `make layout-picture` | a PNG of the streamed layout |
| `make eco` | the timing ECO on the routed design (written, not run yet) |
| `make model` | both Murphi models (outside CI, about 3 minutes); `make model-faults` shows each seeded fault caught |

`build/` holds every product and is never committed. Each flow stage reruns
only when the content of its inputs changes.
