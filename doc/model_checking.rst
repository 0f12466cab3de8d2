Model checking
==============

The reuse window, the slot ring, the staging entry booking, store ordering
and the L1 messages of Sabah-LSU are checked in two Murphi models with the
explicit-state checker rumur. The message model (``model/lsu_messages.m``)
treats every transfer between the unit and the L1 as one atomic step, so it
covers every order of issue, requests, responses, writeback and core reset.
The pipeline model (``model/lsu_pipeline.m``) follows the allocation and
return pipeline cycle by cycle, with its tables and with the stalls and
bypasses of the plan.

Running the models
------------------

``make model`` builds both verifiers under ``build/model/`` and runs them with
two threads. It fails when a model reports an error, when a verifier runs
past 300 s, or when its report lacks the pass line. ``make model-faults``
builds each model once for every seeded fault and fails unless every one of
them is caught. Neither target runs in CI.

Each model has a constant ``FAULT``. At 0 it describes the design, and the
other values put back a fault that the plan once had, so you can see each
check fail.

Message model
-------------

Half-warps enter in issue order and each touches at most one line. A load
whose line is in the window takes that slot, and otherwise takes any free
slot, sends a read and writes the window. A store removes the window entry of
its line and sends a write, a window flush empties the window, and a
half-warp with no line only needs its beat. The L1 takes requests in order and
performs each as it takes it, so every line sees its requests in request
order. Responses come back in any order. Writeback takes the oldest
half-warp once its slot is filled, or for a store once its write has been
taken.

Data is a version number per line. A store raises the version that issue
order expects, the L1 memory takes it when the write is performed, and a read
returns the memory version. A core reset is one step: the unit drops every
half-warp, request, slot and window entry, and the L1 drops every response,
as its contract requires. Writes taken by the L1 before the reset stay in
memory.

A message that its receiver does not expect is an error. This covers a
response for a slot that does not wait for a fill, a fill that carries another
line, and a second read outstanding for one slot. The unit drops and counts
such responses, but an L1 that keeps its contract never sends one.

Pipeline model
--------------

The clock rule computes one cycle from the state at its start and writes the
registers from the back of the pipeline to the front. The environment picks
the issue, the cycle of each L1 response and ``wb_ready``.

.. list-table::
   :header-rows: 1

   * - stage
     - what the model does
   * - issue, stage 1
     - takes one half-warp a cycle. A store books a staging entry as it
       leaves stage 1, at most ``ENTRIES - 1`` of them.
   * - stage 2
     - compares its lines with the window as it stands
   * - stage 3
     - cancels matches on the entry changed in the previous cycle, compares
       with the line allocated then, and takes all new slots from the ring in
       one cycle or waits with the corrected matches. It then writes one
       request and one window entry a cycle, and its lane map entry with the
       last one.
   * - lane map
     - FIFO with a prefetch register. A refill read wins over the stage 3
       write, and stage 3 writes the prefetch register when the FIFO is
       empty.
   * - return sequencer
     - takes the lowest pending lane of the oldest half-warp, reads its slot
       once filled and away from the bank that a fill writes, and serves every
       lane of that slot. Stores and half-warps with no line pass in order.
   * - read register
     - books a staging entry for a load's first line, and holds while no
       entry is free
   * - writeback
     - sends beats in the order the read register passed them. A store's beat
       waits until its last write has been taken.
   * - fill path
     - a response is registered and written to its bank in the next cycle

The ring has a head, a tail and, per half-warp, a bound. The bound is the
oldest of the half-warp's new slots, its reused slots and the window's slots
at its allocation. When a half-warp's last line leaves the read register, the
tail moves to the next live half-warp's bound, or to the oldest window slot
when none is live.

Data is not carried. Instead each slot has a stale flag, which a store sets on
every slot of its line as it passes stage 3, and which a new allocation
clears. A load that reuses a stale slot would return data older than an
earlier store. Every half-warp carries its issue number modulo 2, and
writeback checks it against a count of beats.

