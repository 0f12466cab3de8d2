Sabah-LSU plan
==============

Sabah-LSU is the gather-scatter load/store unit of the shader core, built as
one flat hard macro. It takes one half-warp per cycle from warp issue, forms a
byte address for every lane, bins the lanes into 64-byte lines, fetches each
line once from the L1 data cache into a tagless line buffer, and returns the
lane results in issue order through a staging register file. Stores take the
opposite way, from issue through the staging file to the L1 as byte-enabled
line writes. What you see at the ports and registers is specified in the
interface document, and this plan describes how the unit is built: its
pipeline, its units and the rules that keep them correct.

Every lane-indexed structure is generated from ``LANES``, which may be 8, 12
or 16. The macro is built at 8 lanes. Sizes in this document are given for 16
lanes unless a table says otherwise.

Pipeline
--------

The stage table counts rising edges of ``clk`` from the issue handshake at
edge 0. A stage is the cycle that ends at the edge of its number, and its
register is loaded at that edge.

.. list-table::
   :header-rows: 1
   :widths: 8 22 50 20

   * - stage
     - module
     - work in the cycle
     - register at the end
   * - 0
     - ``lsu_issue``
     - handshake, the half-warp enters the intake register or its skid entry
     - intake register
   * - 1
     - ``lsu_quad_agu``, ``lsu_store``, ``lsu_staging``
     - lane addresses, alignment and faults, and for a store the choice of
       its staging entry and the data write through port B
     - stage 1 register (line, word, byte, flags per lane)
   * - 2
     - ``lsu_sort``
     - 120 lane comparisons, bucket leaders, window precompare, a store's
       staging booking recorded
     - stage 3 register in ``lsu_alloc``
   * - 3
     - ``lsu_alloc``
     - reuse loop, slot ring, one request, window update, store placement
     - lane map input queue, request write flops
   * - 4
     - ``lsu_lane_map``
     - slots of the lanes, bypass into the prefetch buffer or FIFO write
     - prefetch buffer
   * - 5
     - ``lsu_return``
     - lowest pending lane, its slot, every lane on that slot
     - candidate register
   * - 6
     - ``lsu_return``
     - pick of a filled slot in a bank that no fill takes
     - macro input flops
   * - 7
     - ``lsu_line_buffer``
     - macro read
     - macro output
   * - 8
     - ``lsu_line_buffer``
     - line captured from the bank outputs
     - read register or skid register
   * - 9
     - ``lsu_rotate``, ``lsu_staging``
     - staging booking, word select, extract, extend, write port A
     - staging entry
   * - 10
     - ``lsu_writeback``
     - staging read port A, completing lanes only
     - ``wb_*`` output register

Stage 3 holds a half-warp for one cycle per L1 request it sends, at least one
cycle, and at least two cycles when it touches two or more lines. Every later
stage takes one half-warp per cycle when each touches one line.

Stage 3's ready runs back through stage 2 to the intake in the same cycle, so
it is built from flops and a few gates. Whether the half-warp has one line,
or one line left, is kept in two flops of the stage 3 register, the request
queue gives its room as a flop, and the lane map input queue gives it from
its count. The fields of the stage 3 register that are loaded once per
half-warp are clock gated by that ready.

The L1 request path leaves the table at stage 3. A request passes the write
flops beside the queue macro, the macro, a three-word prefetch, the assembly
register and the request register (see the store path).

Slot ring
---------

The line buffer has 128 slots. Slot ``s`` lives in bank ``s[0]`` at row
``s[6:1]``, so consecutive slots alternate banks. Slots are handed out in ring
order from an 8-bit head and reclaimed through an 8-bit tail, and the slots in
use are those from the tail up to the head.

* A load starts its allocation only while at least ``LANES`` slots are free, so
  every load can take all its new lines. The check is one flop, computed a
  cycle ahead from the head plus one and the tail before any step, so it
  never overstates the room and stays out of the reuse loop.
* A new line takes the slot at the head in the cycle that sends its read, and
  the head steps by one. Stage 3 records the slot of every bucket as it goes
  (a hit takes its window slot in the first cycle) and pushes the lane map
  entry in its last cycle. The line buffer marks the slot waiting one cycle
  after the claim, and the entry reaches the return sequencer two cycles
  after its push, so the sequencer never sees a claimed slot's old bits.
* Each lane map entry records a bound, the oldest valid window slot at its
  allocation, or the head when the window is empty. No line of the half-warp
  is older than its bound, and bounds never decrease in issue order.
* When the return sequencer starts an entry, the tail moves to that entry's
  bound. Every older half-warp has then been picked, every live half-warp has
  a later bound, and every slot in the window is at or after the bound, so no
  slot in use is freed.
* A window line expires when the line read ``127 - 2 x LANES`` places after
  it (95 at 16 lanes) takes its slot. A window line is then never more than
  95 slots behind the head, so the last entry started leaves at least
  ``LANES`` slots free and the ring cannot stall on an old window line.

Without the expiry, a loop that stores and reloads one line while three other
lines stay in the window would fill every entry's hole in turn and never evict
the oldest line, whose slot would then hold the tail until the ring was full.

Reuse window
------------

The window holds up to four entries of {valid, line, slot} with an age order.
It follows the rules of the interface document, so every L1 read can be
predicted.

* A load line that is not in the window gives a read, and the line enters the
  window in the cycle its read is sent. It takes a free entry if there is one
  and replaces the oldest entry otherwise.
* A store invalidates, in its first stage 3 cycle, every entry whose line it
  writes.
* The oldest line expires in the cycle that the line read ``127 - 2 x LANES``
  places after it takes its slot (see the slot ring).
* The window flush opcode ``4'b0111`` empties the window in its first stage 3
  cycle, in issue order, and faults its active lanes like any size-3 access.
* While ``CTRL.reuse`` is 0 the window is emptied every cycle, nothing is
  inserted and no match is taken.
* All lines of a load are matched in its first stage 3 cycle, before any of
  its own lines enters.

Stage 2 compares every lane with the four entries as they stand and keeps the
match and the matched slot of each lane. In its first cycle stage 3 corrects
these matches by the change of the previous cycle: a match on an entry that
was replaced or invalidated is dropped, and a lane whose line was inserted
matches the new entry with its slot. That comparison with one line, the
one-hot selection of the first new line and the write of that line into the
window close in one cycle, which is the reuse loop.

While stage 3 waits, for example because a lane map refill read holds the
macro port or the ring is full, the corrected matches and slots are written
back into the stage 3 register every cycle. The correction of the next cycle
then starts from them, so a dropped match never returns, and two back-to-back
half-warps on one line still share its slot after any wait.

Lane map and prefetch
---------------------

Every half-warp, load or store, gets one 256-bit lane map entry in issue
order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``15i+6 : 15i``
     - slot of lane i (a store keeps its staging entry in lane 0)
   * - ``15i+10 : 15i+7``
     - word of lane i
   * - ``15i+12 : 15i+11``
     - byte of lane i
   * - ``15i+13``
     - lane i completes
   * - ``15i+14``
     - lane i faulted
   * - ``15L+6 : 15L``
     - ring bound
   * - ``15L+11 : 15L+7``
     - number of lines
   * - ``15L+15 : 15L+12``
     - opcode

Stage 3 pushes its results, with the slot of every bucket, into a two-entry
input queue, which gives each lane the slot of its bucket leader and drains
into the 64-entry FIFO in the lane map macro or straight into the three-entry
prefetch buffer. The macro has one port, used by one operation a cycle.

* A refill read starts in every cycle in which the FIFO holds an entry and
  the prefetch entries plus the reads in flight, less the entry taken this
  cycle, are fewer than three. A read wins the port.
