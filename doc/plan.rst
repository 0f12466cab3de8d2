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

Sizes are given for ``LANES = 16``. Every lane-indexed structure is generated
from ``LANES``, which may be 8, 12 or 16.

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
     - lane addresses, alignment and faults, and for a store the staging
       booking and the data write through port B
     - stage 1 register (line, word, byte, flags per lane)
   * - 2
     - ``lsu_sort``
     - 120 lane comparisons, bucket leaders, window precompare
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
  entry in its last cycle, so an entry never names a slot that has not yet
  been marked waiting.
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
It follows the rules of the interface document, plus the expiry below, so
every L1 read can be predicted.

* A load line that is not in the window gives a read, and the line enters the
  window in the cycle its read is sent. It takes a free entry if there is one
  and replaces the oldest entry otherwise.
* A store invalidates, in its first stage 3 cycle, every entry whose line it
  writes.
* The oldest line expires in the cycle that the line read ``127 - 2 x LANES``
  places after it takes its slot (see the slot ring). This rule is not in the
  interface document yet, and a reference model must apply it to predict
  every read.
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
prefetch buffer. The macro has one port, used by one
operation a cycle.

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
not valid in the cycle its read is sent. Fills always win their bank, so
``l1_rsp_ready`` is high in every cycle outside a core reset.

Read sequencer and skid registers
---------------------------------

The return sequencer passes every half-warp in issue order. For a load it
takes the lowest lane still pending, reads that lane's slot, and serves every
lane on the same slot with one read. A store, and a half-warp with no line,
passes as a token without a read. The line count in the entry marks the last
read early, so the prefetch entry is released without waiting for the slot
comparisons.

A candidate is picked when its slot is valid, its bank is not taken by the
fill in the response register, and the read register does not hold. Each read is followed by its lanes, word and byte offsets through the
macro stages. At the macro outputs it lands in a queue of three line-wide
registers: the read register, which feeds the rotate network, and two skid
registers. The read register holds while it waits for a staging entry or a
writeback slot, and no new pick is made while it holds. The reads still in
flight then land in the skid registers, because the count of queued and
in-flight reads never exceeds three. A read is never lost to a fill that
takes its bank, since every line leaves the macro outputs in the cycle after
its read.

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
mark on the last line. The front word of the queue reads the store's entry
through port B and assembles the line in one stage: for every byte, the
highest completing lane of that bucket with that word and byte enabled gives
the byte, and the byte enables are the OR of those lanes. The result loads
the L1 write data register together with the request register. The assembly
is about 11,000 cells at 16 lanes (see the flop table) and sits in the south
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

Counts from Yosys with the ASAP7 LVT cells (``synth``, ``dfflibmap``,
``abc``) at 16 lanes. They exclude the 42 clock gates and the six macros. The
flow's own synthesis gives the figures of record.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - cells
     - main registers
   * - ``lsu_issue``
     - 2,191
     - 5,489
     - intake and skid entries
   * - ``lsu_quad_agu`` x 4
     - 800
     - 6,927
     - stage 1 register
   * - ``lsu_sort``
     - 7
     - 8,995
     - stage 1 header
   * - ``lsu_alloc``
     - 1,517
     - 8,726
     - stage 3 register with matches and bucket slots, window, ring
   * - ``lsu_lane_map``
     - 1,701
     - 6,280
     - input queue, FIFO pointers, write data, prefetch buffer
   * - ``lsu_req_queue``
     - 343
     - 1,441
     - write flops, prefetch, request register
   * - ``lsu_line_buffer``
     - 2,841
     - 7,903
     - response, fill data, read and skid registers, slot bits
   * - ``lsu_return``
     - 961
     - 2,609
     - candidate, read pipeline, queue of read fields
   * - ``lsu_rotate``
     - 0
     - 6,675
     - none
   * - ``lsu_staging``
     - 2,832
     - 10,857
     - 2,048 data and 768 placement flops
   * - ``lsu_store``
     - 576
     - 10,950
     - L1 write data register
   * - ``lsu_writeback``
     - 707
     - 1,915
     - order queue, writeback register
   * - ``lsu_config``
     - 549
     - 2,271
     - registers and crossings
   * - total, with the synchronizers and the reset flop
     - 15,043
     - 81,094
     -

The total is well above the budget of about 49,000 cells. The crossbars
(rotate, line assembly, staging ports) and the comparators of the sort
network and the window make up most of the difference. The same flow gives
63,403 cells (12,715 flops) at 12 lanes and 46,797 cells (10,387 flops) at 8
lanes.

Floorplan
---------

Clocks and power
----------------