Sizes
-----

Each size is the smallest at which the requests of interest collide.

.. list-table::
   :header-rows: 1

   * - size
     - message model
     - pipeline model
     - why it is enough
   * - lanes
     - 1
     - 2
     - two lines per half-warp give a multi-cycle stage 3, bucket order and
       two lanes on one slot
   * - lines
     - 3
     - 3
     - a window of two plus one line, so an allocation replaces an entry that
       a follower still matches
   * - slots
     - 4
     - 4
     - the smallest ring with ``SLOTS >= WINDOW + LANES`` (see Decisions)
   * - window
     - 2
     - 2
     - one entry changes while the other stays valid
   * - staging entries
     - none
     - 2
     - stores may hold one, so loads and stores both hold entries
   * - lane map FIFO
     - none
     - 1 and the prefetch register
     - a full FIFO stalls stage 3
   * - request queue
     - 3
     - 2
     - a load's two reads are queued together
   * - half-warps
     - 4 in flight, unbounded in total
     - 4 from reset
     - every seeded fault needs at most four
   * - core resets
     - 1
     - none
     - the states after the reset include every configuration of the unit

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - no slot is owned by two lines while referenced
     - every live load and window entry refers to a slot of its own line
     - a new slot is referenced by nothing and waits for no fill, every
       referenced slot lies between tail and head, and every slot read
       holds the reader's line
   * - a load never returns data older than an earlier store to its line
     - the returned version equals the version that issue order expects
     - no reuse of a stale slot or of an invalidated window entry, including
       a store in the cycle between precompare and allocation and a wait in
       stage 3
   * - writeback in issue order, one beat per half-warp
     - by construction
     - beat numbers checked, also for half-warps with no line
   * - stores never hold all staging entries
     - not modeled
     - invariant
   * - no deadlock
     - from every state the unit can drain (liveness)
     - no reachable state in which no step changes anything, other than the
       drained end
   * - no stale response after a core reset
     - no response for a slot that does not wait, and no fill of another line
     - not modeled

Results
-------

Run on rumur 2025.02.02 with two threads, ``--pack-state off`` and
stuttering deadlock detection.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message model
     - 909,920
     - 3,129,652
     - 40 s
     - no error
   * - pipeline model
     - 4,035,285
     - 13,077,791
     - 128 s
     - no error

Counterexamples
---------------

Every seeded fault is caught. The first two rows are message model faults,
the others pipeline model faults. Cycle numbers count clock steps from reset.
With two threads the checker may report another trace of the same fault.

.. list-table::
   :header-rows: 1
   :widths: 18 40 20 22

   * - fault
     - trace
     - finding
     - fix in the design
   * - stores keep window entries
     - loads of X and Y miss, a store to X follows, and a third load of X
       hits the window and returns the fill of the first read
     - load returns data older than an earlier store
     - a store removes the window entry of every line it writes
   * - L1 keeps responses through a core reset
     - a read of X at slot 2 is taken by the L1, then a core reset
     - outstanding read for a slot that does not wait
     - the L1 contract drops every response while ``rst_n`` is low
   * - no cancel in stage 3 (fault 1)
     - cycle 1 load {B, C}, cycle 2 load {B, A}, cycle 3 load {B}. The second
       load replaces B's window entry with A in cycle 6, and the third load
       precompared B on that entry.
     - load reuses a slot that holds another line
     - cancel on an entry replaced or invalidated in the previous cycle
   * - no cancel of an invalidated entry (fault 6)
     - cycle 1 empty load, cycle 2 load {A, B}, cycle 4 store {A}, cycle 5
       load {A}
     - load reuses a window entry that a store invalidated
     - as above
   * - raw matches kept over a wait (fault 4)
     - cycle 1 load {B, C}, cycle 2 store {B}, cycle 3 load {A, B}, cycle 4
       load {C, B}. The last load's match on C's entry is cancelled because
       B replaced it, and it then waits for a slot with the ring full.
     - load reuses a slot that holds another line
     - stage 3 keeps the corrected matches while it waits
   * - bound is the tail (fault 2)
     - cycle 1 load {B, B}, cycle 2 load {C, A}, cycle 3 flush, cycle 4 load
       {C, A}, fills in cycles 6 to 8
     - deadlock, the last load waits for slots forever
     - bound as above, and with none live the tail moves to the oldest window
       slot
   * - stores may hold every entry (fault 3)
     - cycle 1 load {B, C}, cycle 2 empty load, cycles 3 and 4 store {B},
       fills in cycles 6 and 7
     - deadlock, the load's first line finds no entry and the stores' beats
       wait behind it
     - stores hold at most all but one entry
   * - no beat for a half-warp with no line (fault 5)
     - cycle 1 load {B}, cycle 2 empty load, cycle 3 load {B}
     - writeback out of issue order
     - every half-warp passes the sequencer and gets its beat