* The bypass writes the prefetch buffer directly, only while the FIFO is
  empty and no read is in flight, which keeps the entries in order.
* Otherwise an entry is written into the FIFO, but only while the FIFO is not
  empty or the prefetch buffer is full with no read in flight. An entry that
  finds the FIFO empty with reads in flight waits for them instead, or the
  FIFO would never empty and every entry would take the port twice.

A read takes three cycles (input flops, macro, prefetch register), so three
places keep one entry a cycle flowing. A backlog drains at one entry a cycle
with stage 3 held, after which the bypass resumes. The input queue has two
places so that stage 3 sees a ready from registers alone, while the drain
depends on the entry the return sequencer takes in the same cycle.

The prefetch buffer is a ring of three entries with one-hot read and write
pointers. An entry is written at the write pointer and stays in place until
it is taken, and the return sequencer reads the entry at the read pointer.
The sequencer's pop is decided late in its cycle, after the pick, and it only
moves the read pointer, so it selects no entry data.

Line buffer
-----------

Two banks of two 64x256 macros hold the lines, the low macro bytes 0 to 31
and the high macro bytes 32 to 63. Each bank has its own chip enable, write
enable and row flops beside the macro, and the fill data flops are shared by
both banks.

An L1 response is registered at the edge of arrival. In the next cycle it is
checked against the slot's waiting bit and, if the slot waits, loaded into
the bank's input flops and written at the following edge. The slot turns
valid at the same edge as the input flops, and a read picked one cycle later
reaches the macro after the write. A response for a slot that is not waiting
is dropped and counted, and changes no data. A new slot is marked waiting and
not valid one cycle after its read is queued, from a registered copy of the
claim, which keeps the decode into 128 slot bits out of the reuse loop. Its
read leaves the queue several cycles later, so no response for it can come
before the mark. Fills always win their bank, so ``l1_rsp_ready`` is high in
every cycle outside a core reset.

Read sequencer and skid registers
---------------------------------

The return sequencer passes every half-warp in issue order. For a load it
takes the lowest lane still pending, reads that lane's slot, and serves every
lane on the same slot with one read. A store, and a half-warp with no line,
passes as a token without a read. The line count in the entry marks the last
read early, so the prefetch entry is released without waiting for the slot
comparisons.

A candidate is picked when its slot is valid, its bank is not taken by the
fill in the response register, and the read register does not hold. The
candidate register carries a flag equal to its slot's valid bit. The flag is
loaded with that bit, corrected by the claim and the fill of the same cycle,
when the candidate is formed, and follows the same claims and fills while it
waits, so the pick needs no 128-way select of the slot bits. Each read is
followed by its lanes, word and byte offsets through the macro stages. At the
macro outputs it lands in a queue of three line-wide registers: the read
register, which feeds the rotate network, and two skid registers. The read
register holds while it waits for a staging entry or a writeback slot, and no
new pick is made while it holds. The reads still in flight then land in the
skid registers, because the count of queued and in-flight reads never exceeds
three. A read is never lost to a fill that takes its bank, since every line
leaves the macro outputs in the cycle after its read. A register of the queue
that loads takes the new read exactly when no older read sits behind it, so
its select comes from the count alone, and the pick at the head, which waits
for a staging entry and a writeback place, drives only the clock gate enables
of the three registers.

Staging file
------------

The staging file holds four entries of ``LANES`` x 32 bits in flops, with
clock gates by entry and group of four lanes. Port A writes the lanes served
by the read register, port B writes a store's data, read port A feeds the
writeback and read port B feeds the line assembly.

* A load books the lowest free entry when its first line reaches the read
  register, and the read register holds while no entry is free. A one-line
  load holds its entry for two cycles (write, then writeback), so four
  entries keep one half-warp a cycle moving with room for stores.
* A store books the highest free entry as it leaves stage 1. Stores hold at
  most three entries, and a store takes the last free entry only when no
  load is waiting for one at the read register, so a load can always return.
* Port B writes a store's data into the entry that it would book in every
  cycle that the store waits in the intake register and may book, and the
  last such write is the one in the cycle that it leaves. That entry is free
  and no load books it in the same cycle, so the early writes disturb
  nothing, and the data write does not wait for stage 3's ready.
* The booking loads a flop of pending entries as the store leaves stage 1,
  and the entry state takes it from there one cycle later. In that cycle the
  pending entry already counts as booked and held by a store, so no load or
  store can take it. The ready chain from stage 3 then ends at that flop
  rather than at the entry state and the data write of every lane.
* An entry is freed when its beat enters the writeback register. A load's
  beat waits until its last line is written, a store's beat until its last L1
  write is accepted.

Store path and line assembly
----------------------------

A store leaves stage 1 with its data copied into its staging entry. A byte is
repeated four times and a halfword twice, so the byte enables pick the right
copy without a shift. In its first stage 3 cycle the store writes its
placement beside the entry: the word, the four byte enables and the bucket
(the leader lane) of every lane. The placement stays until the store's beat
leaves, so a store that waits behind ``l1_req_ready`` keeps its own
placement however many stores follow it.

Stage 3 sends one request a cycle into the two-port request queue: a load's
new lines with their slots, and a store's lines with its entry, bucket and a
mark on the last line. The line is assembled in two steps.

* While the request is the front word of the queue, the store's placement is
  read through port B. For every byte the highest completing lane of the
  line's bucket with that word and byte enabled is found, and its number and
  the byte enables (the OR of those lanes) are loaded into the assembly
  register with the request.
* In the next step the store's data are read through port B by the entry in
  the assembly register, every byte is taken from its lane, and the line
  loads the L1 write data register together with the request register.

The staging read and the lane priority therefore take separate cycles, and
every request, read or write, spends one more cycle in the queue. The L1
write data and byte enable registers are clock gated, so ``l1_req_ready``
drives gate enables rather than a select in front of each flop. The assembly
was about 11,000 cells at 16 lanes, when it was planned, and sits in the south
strip beside the L1 data pins.

Hit latency
-----------

A unit-stride word load whose line is in the window and valid, with nothing
else in flight and ``wb_ready`` high, goes through the stages as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - handshake, half-warp in the intake register
   * - 1
     - lane lines in the stage 1 register
   * - 2
     - buckets and window matches in the stage 3 register
   * - 3
     - allocation done, results in the lane map input queue
   * - 4
     - entry bypassed into the prefetch buffer
   * - 5
     - candidate register loaded
   * - 6
     - pick, row in the macro input flops
   * - 7
     - macro read
   * - 8
     - line in the read register
   * - 9
     - staging entry booked and written
   * - 10
     - beat in the writeback register, ``wb_valid`` high

``wb_valid`` rises 10 cycles after the handshake, two under the bound of 12.
Byte and halfword loads take the same path. A development simulation of the
RTL against the reference model measured 10 cycles at 8, 12 and 16 lanes, and
the testbench's latency run reports the figure of record.

Throughput
----------

On unit-stride word loads that hit the window, each half-warp touches one
line and every stage takes one half-warp a cycle.

* Stage 3 finishes a one-line half-warp in one cycle.
* The lane map bypass writes the prefetch buffer while at most one entry
  waits there.
* The sequencer picks one read a cycle.
* A load holds its staging entry for two cycles, so two of the four entries
  are in use at full rate.
* The writeback takes one beat a cycle.

The losses are the ten-cycle fill of the pipeline and the first read of each
line, both once per stretch, so a stretch of *n* half-warps runs at about
``n / (n + 10)`` of full rate, 0.995 for 2,000 half-warps. A development
simulation measured 15.95 of 16 lanes a cycle (0.997) over 2,000 half-warps,
above the 0.98 of the specification, and the testbench's workload run
reports the figure of record. A half-warp that spans two lines takes two
cycles in stage 3 and in the sequencer, so the figure assumes lines aligned
to 64 bytes.

