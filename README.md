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

![placed layout, coloured by unit, run place3](runs/place3.png)

## Status

The design is placed at 1.0 GHz with timing met at the slow corner, and is
**not signed off**: the clock tree, routing, GDS and the full `signoff run`
are not done yet. Figures below come from commit 47b5168 (RTL of commit
d12b4fe), from the runs named in the last column. `runs/runs.csv` has every
run and `runs/*.rst` their records.

| target | limit | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock `clk`, func, SS with 5% OCV and 30 ps uncertainty | 1,000 ps, WNS within 50 ps at placement, 0 at sign-off | WNS +0.55 ps, TNS 0 (ideal clocks, after detailed placement and repair) | place3 | placement met; sign-off open |
| fabric clock `hclk` | 2,500 ps | inside the place3 figure above | place3 | placement met; sign-off open |
| hold, FF, 10 ps uncertainty | 0 ps | -16.5 ps at the SRAM inputs with ideal clocks, before hold repair | place3 | open (repair after the clock tree) |
| insertion delay and skew of `clk` and `hclk` | 350 ps and 80 ps | no clock tree yet | | open |
| port budgets from the mean clock arrival, drivers and loads | locked limits | SDC held to them by `signoff run --early`: lock, sdc, constrained, exceptions pass | place3 | constraints pass; slack open |
| issue rate on unit-stride word loads held in the window | at least 0.98 of `LANES` per cycle | 8.0 of 8 lanes per cycle (1.0) | bench `test=workload` | met |
| hit latency of a buffered unit-stride load | at most 12 cycles | 10 cycles | bench `test=latency` | met |
| cells | planned 50,000, ceiling 100,000 | 66,998 at synthesis (116,015 at 16 lanes), 67,444 placed | synth8, place3 | `LANES` set to 8, the count nearest 50,000 |
| start utilization with macros | 52% | 52.0% at floorplan, 52.9% after repair, core 179.98 x 180.09 um | place3 | met |
| pins by side, macro orientation and keep-outs, fence, chains, routing layers | plan's floorplan | `scripts/check_layout.tcl` 23 of 23 items on the globally placed database; staging fence 29.2 x 92.1 um against the east edge | CI clean clone (runs/ci_clean_clone.rst) | met at placement |
| SLVT share of cells | at most 35% | 24 cells (0.04%) | place3 | met at placement |
| signals on M1 to M7, supply pins on M9 | locked limits | set in the flow; nothing routed yet | | open |
| static IR drop per rail at 2 mW per SRAM | 3% | not analysed yet | | open |
| bench on RTL, mutants | every run passes, 26 of 30 and 14 of 20 | 11 of 11 runs pass; mutants caught 28 of 30 overall and 19 of 20 in control logic | CI function step | met; survivors listed below |
| coverage, gate simulation, equivalence, crossings, DRC, LVS, power | sign-off checks | not run | | open |

Open items that the checks above do not show:

* Three mutants survive (CI function step). Mutant 93, a stuck bit 20 of a
  32-bit event counter, needs a million events that no short run reaches.
  Mutant 18 makes a store that finds exactly one free staging entry wait for
  a second one; it only delays stores, and the interface promises no rate
  for mixed store and load streams that a run could measure. Mutant 13
  leaves one snapshot synchronizer stage unreset, which makes a snapshot
  request pending over a core reset seen one cycle earlier; no directed run
  of a capture landing in a core reset has been written yet.
* The store line assembly and the store booking into the staging file meet
  timing with under 6 ps of slack at placement (runs/place3_timing_met.rst),
  with no margin yet for the clock tree's skew.
* CI took about 30 minutes in a clean clone on this machine
  (runs/ci_clean_clone.rst), above its 20-minute aim, most of it in global
  placement (14 minutes).
* The design has one level, so timing across levels does not apply.


## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `sabah_lsu` |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench and bit-exact reference model |
| `model/` | Murphi models of the L1 messages and the allocation pipeline |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/`, `tests/` | layout target check and its broken-input test |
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
| `make test` | the CI set: `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the layout target check with its broken-input test |
| `make place` | synthesis, floorplan, global and detailed placement with repair at SS and FF |
| `make model` | both Murphi models (outside CI, about 3 minutes); `make model-faults` shows each seeded fault caught |

`build/` holds every product and is never committed. Each flow stage reruns
only when the content of its inputs changes.
