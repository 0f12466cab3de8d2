Design review
=============

The plan of Sabah-LSU was reviewed against its requirements before design
work began, by working concrete cases through it. Every fault in the table was
shown with a failing case, and the plan was changed for each. The fifth
column names the test or run that shows the fix, and the last column what it
showed when it was last checked (``runs/tests_m4.rst``). Rows R15 to R20 come
from a second reading of the plan and were settled in the specification
before the RTL of the units concerned was written. Rows R21 to R27 come from
working cases through the ``clk`` tree of release 1.1 (doc/plan.rst, Clock
trees) before it was routed, and their last column names route4's runs.
Rows R28 to R33 come from working cases through the leakage recovery of
release 1.2 (doc/plan.rst, Leakage) on a trial of the recovery on release
1.1's layout, before the plan and the scripts were changed. Rows R34 to R40
come from working cases through a draft of release 1.3's ``clk`` tree on
two trials of the tree step (one with parts moved between taps, one with
delay buffers in front of early parts as well), timed at SS, TT and FF at
placement and at global routing, and from the kit's Liberty
(``runs/route5_clock_tree.rst``). The draft was changed for each before the
release run, and the last column names that run.

Severity is serious where the case loses or corrupts data, hangs the unit or
misses a fixed requirement, and moderate where it costs margin.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 24 18 17

   * - row
     - failing case
     - severity
     - fix
     - test or run
     - checked
   * - R1
     - A missing load is followed by hits at one a cycle. Stage 3 writes win
       the single lane map port every cycle, so no entry is read until the
       FIFO is full, and the unit then runs at half rate for good.
     - serious
     - A prefetch buffer for the next entries, refill reads win over stage 3
       writes, and stage 3 writes straight to the buffer when the FIFO is
       empty (see R20 for its depth).
     - bench run ``test=backlog``: one miss ahead of a long hit stream, rate
       back to full after the backlog drains
     - passes
   * - R2
     - A staging entry booked at the read launch is held five cycles, so four
       entries carry only 0.8 half-warps a cycle.
     - serious
     - The entry is booked when the line reaches the read register, and the
       read register holds while no entry is free. Added stages go ahead of
       the booking.
     - bench ``test=workload`` (``FIGURE lanes_per_cycle``) and
       ``test=latency`` (``FIGURE hit_latency_cycles``)
     - passes, 8.0 lanes per cycle and a hit latency of 10 cycles
   * - R3
     - A store to line X is followed at once by a load of X. The load's
       stage 2 precompare still sees X in the window, and the load returns the
       line as it was before the store.
     - serious
     - Stage 3 cancels any precomputed match on an entry replaced or
       invalidated in the previous cycle, and compares with the line
       allocated in the previous cycle.
     - bench ``test=hazards``; the pipeline model
     - passes, and the model catches its seeded faults 1 and 6
   * - R4
     - A byte store waits behind ``l1_req_ready`` low while a word store to
       another line passes. The first line is assembled with the second
       store's words and byte enables.
     - serious
     - Each staging entry keeps its store's per-lane word, byte enables and
       bucket until the last L1 write of the store is accepted.
     - bench ``test=hazards``: two stores of different sizes with
       ``l1_req_ready`` held low
     - passes
   * - R5
     - Eight 16-line gathers hold all 128 slots. Each later bound is slot 0,
       so retiring frees nothing and the ninth gather waits forever.
     - serious
     - A half-warp's bound is the oldest of its own new slots and of the
       window's slots at its allocation. With none live, the tail moves to
       the oldest window slot.
     - the pipeline model; bench ``test=gathers`` with a long L1 latency
     - passes, and the model catches its seeded fault 2
   * - R6
     - A load with every lane masked, or of size 3, forms no bucket, so
       in-order writeback hangs or shifts every later beat.
     - serious
     - Every half-warp passes the return sequencer in order, and one with no
       line goes to writeback with its mask, faults and zero data.
     - bench ``test=random`` and ``test=hazards``
     - passes
   * - R7
     - A read for line A is outstanding at slot 0 during a core reset. Slot 0
       is then given to line B, and the late response for A is taken as B's
       fill.
     - serious
     - The L1 shares ``rst_n`` and drops the unit's outstanding messages
       while it is low. A response for a slot not waiting for a fill is
       dropped and counted.
     - bench ``test=resets`` and the stray response case of
       ``test=registers``
     - passes
   * - R8
     - The slave leaves a synchronized bus reset two cycles after the
       masters, so the first write is lost. ``iss_ready`` is still high at
       the edge that resets the logic, so a half-warp is accepted and lost.
     - serious
     - ``ahb_hresetn`` is used on ``hclk`` without a synchronizer. The port
       handshakes are cleared one stage ahead of the internal core reset.
     - bench ``test=resets``
     - passes
   * - R9
     - The store line assembly, a second 512-bit crossbar of about 6,600
       cells, had no cells or floor space.
     - serious
     - Budgeted, and given the south-east strip beside the L1 data pins.
     - first synthesis cell count by unit; placement density map
     - not shown in full. The first synthesis counts cells by unit
       (``runs/synth_lanes.rst``, 16 lanes), but no placement density map is
       kept.
   * - R10
     - The west-to-east stack was wider than the core, and the SRAM channel
       had no room for hold buffers. An exclusive fence cannot hold its own
       clock and repair buffers.
     - serious
     - Sort and allocator moved to a north band, a 24 um channel with 2 um
       halos, and a fence type that admits clock and repair buffers.
     - first placement and global route with congestion map and picture
     - not shown in full. ``place2`` has a picture and a congestion estimate,
       but no congestion map is kept.
   * - R11
     - The intake holds two entries (2,188 flops, not 1,100), and hold
       buffers and scan add about 10,000 cells by routing.
     - moderate
     - Counts corrected. Ready inputs drive their enables directly unless
       placement calls for a skid.
     - first synthesis counts and the first full run's time and memory
     - not shown in full. The synthesis counts and the stage times of
       ``route2`` are recorded, but no run recorded its memory.
   * - R12
     - An own trunk with many gates gave 84 ps of skew, and the insertion
       delay reached 337 to 370 ps with the gate stage and derate.
     - moderate
     - About 30 gates at trunk taps with balanced branches, clock wire RC set
       to the trunk layers, and a flow target of 300 ps and 60 ps.
     - insertion and skew script on the first clock tree run
     - fails. ``route2`` has 83.4 ps of skew against the 80 ps limit, and the
       gates at the trunk taps were not built.
   * - R13
     - After a four-line allocation, a follower compared with all four
       changed entries in the loop, 16 to 20 gate levels.
     - moderate
     - A half-warp with k new lines holds stage 3 for k cycles, so the loop
       compares only the previous cycle's line.
     - placed timing at SS with the loop's worst path in the run record
     - passes, the reuse loop has +62.6 ps in ``place4``
   * - R14
     - Stores that booked entries early hold all four while the lane map
       FIFO is full, and no load can return.
     - moderate
     - Stores hold at most three entries.
     - the pipeline model; bench ``test=hazards``: four stores behind a load
       backlog
     - passes, and the model catches its seeded fault 3
   * - R15
     - A load waits in stage 3 in the cycle after a store invalidated its
       line. The cancel applies only in that cycle, so after the wait the
       precomputed match stands again and the load returns data older than
       the store. A match on the previous cycle's allocation is lost the same
       way.
     - serious
     - While stage 3 waits, its match register keeps the corrected matches,
       after the cancel and the previous-cycle comparison, with their slots.
     - the pipeline model; bench ``test=hazards``: store then load of one
       window line while the lane map is backlogged
     - passes, and the model catches its seeded faults 4 and 6
   * - R16
     - Hits stream, ``wb_ready`` falls, and the read register holds. The next
       read's data is at the macro output when a fill takes its bank, and is
       lost.
     - serious
     - Line-wide skid registers after the macro outputs for every read in
       flight, and no new pick while the read register holds.
     - bench ``test=backlog``: hits with ``wb_ready`` low and fills arriving
     - passes
   * - R17
     - The window never expires. A shader polling a flag that another agent
       writes reads the old line forever, and a new kernel reads stale input.
     - serious
     - A window flush opcode, executed in issue order, and clearing
       ``CTRL.reuse`` empties the window.
     - bench ``test=hazards``: poll, outside write, flush, poll
     - passes
   * - R18
     - A core reset alone clears the core's configuration copy and its
       handshake toggle. With an even number of earlier transfers the toggles
       agree, the core never takes the fabric's word, and issue stays
       disabled or runs on reset values.
     - serious
     - After every core reset the core requests the configuration and keeps
       ``iss_ready`` low until it arrives. Both handshakes return to a known
       phase on a reset of either side.
     - bench ``test=resets``: CTRL.reuse cleared, core reset alone, reuse
       still off afterwards
     - passes
   * - R19
     - ``rst_n`` asserted shortly before a ``clk`` edge clears the
       synchronizer at once, and its output reaches the synchronous resets
       inside the setup window, so some flops clear and some do not.
     - serious
     - ``rst_n`` passes through the two-flop synchronizer on both edges, and
       the port flops clear from the synchronizer one stage ahead of the
       internal reset.
     - crossings check (reset synchronizer) and setup timing of the reset
       tree; bench ``test=resets``
     - passes. In the sign-off of ``route2`` no failing setup endpoint at SS
       has its worst path from the reset, and the worst path from it has
       +330 ps.
   * - R20
     - With one prefetch register a refill takes three cycles (address flop,
       macro read, register), so a backlog drains at one entry in three, the
       bypass never resumes, and hits stay at a third of the rate.
     - serious
     - A three-entry prefetch buffer with a read started every cycle while a
       place is free, counting reads in flight. The bypass only with the FIFO
       empty and no read in flight.
     - bench ``test=backlog``: ten-cycle ``wb_ready`` stall, then full rate
     - passes
   * - R21
     - With 5% OCV the early and late arrivals of one sink differ, and a
       skew taken between the earliest early arrival and the latest late
       arrival would be about 30 ps above the spread that the plan gives.
     - none
     - No change. The skew limit is the spread of the late arrivals at SS
       with the SDC's derate, which is what ``make clock-report`` measures,
       and each path's own early and late clocks are timed by sign-off.
     - route4 ``make clock-report``
     - the report measures the late arrivals: 90.5 ps on route4's routed
       SPEF, 68.9 ps after the ECO stage's clock cell swaps
       (``runs/route4_eco2.rst``)
   * - R22
     - A clone of a clock gate is clocked one level above its registers,
       about 60 ps early, and stands at its registers' middle, so its enable
       (``ENA``) and test enable (``SE``) travel across the region and have
       that much less time than a register path. The plan gave the enables
       no budget (``l1_req_ready`` to a line buffer clone: about 329 ps).
     - serious
     - The enable pins are timed endpoints, and repair after the tree (20 ps
       margin) and after global routing (40 ps) buffers the enable nets.
     - route4 global routing and sign-off setup at SS
     - at global routing's first estimate the worst endpoints were clone
       enables (``u_lane_map`` prefetch clones -44 ps, ``u_line_buffer``
       hold clones -38 ps); repair brought every endpoint to the 40 ps
       margin, and on the routed SPEF no clone enable is among the misses
       (``runs/route4.rst``)
   * - R23
     - A clone or tree buffer placed in the staging fence, or a staging
       register's clone outside it, breaks the fence's cell count.
     - moderate
     - No change. The tree's cells are named outside the staging hierarchy
       and the fence admits clock buffers.
     - route4 tree step and ``make layout-report``
     - on route4's tree every staging cell stood inside the fence, with 24
       staging clones and 71 tree cells in it, and taps 3_1 and 3_2 adopted
       by it
   * - R24
     - The 30 ps SRAM offset was derived at SS. At FF the tree's delay and
       the offset shrink, and the offset saves only about 18 ps of each
       SRAM input's hold.
     - moderate
     - Hold repair after global routing keeps its 12 ps margin, and the
       SRAM inputs take the hold buffers that the offset does not save.
     - sign-off hold at FF in func and shift
     - no SRAM input misses hold on route4's routed SPEF; the lowest SRAM
       input hold slack is 8.1 ps (bank 1 low). After the ECO stage delayed
       the SRAM branches for skew and added hold cells, the lowest is
       4.96 ps at the lane map SRAM's write data, the worst hold endpoint
       of the signed-off layout (``runs/route4_eco2.rst``)
   * - R25
     - The register file's ``rclk`` and ``wclk`` share one BUFx12, whose
       slew could pass the clock pin limit.
     - moderate
     - No change after measuring: 42.7 ps at SS, arrivals 239 to 247 ps.
     - route4 tree step at placement parasitics
     - measured as stated; 219.7 ps on route4's routed SPEF
   * - R26
     - Legalization moves tap buffers that fall on a macro by about 11 um,
       so the H-tree's arms are no longer equal.
     - moderate
     - No change. The moved taps stay within the quadrant's spread, which
       the tree step reports by level.
     - route4 tree step, ``Clock placed`` lines
     - taps arrive at 183.9 to 194.2 ps at placement parasitics
   * - R27
     - Scan chains ordered by leaf still hop between leaves of different
       taps, and at FF such a hop between an early and a late leaf misses
       hold in shift mode.
     - serious
     - Hold repair runs in every mode, shift included, after the tree and
       after global routing.
     - sign-off hold at FF in shift mode; ``make scan-shift``
     - fails: repair met hold at global routing (+10.9 ps), but on route4's
       routed SPEF 49 hops from ``u_line_buffer/read_line`` into
       ``g_hold`` registers miss by up to 15.2 ps at FF, in func and shift
       (``runs/route4.rst``). The ECO stage's hold cells (107
       ``HB4xp67``) met them, and sign-off passed hold at +4.96 ps
       (``runs/route4_eco2.rst``)
   * - R28
     - The recovered layout holds 8,959 RVT scan flops, and the gate-level
       scan shift and four-state simulations have sequential models for LVT
       and SLVT only. Release 1.1's netlist with its flops renamed to RVT
       stops Icarus with 10,314 missing modules, so both scripts of
       ``make signoff`` would fail.
     - serious
     - ``tb/gate_cells.v`` models the RVT scan flops, plain flops and clock
       gates too.
     - ``make scan-shift four-state`` on the recovered netlist
     - passes on route4_eco3: 16 chains with 10,315 flops shift intact, and
       four-state passes (``runs/route4_eco3.rst``)
   * - R29
     - The leakage report set every net to a duty of 0.5 and took the
       timer's leakage, which weighs ``(A * !Y)`` as if A and Y were
       independent. Every combinational cell and clock buffer counted half
       (INVx1, LVT, SS: 2.42 against 4.83 nW), so release 1.1 read 712.4
       instead of 1,139.9 uW at SS, and the clock tree's share of what is
       left after recovery read half its size.
     - moderate
     - Each cell's leakage is the Liberty's mean over its states, read from
       the files by ``report_liberty_leakage``, in the report and in the
       recovery's own figures.
     - ``make leakage-report`` on release 1.1
     - passes, 1,139.9 uW at SS and 131.7 uW at TT
       (``runs/leakage_baseline.rst``)
   * - R30
     - The plan kept the return network LVT, but the recovery had no such
       rule and moved SLVT cells too. In the trial, 3,251 of 4,698
       ``u_rotate`` cells went to RVT, the worst setup path (the return
       network into the staging file) fell from 10.72 to 5.06 ps, and 268
       endpoints were left under 20 ps.
     - moderate
     - The recovery keeps every setup path above 10 ps
       (``ECO_RECOVER_SETUP_MARGIN``), release 1.1's worst, and moves LVT
       cells only. The plan says which cells stay and why.
     - the recovery's report of endpoints under 10, 20 and 40 ps, before and
       after
     - passes on route4_eco3: setup +10.06 ps at sign-off, 7 endpoints under
       10 ps before and after in the ECO, no SLVT cell changed; 171 endpoints
       under 20 ps against 13 (``runs/route4_eco3.rst``)
   * - R31
     - The plan's slack table put no ``u_rotate`` cell under 200 ps, while the
       layout's worst path (10.72 ps) runs through them. The report extracted
       the wires in its own session, and the timer saw none of them.
     - moderate
     - The report writes the extraction and reads it back as SPEF, and it
       reads the layout's own SDC.
     - ``make leakage-report`` on release 1.1
     - passes, worst slack 10.72 ps as sign-off's
   * - R32
     - The plan says every SRAM input needs 55 ps of hold, but the SDC's 5%
       derate on the macros applies to their delays only, so the SRAM
       inputs' hold is timed at the Liberty's 50 ps.
     - moderate
     - The plan states 50 ps. The SDC stays as it is, since a change there
       reruns the flow from synthesis. Clocking the SRAMs 30 ps early and
       the slower RVT launch flops cover the 5 ps.
     - sign-off hold at FF on the recovered layout
     - passes on route4_eco3: the SRAM inputs' worst hold at FF is +9.64 ps
       (lane map write data), against +4.96 ps in release 1.1
       (``runs/route4_eco3.rst``)
   * - R33
     - The ``hclk`` tree's dummy loads (``clkload0`` to ``clkload3``) drive
       nothing, so the recovery took them for logic and moved them to RVT.
     - moderate
     - Buffers whose output drives nothing count as clock tree cells when
       their input is on a clock net (``report_clock_cells``).
     - the leakage report's class table
     - passes, 25 LVT clock cells on release 1.1
   * - R34
     - The draft's level budgets add up to 330 ps through a part with a
       delay buffer, not 300 ps, and 140 of the 179 parts took one. That
       tree measured 323.2 ps at SS at placement, and the tree with moved
       parts but no delay buffers grew from 316.1 ps at placement to
       371.1 ps at global routing, over the 350 ps cap.
     - serious
     - Delay buffers and part moves are left out of the tree step. The
       budgets are restated from the measured levels (320 ps in all), and
       the release's tree measures 298.0 ps at placement.
     - ``make clock-report`` on the release's routed layout
     - release run rel13, flow's routed layout: 287.7 ps at SS (298.0 ps at placement, 318.4 ps at global routing)
   * - R35
     - The SRAMs are clocked 30 ps ahead of the registers' target, and the
       skew limit counts the macros. With the delay buffers the registers
       spread over 279.4 to 323.2 ps and the macros began at 260.6 ps, a
       skew of 62.6 ps at placement, of which the macros' lead on the mean
       register was 43.3 ps. The tree with moved parts went from 56.3 ps
       at placement to 105.9 ps at global routing.
     - serious
     - The release's tree has no delay buffers or moves, and its SRAMs
       arrive inside the registers' spread (244.0 to 254.9 ps against
       250.6 to 298.0 ps at placement), so the lead adds 6.6 ps of skew.
     - ``make clock-report`` on the release's routed layout, SS and FF
     - release run rel13: skew 65.3 ps at SS and 50.4 ps at FF on the flow's layout, 65.0 and 50.3 ps on the ECO layout
   * - R36
     - The draft says the 30 ps lead takes 30 ps off every SRAM input's
       hold. Over the 1,279 SRAM inputs launched by a register, the SRAM
       led its launch register by 41.0 ps on average at SS but by 25.9 ps
       at FF, where hold is signed, and by 16.3 ps on the worst input
       (lane map write data bit 81) with the derates and the common-path
       credit. R24 found the same on release 1.1.
     - moderate
     - The plan states that the lead shrinks at FF and that the SRAM
       inputs' hold is repaired at FF, and claims no fixed saving.
     - sign-off hold at FF on the release's layout
     - sign-off hold at FF on rel13's ECO layout passes at +8.64 ps, every SRAM input included
   * - R37
     - The draft says that with one flavour per level the FF arrivals follow
       SS in proportion. Sinks within 2 ps of each other at SS were up to
       22.7 ps apart at FF, and on the 907 scan hops between leaves the FF
       skew differed from the scaled SS skew by -17.4 to +17.8 ps. Wire
       delay does not scale with the corner, and the cells' FF to SS ratios
       range from 0.49 (ICGx2) to 0.60 (BUFx24, SLVT).
     - moderate
     - The claim is dropped. The clock report gives insertion and skew at
       FF beside SS on every routed run, and hold is repaired and signed at
       FF.
     - ``make clock-report`` FF items and sign-off hold at FF on the
       release's layout
     - release run rel13: the FF items pass on both layouts (50.3 ps of skew on the ECO layout), and sign-off hold at FF passes at +8.64 ps
   * - R38
     - The draft sized the taps before the parts and never again, while the
       parts took DC clock gates with 5.75 fF clock pins. One tap's loads
       saw 119.8 ps of slew at SS, five of 16 exceeded the 55 ps limit, and
       at global routing one moved tap (``clktree_tap_2_2``) took 53.4 ps of
       wire with 162.5 ps of slew, and all 152 sinks over 335 ps hung
       below it.
     - serious
     - The part sizes exclude the DC gates, the taps keep their regions'
       parts (no moves), and the slew limit of a size is 45 ps at SS.
     - the release's tree step log and ``make clock-report`` (tap delays
       at SS)
     - release run rel13: two taps took a smaller buffer and no part moved; the taps' routed delays spread over 28.5 ps at SS, a miss listed in ``signoff/pending``
   * - R39
     - The draft says a slower clone keeps its enable's setup. The registers
       that launch the enables move later too. At the clones without a delay
       buffer the enables lost 9.0 ps on average and up to 17.5 ps, and
       after the tree step's repair the worst enable had 17.8 ps at SS,
       under the 20 ps repair margin.
     - moderate
     - The plan states that a later register target costs every
       register-launched enable the same time, and the enables are
       repaired with every other setup path after the tree and after
       global routing.
     - sign-off setup at SS on the release's layout
     - sign-off setup at SS on rel13's ECO layout passes at +5.60 ps, the clone enables included
   * - R40
     - The draft says the clock report reads each trunk net's routed layers
       and widths back, but no script read them. The rule in the database
       is as planned (M4 and M5 24 nm wide at 48 nm spacing, M6 and M7 32
       at 64), so the tree step passes its own width check, and a trunk
       built off the rule would go unseen.
     - moderate
     - The clock report reads each trunk net's wire and fails where a
       segment's width is not the rule's (``clk_trunk_width``), and
       ``make report-bad`` shows it failing on a changed rule.
     - ``make clock-report`` and ``make report-bad`` on the release's
       routed layout
     - ``clk_trunk_width`` passes on rel13's flow layout (113 segments); ``make report-bad``'s trunk case failed its item on route5_lvt's layout