Timing paths
------------

Placed timing is judged at SS in ``func``, with scan flops, clock gates, 5%
OCV, 30 ps of setup uncertainty and ideal clocks, on the placed database
after repair of slew and capacitance, with wires estimated from placement.
With the RTL of 01:10 on 20 December the flow's placement at 8 lanes missed
the 1,000 ps period by 24 ps on 187 endpoints, and several other paths were
within 50 ps. Most of them crossed three or more units in one cycle, so they
would also have had no margin for the clock tree's skew. Each was shortened
at its cause, as the table shows. No stage was added between the handshake
and the staging booking, so the hit latency stays at 10 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - path
     - cause
     - change
   * - store booking, from the request queue's count through stage 3's
       ready, stage 2 and the intake to the staging data
     - Stage 3's ready compared the queue's count and tested the held lanes
       with a subtractor. It then ran back to the intake, and the store's
       booking selected the port B write of every lane at the east edge.
     - The queue's room and the single-line tests are flops. A waiting store
       writes its data before it books, and the booking only loads a flop of
       pending entries (see the staging file).
   * - line assembly, from the front word of the request queue to the L1
       write data register
     - The front store's entry selected port B's read multiplexers of every
       lane, and the lane priority of every byte and the byte gather
       followed in the same cycle.
     - An assembly register splits the work into the lane priority and the
       data gather (see the store path).
   * - stage 3's ready to the stage 3 register
     - The ready selected the load of about 500 flops.
     - Those fields are clock gated by the ready.
   * - pick to the lane map and to the read and skid registers
     - The pick selected its slot's valid bit out of 128, and the pop and
       the pick then selected every bit of the shifting prefetch buffer and
       of the read and skid registers.
     - A flag follows the candidate's slot bit, the prefetch buffer is a
       ring, and the read and skid registers take their select from the
       count.
   * - reuse loop to the slot bits
     - A new slot's claim was decoded into 128 valid and waiting bits in the
       cycle of the loop.
     - The claim is registered and applied a cycle later.
   * - ``l1_req_ready`` to the L1 request registers
     - The ready arrives 500 ps into the cycle and selected the load of 64
       byte enable flops.
     - The byte enable register is clock gated.

The next table gives each path's worst slack, its logic levels and the
buffers on it, before and after the changes. Both runs are the project's
flow through placement repair (``3_4_place_resized``) at 8 lanes with
timing-driven global placement, timed with OpenSTA as above. A path that
changed its ends is given with its new ends.

.. list-table::
   :header-rows: 1

   * - path
     - before (ps, levels + buffers)
     - after (ps, levels + buffers)
   * - store booking
     - -24.3, 15 + 7
     - +71.6, 11 + 6 (to the pending flops)
   * - line assembly
     - -10.1, 9 + 6
     - +87.8, 9 + 7 (to the assembly register)
   * - return network, read register fields through ``lsu_rotate``
     - +24.1, 9 + 3
     - +82.0, 12 + 5
   * - stage 3's ready to the stage 3 register
     - +29.9, 10 + 7
     - +177.3, 8 + 3
   * - reuse loop, last line to the window
     - +50.5, 11 + 4
     - +60.8, 9 + 3
   * - ``l1_req_ready`` to the L1 request registers
     - +46.8, 4 + 7
     - +61.9, 3 + 5 (to the staging entry state)
   * - reuse loop to the slot bits
     - +95.8, 12 + 2
     - +320.7, 8 + 2 (from the fill)
   * - pick to the lane map
     - +97.1, 13 + 3
     - +142.9, 14 + 2
   * - pick to the read and skid registers
     - +148.5, 8 + 5
     - +238.9, 2 + 5
   * - sort network
     - +339.4, 7 + 3
     - +220.0, 11 + 2
   * - worst slack, total negative slack, failing endpoints
     - -24.3 ps, -2,033 ps, 187
     - +60.8 ps, 0, 0

The reuse loop, the architecture's fixed point, is now the worst path. The
sort network lost 119 ps to the single-line test of the stage 3 register and
keeps 220 ps. The changes add 332 flops and three clock gates at 8 lanes, and
the flow's synthesis gives 65,247 cells against 67,207 before. About 1,600
of that difference is in ``lsu_rotate``, whose RTL did not change and which
Yosys maps differently in the new netlist.

Resets
------

``rst_n`` passes through the two-flop synchronizer ``lsu_sync`` with its own
reset tied low, on both edges. Its output clears the port flops
(``iss_ready``, ``wb_valid``, ``l1_req_valid``, ``l1_rsp_ready``) and, one flop
later, becomes the core reset. The port flops are therefore low in every cycle
in which the core reset is asserted, including the first and the last.

Every control register has a synchronous reset to the core reset, since the
ASAP7 scan flops have no asynchronous reset. Data registers whose content is
qualified by a valid bit have no reset. A core reset empties the pipeline,
frees every slot and staging entry and empties the window. After it the
configuration block reports no configuration, and ``iss_ready`` stays low
until the configuration has arrived. The L1 drops this unit's work while
``rst_n`` is low, and any later response for a slot that is not waiting is
dropped.

.. list-table:: Reset timing, edges after ``rst_n`` changes between edges
   :header-rows: 1

   * - edge
     - ``rst_n`` falls
     - ``rst_n`` rises
   * - 1
     - first synchronizer flop low
     - first synchronizer flop high
   * - 2
     - synchronizer output low
     - synchronizer output high
   * - 3
     - port flops low, core reset high
     - ``l1_rsp_ready`` high, core reset low

Flops by unit
-------------

The table is generated by ``scripts/flops_by_unit.py``. It was last made from
the frozen RTL (commit ``dccaf1c``) at 8 lanes, with ``FLOW_HOME`` set, by

.. code-block:: sh

   scripts/flops_by_unit.py --out build/flops_by_unit \
     --netlist build/flow/results/asap7/sabah_lsu/base/1_2_yosys.v

The script synthesizes the RTL in Yosys with every unit kept as a module
(``read_slang --keep-hierarchy``, ``synth``, then ``dfflibmap`` and ``abc``
on the ASAP7 LVT cells) and counts the flops of each unit instance with
everything below it. A unit with several instances shows their sum. The cells
come from the netlist given with ``--netlist``, here the flow's synthesis of
place4 and route2, counted the same way. Clock gates are counted apart, and
no column includes the six macros. The script stops with an error on an
unmapped cell, on a unit that the table does not list, and on anything that
it cannot run or read.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - clock gates
     - cells at synthesis
     - main registers
   * - ``lsu_issue``
     - 1,151
     - 2
     - 3,018
     - intake and skid entries
   * - ``lsu_quad_agu`` x 2
     - 400
     - 2
     - 5,640
     - stage 1 register
   * - ``lsu_sort``
     - 7
     - 0
     - 3,512
     - stage 1 header
   * - ``lsu_alloc``
     - 911
     - 1
     - 4,442
     - stage 3 register with matches and bucket slots, window, ring
   * - ``lsu_lane_map``
     - 1,283
     - 6
     - 3,846
     - input queue, FIFO pointers, write data, prefetch buffer
   * - ``lsu_req_queue``
     - 396
     - 0
     - 1,841
     - write flops, prefetch, request register
   * - ``lsu_line_buffer``
     - 2,849
     - 5
     - 11,241
     - response, fill data, read and skid registers, slot bits
   * - ``lsu_return``
     - 522
     - 6
     - 1,963
     - candidate, read pipeline, queue of read fields
   * - ``lsu_rotate``
     - 0
     - 0
     - 4,459
     - none
   * - ``lsu_staging``
     - 1,428
     - 8
     - 11,219
     - data and placement flops of the four entries
   * - ``lsu_store``
     - 834
     - 3
     - 9,991
     - L1 write data register
   * - ``lsu_writeback``
     - 371
     - 1
     - 1,433
     - order queue, writeback register
   * - ``lsu_config``
     - 563
     - 0
     - 2,574
     - registers and crossings
   * - total, with the synchronizers and the top level
     - 10,719
     - 34
     - 65,213
     -