Decisions
---------

Writing the models took these decisions, which the RTL must follow.

* Stage 3 takes all new slots of a half-warp in its first cycle, and then
  writes one request and one window entry a cycle in bucket order. The lane
  map entry is written with the last request, or alone when there is none,
  and stage 3 holds while the lane map port is taken by a refill read or the
  FIFO is full.
* A store removes a window entry in the stage 3 cycle that writes its request
  for that line, so at most one entry changes a cycle. A window flush changes
  every entry at once, and the cancel in the next cycle then clears every
  match.
* The model's window is a circular register. A new line replaces the entry
  at the pointer whether or not a store has removed it. The RTL differs: a
  new line takes a removed entry first and replaces the oldest only when four
  are held, and a line expires once ``127 - 2 x LANES`` later reads have been
  allocated (the plan gives the reason). The model therefore does not cover
  the RTL's replacement order or the expiry. The rules it checks (cancel,
  stored matches, bound) do not depend on which entry is replaced, and the
  testbench checks the RTL's order read by read.
* A half-warp retires when its last line leaves the read register, and only
  then does the tail move.
* The ring must hold at least ``WINDOW + LANES`` slots. With fewer, the window
  entries alone can keep a half-warp waiting for slots forever, which the
  model showed with three slots. The design has 128 slots against 4 + 16.
* Head, tail and bound need a wrap bit, or the ring a full flag, since a full
  ring and an empty one have the same 7-bit pointers.
* The read register and the store intake can book staging entries in the
  same cycle, so they must take different ones. The read register takes the
  lowest free entry and the store intake the highest. The first run of the
  pipeline model failed on this.
* A store's entry is freed when its beat leaves, in issue order.
* Writeback order is kept by a short queue at the exit of the read register.
  It holds the staging entry of each load and store, and a token for each
  half-warp with no line, because stores book entries out of order and a
  half-warp with no line must not overtake a load whose lines are still in
  the read path.

What the models leave out
-------------------------

The pipeline model leaves out the following, to stay within five minutes.

* The address and macro stages of a read are merged into the read register,
  and the writeback output register into the order queue. A filled slot
  cannot change while it is referenced, so the latency does not change the
  outcome.
* The prefetch buffer and its reads in flight are one prefetch register with
  a one-cycle refill.
* ``l1_req_ready`` is always high, so the request queue never fills and the
  stage 3 hold on a full queue is not reached. The hold on a full lane map
  is reached.
* Only four half-warps are issued from reset, stores touch one line, and a
  window flush has an empty mask.
* Deadlock is checked as a state in which no step changes anything, not as a
  liveness property, whose proof takes far longer than the search at this
  size. A cycle of states that never drains would not be found.
* Core reset, ``CTRL.reuse``, ``CTRL.enable``, faulted lanes, data values,
  byte placement and line assembly are not modeled. The message model covers
  the core reset.

The message model has no ring, no staging entries and no pipeline timing,
and it allows one core reset per run.