The flow's netlist of route2 holds 10,720 flops, one more than the RTL count
(in ``lsu_return``), and 65,247 cells with the 34 clock gates. Route3's
synthesis, with its register arrays mapped to named flops, holds 10,718. The
flow's floorplan step removes unused logic (``Removed 875 unused instances``
in ``2_1_floorplan.log``), and among it 387 flops whose outputs reach
nothing. Listing the flops of route3's synthesis and floorplan databases
gives bits 136 to 255 of each of the lane map's three prefetch entries (360
flops, since at 8 lanes an entry fills only bits 0 to 135 of the SRAM word)
and bits 11 to 19 of each of the request queue's three prefetch entries (27
flops). Route3's final netlist holds 10,331 flops. Route2's final netlist
also held 387 flops fewer than its synthesis, and its floorplan step removed
932 unused instances, but its flops were not listed. The cells are about 30%
above the planned 50,000. The line buffer's fill and read registers, the
staging file with its ports, the line assembly in ``lsu_store`` and the two
address units make up most of them.

Floorplan
---------

Sabah-LSU is built as one flat, near-square hard macro. Data flows from the
issue port on the west edge through the middle band to the writeback port on
the east edge, the L1 loop runs along the south edge, and the control units
sit in the north band. Four scripts build this in the floorplan stage of the
flow, and each finds its objects by query: macros by master and hierarchical
name, staging cells by their instance path, and ports by their name prefix.

.. list-table::
   :header-rows: 1

   * - script
     - flow hook
     - what it builds
   * - ``flow/floorplan.tcl``
     - ``FOOTPRINT_TCL``
     - outline, macro placement, row cuts, channel blockages, fence box
   * - ``flow/pins.tcl``
     - ``IO_CONSTRAINTS``
     - every port, by interface and side
   * - ``flow/fence.tcl``
     - ``POST_MACRO_PLACE_TCL``, ``PRE_DETAIL_PLACE_TCL``
     - the staging fence and its group
   * - ``flow/pdn.tcl``
     - ``PDN_TCL``
     - the power grid

``scripts/check_layout.tcl`` holds a placed database and the flow's settings
to the targets below (see `Layout check`_).

Die size
~~~~~~~~

The core is sized from the synthesized netlist, not from a fixed outline.
``floorplan.tcl`` adds the area of every standard cell and every macro, and
divides the sum by the start utilization of 52%, so the macros count as the
sign-off figure counts them. Each flop is counted at the area of the scan
flop that replaces it right after the floorplan (SDFHx1 takes 0.3645 um2
against 0.2916 um2 for DFFHQNx1), so the 52% holds for the scan netlist.
The core is made square to the nearest row (0.27 um) and then widened to the
next site (0.054 um) until it holds that area. A margin of 2.16 um surrounds
it, which is a whole number of rows, sites and M4 and M5 tracks.

The five ``fakeram7_64x256`` macros take 33.25 x 46.8 um each and the
``fakeregfile_128x64`` takes 8.36 x 33.6 um, 8,061 um2 in all.

.. list-table::
   :header-rows: 1

   * - netlist
     - cell area with scan flops (um2)
     - core (um)
     - die (um)
   * - plan estimate (7,500 um2 and 11,400 flops)
     - 8,331
     - 177.4 x 177.7
     - 181.8 x 182.0
   * - first synthesis, ``LANES`` = 16
     - 16,254
     - 216.2 x 216.3
     - 220.5 x 220.6
   * - trial synthesis, ``LANES`` = 8
     - 8,759
     - 179.9 x 179.8
     - 184.2 x 184.1

The outline follows each new synthesis until RTL freeze, when it is fixed.

Bands and macros
~~~~~~~~~~~~~~~~

The line buffer band holds two columns of two SRAMs, bank 0 above bank 1,
with the low halves in the left column and the high halves in the right one.
The left column is mirrored (MY), so the pins of both columns face a channel
of 24 um between them. Bank 0 stands one M4 pitch (0.048 um) above bank 1.
Abutted, bank 0's lowest pin (``rd_out[0]``, 0.048 um above its edge) lay
0.048 um from bank 1's M4 obstruction, which as wide metal needs 0.072 um,
and route3 ended with a spacing marker there in both columns. The band is
two macros, the gap and two halos tall, 97.6 um.
The height that remains is shared between the south strip and the north band
in the ratio 28 to 50 of the plan's outline.

.. list-table::
   :header-rows: 1

   * - band
     - height at the plan's estimate
     - contents
   * - north band
     - 51.3 um
     - sort network and allocator (north-west), lane map SRAM, return
       sequencer above the channel, configuration (north-east), writeback
       register (north-east)
   * - line buffer band
     - 97.6 um
     - intake and address units (west), line buffer columns and channel,
       rotate strip, staging fence (east)
   * - south strip
     - 28.7 um
     - request queue and L1 address register (south-west), L1 response
       register (under the channel), store line assembly (south-east)

Across the band, from the east edge, there are a channel of 2.7 um, the
staging fence, a rotate strip of 11 um, the right column with its 2 um halo,
the channel, and the left column with its halo. The intake band takes what
is left on the west, 33.5 um at the plan's estimate. The script stops
with an error if that falls under 30 um or the south strip under 20 um.

The lane map SRAM stands flush with the north edge above the right column,
unmirrored, so its pins face west onto the return sequencer above the
channel's north mouth and the allocator beyond it. The request queue stands
flush with the west and south edges and is mirrored, so its pins face east
onto the queue logic. Rows left between a macro and the core edge would be
too short for taps, so no such gap is left.

Every macro's origin is a multiple of the M4 pitch (0.048 um), which puts
each of its M4 pins on a track, and its x origin is on the site grid.
The macros obstruct M1 to M4 over their whole area, so each pin is reached
on M4 from outside the macro. An M3 track closer than 0.032 um to a pin edge
cannot take a via to M2, because the via's M2 enclosure (0.014 um beside the
track) then comes within the 0.018 um spacing of the macro's M2
obstruction. With the x origins on the site grid, such a track lies
0.027 um west of each unmirrored macro and 0.005 um east of each mirrored
one, and route3 kept a marker at the first. The floorplan script finds these
tracks on the M3 grid and covers them with an M3 obstruction along each pin
edge, which leaves the next track free at the rule's spacing.

Placement keeps out of each macro's blocked edges by 2 um. Its pin edge
keeps a gap of 1.08 um, so that the cell rails stop short of the macro while
the SRAM input flops and hold buffers still sit beside the pins. The script
cuts the rows itself to give these per-edge keep-outs, so the flow's uniform
row halo (``MACRO_ROWS_HALO_X`` and ``_Y``) must stay at 0.

Soft placement blockages cover the channel's two mouths, 5 um into the
channel and over the halo rows in front of it. Global placement then leaves
the mouths free for the routes into the channel, while repair buffers may
still be placed there.

Channel width
~~~~~~~~~~~~~

Each SRAM input needs about five hold buffers at the fast corner, and they
sit in the channel next to the pins together with the flops that feed the
macros and take their data. The channel's rows are 21.84 um wide after the
two pin gaps.

.. list-table::
   :header-rows: 1

   * - contents
     - count
     - area (um2)
   * - hold buffers (BUFx2), five for each of 4 x 264 SRAM inputs
     - 5,280
     - 385
   * - fill register and three read hold registers, scan flops
     - 2,048
     - 747
   * - bank address and control flops
     - about 16
     - 6
   * - total in 21.84 x 93.6 um of rows
     -
     - 1,138 (56%)

Staging fence
~~~~~~~~~~~~~

``lsu_staging`` (instance ``u_staging``) is held in one exclusive region on
the east side of the line buffer band, centred on it and 92 um tall. Its
width keeps the staging cells, counted with scan flops, at half of its area,
and it is never narrower than 28 um. With the plan's 1,430 um2 and 2,900
flops that is 35.7 x 92.1 um. The plan's 28 um held the cells before scan
at 56%, which left too little room: at 66%, after repair had grown the
cells, the detailed placer could not legalize the fence. The first
synthesis at 16 lanes has 2,795 um2 of staging cells and would need a fence
60.8 um wide, more than the 54 um allowed below, so ``floorplan.tcl`` stops
with an error for it.

The detailed placer keeps every cell that is not in a group out of every
region, whatever the region's type, so clock and repair buffers, which join
no group, would always be pushed out of the fence. Two measures keep them
close to the cells that they drive.

* Before detailed placement, ``fence.tcl`` runs again. It adds to the group
  the cells that timing repair has created inside ``u_staging`` since, and
  it adopts every buffer and inverter whose centre lies inside the fence.
  These are then legalized in the fence.
* The clock tree and later repairs legalize their buffers before any hook
  can run. For them a channel of 50 sites (2.7 um) runs between the fence
  and the east edge, wide enough for the largest buffer, and the rotate
  strip lies on its west. The detailed placer searches 27 um by default, so
  the fence may be at most 54 um wide, and the script stops with an error
  beyond that.

The region is a single box, because the placement optimizer moves group
cells anywhere inside a region's bounding box, gaps between boxes included.
The fence therefore fills the east edge of the line buffer band, and the
writeback pins and register sit above it in the north-east corner. The
fence's bounding box joins the limits at RTL freeze.

Pins
~~~~

Every port is placed by its name prefix, bus bits in index order along the
edge. Each side uses two layers, and the pins of an interface are shared
between them in proportion to their track counts and spread evenly over
each layer's tracks. Pins are 0.24 um long and as wide as the layer's
minimum width. The shares of tracks below are for the plan's estimate, and
they fall as the core grows.

.. list-table::
   :header-rows: 1

   * - side
     - layers
     - ports and span
     - pins
     - tracks used
   * - west
     - M4, M6
     - ``iss_*``, from the request queue's halo to 10 um above the line
       buffer band, control at the north end, then each lane's offset and
       store data together
     - 1,096
     - 30% of each layer
   * - east
     - M4, M6
     - ``wb_*``, from the line buffer band to the north edge
     - 547
     - 31%
   * - south
     - M5, M7
     - ``l1_req_valid``, ``ready``, ``write``, ``id`` and ``addr`` in the
       south-west, ``l1_rsp_*`` between the centres of the two columns,
       ``l1_req_be`` and ``l1_req_data`` in the south-east
     - 52, 521, 576
     - 5%, 25%, 26%
   * - north
     - M5, M7
     - ``clk`` at the middle of the edge, ``rst_n`` 2 um west of it,
       ``scan_*`` in the north-west, ``hclk`` and ``ahb_*`` in the north-east
     - 123
     - under 5%

Signals route on M1 to M7 (``MAX_ROUTING_LAYER`` is M7), and M8 and M9 carry
only the power mesh.

Power grid
~~~~~~~~~~

The grid runs from the cell rails up to an M8 and M9 mesh, and the M9 straps
are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - cell rails, on every row
     - 0.018
     - 0.54
     - 0
   * - M5
     - straps over cells and macros
     - 0.12
     - 5.4
     - 0.3
   * - M5
     - straps of the SRAM grid, over each macro only
     - 0.12
     - 2.16
     - 0.3
   * - M6
     - straps
     - 0.288
     - 5.4
     - 0.513
   * - M7
     - straps
     - 0.544
     - 10.8
     - 2.0
   * - M8
     - mesh
     - 1.6
     - 21.6
     - 2.0
   * - M9
     - mesh and supply pins
     - 1.6
     - 21.6
     - 2.0

Each pitch holds one VDD and one VSS strap. The rails meet the M5 straps
through stacked vias, and the macros' M4 supply rails meet the M5 straps of
the SRAM grid, which in turn meet M6. The via arrays between M6 and M7 are
given a cut pitch of 0.078 um and those between M8 and M9 a cut pitch of
0.114 um, because the default arrays break the deck's cut spacing there.

The platform gives M8 and M9 no resistance, so the flow's own drop analysis
stops (PSM-0021) unless the report stage sets them first, at the extraction
rules' 8.4e-3 and 8.9e-3 ohm/um.

IR drop budget
~~~~~~~~~~~~~~

The limit is 3% of the supply on each rail. Because the block is placed ten
times on the application processor, the drop from the bumps through the
package and the chip's grid to the block's M9 pins adds to the block's own.
The budget gives the block 1.5% from its M9 pins to the cell rails, at the
workload's power with 2 mW for each SRAM, and leaves 1.5% to the chip.
Sign-off measures the block alone, fed at its M9 pins, and holds it to the
full 3%, so the 1.5% is the design target that leaves the chip its share.

The grid was analysed on the placed trial at 8 lanes, before the clock
tree, with the flow's drop analysis fed at every M9 strap, a toggle rate of
0.2 and the typical corner at 0.7 V. The SRAMs drew their Liberty power,
2.8 to 5.5 mW each, which is above the 2 mW of the specification. This was
a trial outside the run table, with no record in ``runs/``, and its figures
are estimates until sign-off's drop analysis runs on a routed design.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - total power
     - 46.4 mW
     - 46.4 mW
   * - median drop
     - 1.7 mV (0.24%)
     -
   * - drop at the 99.9th percentile of cell pins
     - 6.0 mV (0.85%)
     -
   * - worst drop
     - 20.1 mV (2.87%)
     - 23.4 mV (3.34%)

The worst points are clock gates that drive a whole 512-bit register, which
carry that register's clock power alone until the clock tree splits the
load, and the request queue (10.6 mV, 1.5%), whose Liberty power of 5.5 mW
is nearly three times the specification's. Away from these and their
neighbours the drop stays under 1%. The drop must be analysed again once
the clock tree is built, and the clock gates' neighbourhood is the first
place to look if it misses.

Clock trees
~~~~~~~~~~~

The ``clk`` tree is built by the project's script (``flow/cts_tree.tcl``)
before the flow's tree builder runs, and the builder then builds only the
``hclk`` tree. The script finds the core outline, the ``clk`` pin, the
clock gates and the macros by query, builds the levels below, and then sizes
the cells of each level so that its branches arrive together. Every register
reaches the pin through the same six cells. Each level is of one threshold
flavour across the whole tree, so that every branch scales alike from SS to
FF, where hold is signed.

.. list-table:: Levels of the ``clk`` tree from the port to the register pins
   :header-rows: 1

   * - level
     - cell
     - flavour
     - count
     - delay budget at SS
   * - root, beside the ``clk`` pin on the north edge, with a trunk of
       about 90 um to the middle of the core
     - BUFx24
     - SLVT
     - 1
     - 50 ps
   * - first H, one buffer for each half, arms to the middles of the
       quadrants
     - BUFx24
     - SLVT
     - 2
     - 55 ps
   * - quadrant, a second H to the four taps of the quadrant
     - BUFx24
     - SLVT
     - 4
     - 55 ps
   * - tap, at the middles of a 4 x 4 grid of regions
     - BUFx24, or a smaller BUF where the tap is light
     - SLVT
     - 16
     - 45 ps
   * - part: a clone of the register's clock gate, or a buffer for free
       registers
     - ICGx2 to ICGx5, or BUFx2 to BUFx24
     - LVT
     - 154 clones and 25 buffers on the release's placement
     - 55 ps
   * - leaf, at most 24 registers within 30 um
     - BUFx2 to BUFx24
     - LVT
     - 530
     - 60 ps
   * - SRAM buffer, beside each macro's clock pins, fed from the nearest tap
     - BUFx5 to BUFx12
     - LVT
     - 6
     - the registers' target less 30 ps

The budgets add up to 320 ps, against the flow's aim of 335 ps on its own
routed layout, which keeps 15 ps of the 350 ps cap in hand for the shader
clock spine. The skew budget is 80 ps on the flow's routed layout with no
clock cell swapped in the ECO stage, and the tree step aims at 55 ps on
placement parasitics.

LVT is the default flavour. The four levels above the parts stay SLVT on
measured figures. With every level in LVT the tree reached 328.3 ps at
placement, and with the taps alone in LVT 307.6 ps, against 298.0 ps with
them in SLVT, each before routing adds its share (trials t1, t2 and t13 in
``runs/route5_clock_tree.rst``). Those 23 cells leak about 20 uW at SS.
The parts, leaves and SRAM buffers, 715 cells, are LVT, and so is the
``hclk`` tree that the builder makes.

Balance
^^^^^^^

Each gate's registers, and the free registers as one more group, are cut
into compact parts of at most 96 registers that span at most 60 um (width
plus height), and each part into leaves of at most 24 registers within
30 um. Each part hangs on the tap of the region that holds its middle, and
each SRAM buffer on the nearest tap.

The levels are then balanced from the taps down, on the flow's placement
parasitics. Every cell of a level is tried at each size of its own family
and flavour (BUF x2 to x24, ICG x2 to x5), and keeps the size that brings
the mean arrival at its loads closest to the level's target. The target is
the latest arrival that the level reaches with each cell at its fastest
size, so heavy branches keep a strong cell and light ones take a slower
size. A size whose loads see more than 45 ps of slew at SS is not taken.
Each level also takes up what the level above left. The SRAM buffers aim
30 ps ahead of the registers' target.

At light load every size of a buffer or gate has about the same delay, so a
light branch cannot be slowed far by size alone. On the release's placement
the taps' loads arrive within 16 ps of each other after sizing (188.4 to
204.4 ps), the parts' loads within 31 ps, and the registers at 250.6 to
298.0 ps. Only two taps take a smaller buffer, since a lighter tap slowed
further would break the slew limit at its loads, so the taps' own delays
keep the spread of their loads (1 to 21 parts).

Two other ways were tried and left out. Moving parts between taps to even
the taps' loads (11 to 13 each, from 1 to 21) made the tap nets up to
94 um long, and at global routing the four middle taps' nets took up to
53 ps of wire with 162 ps of slew, for an insertion of 371.1 ps and a skew
of 105.9 ps. A buffer in front of each part that stays early after sizing
narrowed the parts' spread from 32 to 14 ps but raised the insertion at
placement to 318 to 323 ps and left the registers' spread as it was.

What the estimate leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The flow estimates every clock wire at M5's resistance and capacitance
(19.3 ohm/um, 0.172 fF/um). On the routed layout of a tree of this shape
without the sizing (run route5_lvt), the nets above the taps lay on M6 and
M7 (11.9 and 12.5 ohm/um), and their wire delays fell from 18.4 to 17.6 ps
(trunk), 24.0 to 15.1 ps (first H) and 13.0 to 9.5 ps (second H). The taps'
nets grew from 11.1 to 14.0 ps on average and up to 28.1 ps, and the leaves'
from 1.1 to 2.5 ps, from detours and via stacks down to M1. The first error
is common to every branch and moves only the insertion, which fell from
298.9 ps at placement to 287.2 ps routed. The second grows with the load of
a branch, so the late branches stay late while the early ones come earlier,
and the skew grew from 66.0 ps at placement to 82.9 ps at global routing
and came back to 75.2 ps routed. The tree step's aim of 55 ps leaves room
for that growth.

Trunk rule
^^^^^^^^^^

The trunk and both H levels carry the ``clock_trunk`` rule on M4 to M7:
each layer's default width and twice its spacing. The router builds that
width. At twice the width as well, route4's router left 72 Rect Only
markers where the wide M4 and M5 wires met their vias, and cleared none of
them. The tree step stops if the rule's width on any layer differs from the
layer's, and the clock report reads each trunk net's routed layers and
widths back from the routed database.

SRAM clocks
^^^^^^^^^^^

Every SRAM input needs 50 ps of hold after the SRAM's clock (the Liberty's
figure), so an input launched by a register clocked at the same time needs
about five BUFx2 at FF. The SRAM buffers are sized to clock the SRAMs 30 ps
ahead of the registers' target at SS. The lead shrinks at FF, where hold is
signed, since every delay scales by about 0.68 there (on a trial tree of
this shape an SRAM led its launch register by 41.0 ps on average at SS and
25.9 ps at FF), so hold repair still adds delay on the SRAM inputs at FF.
The lead costs the inputs the same setup, which their paths (a register
beside the pins and a short wire) have several hundred picoseconds to
spare, and the read paths into the return network gain the time. The skew limit is measured over every
sink, macros included, so the registers' own spread must stay under about
50 ps.

Clock gates, scan and hold
^^^^^^^^^^^^^^^^^^^^^^^^^^

A clone's enable is checked at the clone's own clock pin, which its tap
drives, and it is launched by a register below a leaf. Sizing moves the
registers toward a later common target, so every register-launched enable
loses the time by which its launch register moved, up to 17.5 ps on a trial
tree. The enable paths are repaired with every other setup path after the
tree and after global routing. Scan shift runs
at 100 MHz and has about 9 ns of setup to spare. Its hold is the skew at FF
on each Q-to-SI hop, and each chain is ordered again by leaf after the tree
(``flow/scan_restitch.tcl``) so that most hops stay under one leaf.

Because each level is of one flavour, no swap inside a level moves one
branch against the others between SS and FF. The arrivals at FF still do not
follow those at SS in proportion, since wire delay does not scale with the
corner and the cells' FF to SS ratios run from 0.49 (ICGx2) to 0.60
(BUFx24, SLVT). On a trial tree the scan hops between leaves saw FF skews up
to 14 ps off the scaled SS skew. The clock report therefore gives insertion
and skew at FF beside SS on the same SPEF, and hold is repaired and signed
at FF. The tree step reads the SDC again with propagated clocks,
since the port budgets count from the mean arrival of the built tree, and
repairs setup to 20 ps and hold to 12 ps at both corners. Repair after
global routing holds 12 ps again. The ECO stage then brings every hold
endpoint at FF to 5 ps (``ECO_HOLD_MARGIN``), with delay cells where a swap
is not enough. The 5 ps cover the 4 to 6 ps that hold inside a block read
worse in flat timing at a top than alone.

Leakage and clock power
^^^^^^^^^^^^^^^^^^^^^^^

From the kit's Liberty at SS, an LVT buffer or clock gate leaks about 0.16
of its SLVT twin. The plan expects the clock tree and clock gates to leak
about 55 uW at SS against release 1.2's 226 uW: about 20 uW in the 23 SLVT
cells above the parts and about 35 uW in the LVT cells below them and in
the ``hclk`` tree. An LVT cell switches about the same capacitance as its
SLVT twin, so the clock power at TT should stay within a few percent of
release 1.2's 3.67 mW.

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` reaches 10,317 scan flops and the 34 clock gates from one pin on
the north edge. Placement repair buffered it only where it missed a limit,
and in route2 its loads saw 0.53 ns of slew at SS. Before the clock tree
is built, those buffers are removed and ``flow/scan_enable_tree.tcl`` builds
a tree of four levels: a BUFx4f at the middle of each 12 um bin of loads
(about 60 flops), a BUFx8 over each 48 um bin, a BUFx16f over each 96 um
bin, and a BUFx16f root beside the pin. The tree is not balanced, since
``scan_en`` is static in functional mode and shift runs at 100 MHz.

Routing
~~~~~~~

Signals are routed on M2 to M7 and clocks on M4 to M7, below the supply
mesh. Global routing takes 35% off M2 and 30% off M3, and 10 to 12% off the
layers above (``flow/route_prepare.tcl``). In route2, with 15% off every
layer, global routing used 38.5% of M2 and 44.1% of M3 but about a fifth of
M4 and M5, and the detailed router spent its rounds on shorts and spacing on
M2 and M3 around the cell pins. The pin layers now keep room for pin access
and the upper layers take the long wires. M4 stays low because the SRAM and
L1 response pins crowd it at the macro edges, where 20% and 25% left single
overflows.

Repair after global routing is the project's own
(``flow/grt_repair.tcl``). It reads the SDC again, so that the port budgets
count from the mean arrival on global-route parasitics, repairs slew and
capacitance, then setup and hold to a margin of 12 ps, and legalizes after
each repair with the fence in place. New staging cells are therefore moved
into the fence before the detailed placer runs, and none is left outside it.
The margin comes from route2, where sign-off at FF read up to 9 ps less hold
slack than the flow at global routing on register-launched paths, and up to
18 ps less on port paths while the budgets kept the anchor of the clock tree
step (``runs/route2_hold_buffers.rst``). ASAP7 has no antenna rules.

Detailed routing runs to the end on 14 threads, with nothing else running.
Route2 stopped it after three rounds of 24 to 28 minutes, with 11,250
violations left, 40% of them in six 10 um tiles at the south edge where the
L1 ports' registers and their hold buffers filled 73 to 80% of the area
(``runs/route2_drc_lvs.rst``). Route3, with 71,186 cells against 89,586,
came down to 7 violations in six rounds (57 minutes) and ended its 64
rounds with 3 spacing markers at SRAM pins (``runs/route3_closure.rst``).

Layout check
~~~~~~~~~~~~

``scripts/check_layout.tcl`` reads a placed database in OpenROAD together
with the floorplan database, the synthesized netlist, the flow configuration
and the limits, and prints one line for each item with PASS or FAIL and its
figure. It exits with 1 on any FAIL and on anything that it cannot read. Run
it from the repository root:

.. code-block:: sh

   openroad -no_init -exit scripts/check_layout.tcl

By default it reads ``3_place.odb``, ``2_1_floorplan.odb`` and
``1_2_yosys.v`` from ``build/flow/results/asap7/sabah_lsu/base``. Set
``LAYOUT_ODB`` to judge another database, such as the globally placed
``3_3_place_gp.odb``, and ``RESULTS_DIR`` for another variant.
``FLOW_HOME`` must be set, because the flow's own make evaluates
``MAX_ROUTING_LAYER``.

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - ``utilization_at_floorplan``
     - cells, taps and macros over the core of the floorplan database,
       52% within 2 points
   * - ``outline_near_square``
     - die aspect ratio from 0.95 to 1.05
   * - ``macro_count``, ``macros_inside_core``, ``macros_fixed``,
       ``macros_not_overlapping``
     - six macros, each found by name, fixed, inside the core, none
       overlapping
   * - ``macro_orientation``
     - left column and request queue MY, right column and lane map R0
   * - ``line_buffer_columns``
     - bank 0 one M4 pitch (0.048 um) above bank 1 in each column, channel of 24 um
       within 0.06 um
   * - ``macros_flush_with_core``
     - lane map and request queue within a row of their core edges
   * - ``macro_pins_on_track``
     - every macro signal pin centred on an M4 track
   * - ``macro_halos``
     - no row within 2 um of a blocked macro edge, and once placement is
       legal, no cell
   * - ``port_prefixes``, ``pin_sides``, ``pin_layers``
     - every port has a side by its prefix, lies on that side, and uses
       M4 or M6 (west, east) or M5 or M7 (north, south)
   * - ``clock_pin_middle``
     - ``clk`` within 2 um of the middle of the north edge
   * - ``l1_pin_groups``
     - L1 request address and control west of the line buffer, responses
       between its columns, write data and byte enables east of its middle
   * - ``max_routing_layer``, ``signal_layers``
     - the flow's ``MAX_ROUTING_LAYER`` is the limits' top layer (M7), and
       no signal pin or wire lies above it
   * - ``supply_pins``
     - VDD and VSS pins on the limits' top supply layer (M9) only
   * - ``staging_fence_box``
     - one box, 92 um tall within 0.3 um, at least 27.9 um wide, within
       3 um of the east edge
   * - ``staging_fence_cells``
     - every ``u_staging`` cell in the group and in the box, other members
       only buffers and inverters, cells at most 70% of the box. Before
       legalization, at least 95% of them in the group and at most 1% of the
       members outside.
   * - ``scan_chains``, ``synchronizers_found``
     - 16 chains, each from ``scan_in[n]`` to ``scan_out[n]``, on one clock,
       with no flop of an ``lsu_sync`` instance, and those flops found in
       the netlist

``tests/check_layout_bad.sh`` shows that the check fails on bad input. From
the placed database it builds six broken copies under
``build/check_layout_bad`` (a moved SRAM, a turned SRAM, an issue pin on the
east edge, a staging cell outside its fence, a chain flop on the fabric
clock, and a chain flop inside a synchronizer) and expects the check to exit
with 1 and fail the matching item on each, after that item passed on the
original.

On the placed trial at 8 lanes, all 23 items passed. The fence came out at
29.2 x 92.1 um, 2.7 um from the east edge, holding all 11,093 staging cells
and 252 adopted buffers at 53% of its area, and the check of taps in the
early sign-off run passed on the same database. The check failed each of
the six broken copies on the matching item.

Leakage
-------

The macro is placed ten times in the application processor, so its idle
leakage counts ten times over. The figures in this section come from
``make leakage-report`` (``scripts/leakage_report.tcl``) on release 1.1's
layout, route4 after its second ECO stage (``runs/leakage_baseline.rst``).
The report takes each cell's leakage from its Liberty as the mean over the
cell's states, and it times the layout at SS on its own extraction with the
layout's SDC.

.. list-table:: Standard-cell leakage of release 1.1
   :header-rows: 1

   * - class
     - cells
     - flavour
     - SS, 0.63 V, 100 C (uW)
     - TT (uW)
   * - clock tree (H-tree, taps, part buffers, leaves, macro buffers, ``hclk``)
     - 599
     - 574 SLVT, 25 LVT
     - 180.4
     - 29.8
   * - clock gates (ICGx4 clones)
     - 154
     - SLVT
     - 45.5
     - 7.2
   * - flops
     - 10,331
     - LVT, 1 SLVT
     - 262.0
     - 27.0
   * - logic
     - 54,682
     - LVT, 106 SLVT
     - 643.6
     - 66.8
   * - hold buffers
     - 2,386
     - LVT
     - 8.4
     - 0.9
   * - total
     - 68,152
     -
     - 1,139.9
     - 131.7

The SRAMs and the register file add 773.4 uW at both corners, from their
single typical view, and are not standard cells. Sign-off's power check
reads 0.878 mW of leakage at TT on the bench's workload, macros included,
in a total of 48.77 mW.

LVT flops, logic and hold buffers hold 79% of the standard-cell leakage at
SS. Over the design's masters, an RVT cell leaks 0.147 of its LVT twin at
SS and 0.104 at TT, and is about 1.3 times slower at SS. A
register-to-register path at 1 ns with slack s can therefore take RVT on
every cell when s is above about 0.3 x (1000 - s), or 230 ps. At SS, 47,797
of the 67,399 flops, logic cells and hold buffers have at least 200 ps of
setup slack at their outputs, and 7,000 have less than 100 ps. The cells
with the least room are the return network (``u_rotate``, ``u_return``) into
the staging file, the staging file itself, the L1 request path
(``u_req_queue``) and the reuse check (``u_alloc``).

.. list-table:: Flops, logic cells and hold buffers of release 1.1 by setup slack at SS
   :header-rows: 1

   * - slack (ps)
     - 10 to 25
     - 25 to 50
     - 50 to 100
     - 100 to 200
     - 200 to 400
     - 400 and more
     - unconstrained
   * - all units
     - 257
     - 1,050
     - 5,687
     - 12,372
     - 24,898
     - 22,899
     - 236
   * - ``u_rotate``
     - 166
     - 408
     - 1,369
     - 2,042
     - 669
     - 44
     - 0
   * - ``u_staging``
     - 66
     - 399
     - 1,603
     - 2,720
     - 3,063
     - 2,028
     - 0
   * - ``u_sort``
     - 0
     - 0
     - 8
     - 31
     - 2,010
     - 1,125
     - 15

Cells therefore change flavour on the routed layout, in the ECO stage,
ahead of the setup and hold swaps
(``flow/eco_recover.tcl``). An LVT cell moves to the RVT master of the same
footprint, function and pins, so no wire changes and the extraction stays
exact. Candidates are taken by falling slack in rounds (250, 150, 100, 70,
50 and 35 ps), and after each round every path is timed again. A round's
cells on a path that fell under 10 ps of setup slack at SS, under the ECO's
hold margin (5 ps at FF) or over a slew or capacitance limit go back to
LVT, and are not tried again. A path that was already under a margin may
not get worse. The 10 ps floor is release 1.1's worst slack on the return
network. A trial at the ECO's own 5 ps margin took that path to 5.06 ps and
left 268 endpoints under 20 ps. The ECO times the flow's SDC with the tree's
constraints, in which ``scan_en`` is free, so the shift paths are held to
the functional period there, ten times tighter than in ``shift``. RVT is
loaded at every corner with its LEF and GDS. Synthesis and the stages up to
routing may not use it, except as fill and decap cells. Using it from
placement on would rerun the whole flow, while the recovery stage already
moves nine in ten of the cells.

These cells keep their flavour:

* The ``clk`` tree and its gates keep the flavour that the tree step gives
  each level (see Clock trees), since a swap inside one level would undo
  its balance from SS to FF.
* SLVT logic cells stay SLVT, since repair chose them for their speed.
* The synchronizers' plain flops (``DFF*``) stay LVT, since an RVT flop
  resolves more slowly.
* Cells on paths that cannot give up the time stay LVT. No list names them,
  since the slack rounds find them. They are mostly the return network
  into the staging file, the L1 request path and the reuse check. The sort
  comparators have over 200 ps at SS on this layout (39 of 3,189 ``u_sort``
  cells are under 200 ps), so most of them change.

Hold at FF gains wherever a path's cells change, since RVT is slower at FF
too (SDFHx1 clock-to-output 44.4 against 35.1 ps). An RVT capture flop has
its own hold requirement (SI 8.2 against 7.2 ps), and the round's check
catches a capture flop whose hold got worse. The flops' clock pins load the
leaves 3% less (0.448 against 0.462 fF at SS), which moves the registers'
clock arrivals by under 0.3 ps. The SRAMs stay clocked 30 ps ahead of the
registers around them. An SRAM input is launched by a nearby register, and
an RVT register only delays it further after the SRAM's clock, which helps
the input's 50 ps hold.

If 88% of the LVT flops, logic cells and hold buffers change, the plan
expects about 463 uW of standard-cell leakage at SS: 117 uW from the RVT
cells, 108 uW from those left LVT, 12 uW of SLVT logic and 226 uW of clock
tree and gates. That is 41% of release 1.1's figure, under the target of
half (570 uW). At TT it expects about 59 uW, from 131.7 uW, so the power at
TT drops by about 0.07 mW from 48.77 mW. Release 1.2 measured 472.1 uW at
SS. With the ``clk`` tree below its taps in LVT (release 1.3), the clock
tree and gates fall to about 55 uW and the total to about 300 uW; release
1.3 measured 51.1 uW and 295.2 uW (``runs/release_1.3.rst``).

The recovery refuses a swap that puts a pin over a limit, with no margin,
and a pin already over one may get worse. Where a slew or capacitance miss
is left after the swaps, the ECO's buffer repair splits each such net with
one BUFx4 (``ECO_SPLIT_BUFFER``) half-way from its driver to its far
loads, and the touched nets are routed again. A wire is split rather than
driven harder because the misses of release 1.3's first run were wires of
95 to 105 um, whose slew an SLVT driver cut to 323 ps at best
(``runs/eco_slew_split.rst``).

Clock-domain crossings
----------------------

The core and fabric clocks meet only in the configuration block. Each
crossing is listed below.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
     - synchronizers
     - held data
   * - configuration word (enable, reuse, clear)
     - ``hclk`` to ``clk``
     - four-phase request and acknowledge
     - ``u_cfg_request_sync``, ``u_cfg_ack_sync``
     - ``word_*_q``, loaded as the request rises
   * - counter snapshot, 5 x 32 bits
     - ``clk`` to ``hclk``
     - four-phase, requested by the fabric side
     - ``u_snapshot_request_sync``, ``u_snapshot_ack_sync``
     - ``held_count_q``, loaded as the acknowledge rises
   * - core in reset, core idle, configuration held
     - ``clk`` to ``hclk``
     - level
     - ``u_in_reset_sync``, ``u_idle_sync``, ``u_cfg_valid_sync``
     - none

Held data changes only at the edge that raises its request or acknowledge,
and stays unchanged until the other side has answered, so the receiver
samples settled data through an enable that follows its synchronizer output
at least two edges of its own clock later. The path from held data to the
receiver is bounded to one core period in the SDC. The core-in-reset and
configuration-held bits change at most once per reset or transfer, the idle
bit follows the core's work, and the lag of all three only delays a
decision. The bounds on the lag of STATUS and of a CTRL write are given in
*Sabah-LSU interface*, section Registers.

Each side resets its own request or acknowledge to 0, the idle level. Held
data has no reset, so a reset never changes data that the other side may be
sampling.

* A core reset alone drops the acknowledges and ``cfg_valid``. A transfer
  that the reset leaves open is completed after it, so the core may first
  take that older word, and the fabric side then sends the current CTRL. A
  snapshot request pending across the reset is answered after it, with the
  counts since the reset.
* A fabric reset alone drops both requests, returns CTRL to 3 and marks it to
  be sent. The fabric side waits two ``hclk`` cycles until its acknowledge
  synchronizers show the core's real level, and starts a new transfer only
  once that acknowledge is low. The core keeps its last configuration until
  the new word arrives.
* With both in reset, each side starts from the idle level, and the word is
  sent once ``ahb_hresetn`` is high and taken once the core reset ends.

The recovery relies on a core reset of at least four ``clk`` cycles and on an
``hclk`` period of one to three ``clk`` periods, so every phase of a request
or acknowledge is seen.

