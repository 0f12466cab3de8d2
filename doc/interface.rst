Sabah-LSU interface
===================

Sabah-LSU (top module ``sabah_lsu``) is the gather-scatter load/store unit of
the shader core. You send it one half-warp per cycle on the issue port, it
fetches the 64-byte lines that the lanes touch from the L1 data cache, and it
returns one writeback beat per half-warp, in issue order, to the shader
register file. Stores travel the other way, from the issue port to the L1 as
byte-enabled line writes. This document gives everything that can be seen at
the ports and registers, and is complete enough to write a testbench from.
``doc/plan.rst`` describes how the unit is built.

``LANES`` may be 8, 12 or 16, and every lane-indexed bus scales with it. The
macro is built with ``LANES = 8``, the lane count nearest the planned 50,000
cells at the first synthesis (``runs/synth_lanes.rst``), so a half-warp
carries eight lanes and a unit-stride warp word load takes four issue cycles.

The RTL is frozen at commit ``dccaf1c``. From there on an RTL change needs a
reason from a report, a review or a failing test, and its record names that
reason.

Ports
-----

Every output comes straight from a flop. Every input goes into a flop, and
``iss_valid``, ``wb_ready``, ``l1_req_ready`` and ``l1_rsp_valid`` also drive
the handshake and clock gate logic behind it.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``iss_valid``
     - in
     - 1
     - half-warp offered
   * - ``iss_ready``
     - out
     - 1
     - half-warp accepted at this edge if ``iss_valid`` is high
   * - ``iss_op``
     - in
     - 4
     - {store, signed, size[1:0]}
   * - ``iss_base``
     - in
     - 48
     - base byte address
   * - ``iss_offset``
     - in
     - 32 x LANES
     - signed byte offset of lane i in bits [32i+31:32i]
   * - ``iss_scale``
     - in
     - 2
     - left shift applied to every offset
   * - ``iss_mask``
     - in
     - LANES
     - active lanes
   * - ``iss_data``
     - in
     - 32 x LANES
     - store data of lane i in bits [32i+31:32i]
   * - ``wb_valid``
     - out
     - 1
     - writeback beat offered
   * - ``wb_ready``
     - in
     - 1
     - register file takes the beat at this edge if ``wb_valid`` is high
   * - ``wb_store``
     - out
     - 1
     - the beat belongs to a store
   * - ``wb_mask``
     - out
     - LANES
     - lanes that completed (active and not faulted)
   * - ``wb_fault``
     - out
     - LANES
     - active lanes that faulted
   * - ``wb_data``
     - out
     - 32 x LANES
     - load result of lane i in bits [32i+31:32i]
   * - ``l1_req_valid``
     - out
     - 1
     - L1 request offered
   * - ``l1_req_ready``
     - in
     - 1
     - L1 takes the request at this edge if ``l1_req_valid`` is high
   * - ``l1_req_write``
     - out
     - 1
     - 1 for a line write, 0 for a line read
   * - ``l1_req_addr``
     - out
     - 42
     - line address (byte address bits [47:6])
   * - ``l1_req_id``
     - out
     - 7
     - read: the buffer slot that waits for the line; write: 0
   * - ``l1_req_be``
     - out
     - 64
     - write: byte enables, byte k in bit k; read: 0
   * - ``l1_req_data``
     - out
     - 512
     - write: byte k in bits [8k+7:8k], undefined where ``l1_req_be`` bit k
       is 0; read: undefined
   * - ``l1_rsp_valid``
     - in
     - 1
     - L1 response offered
   * - ``l1_rsp_ready``
     - out
     - 1
     - high in every cycle outside a core reset
   * - ``l1_rsp_id``
     - in
     - 7
     - the ``l1_req_id`` of the read that this answers
   * - ``l1_rsp_data``
     - in
     - 512
     - the line, byte k in bits [8k+7:8k]
   * - ``hclk``
     - in
     - 1
     - fabric clock, 400 MHz, asynchronous to ``clk``, with a period of one
       to three ``clk`` periods
   * - ``ahb_hresetn``
     - in
     - 1
     - AHB bus reset, active low, synchronous to ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 52
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 34
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Every valid/ready pair follows the same rule. A transfer happens at a rising
edge of ``clk`` where both are high. Once the sender raises valid it keeps
valid and the payload unchanged until the transfer, except that a core reset
withdraws it. The unit holds to this on ``wb_*`` and ``l1_req_*``, and expects
it on ``iss_*``. ``l1_rsp_*`` has no back pressure: ``l1_rsp_ready`` is high
in every cycle outside a core reset.

Issue
-----

A half-warp carries an opcode, a base, one offset per lane, a scale, a lane
mask and store data. ``iss_op`` is {store, signed, size[1:0]}.

.. list-table::
   :header-rows: 1

   * - size
     - access
     - alignment
   * - 0
     - byte
     - any
   * - 1
     - halfword
     - address bit 0 is 0
   * - 2
     - word
     - address bits [1:0] are 0
   * - 3
     - none
     - every active lane faults

The address of lane i is ``(iss_base + (sext(offset_i) << iss_scale)) mod
2**48``, where ``sext`` extends the 32-bit offset to 48 bits. An active lane
(``iss_mask[i]`` high) faults when its address is misaligned for the size or
when the size is 3. A faulted lane reads and writes nothing. Only active lanes
that do not fault take part in the access, and these are the lanes of
``wb_mask``.

The byte address splits into the line (bits [47:6]), the word within the line
(bits [5:2]) and the byte within the word (bits [1:0]).

A load returns, for each completing lane, the byte, halfword or word at its
address, sign-extended when the signed bit is 1 and zero-extended otherwise,
in bits [32i+31:32i] of ``wb_data``. Lanes outside ``wb_mask`` return zero.
The signed bit has no effect on a store.

A store writes, for each completing lane, the low byte (size 0), the low
halfword (size 1) or the whole word (size 2) of its ``iss_data`` lane to its
address. Where several lanes of one store write the same byte, the highest
lane wins.

The opcode ``4'b0111`` (load, signed, size 3) is a window flush. It faults
every active lane like any other size-3 access, and it also empties the reuse
window in issue order, so no later load reuses a line fetched before it. Send
it with an empty mask for a plain flush, for example for an acquire operation
or at the start of a kernel.

``iss_ready`` is low while the core is in reset, until the core has received
its configuration after a reset, while ``CTRL.enable`` is 0, and while the
intake's two entries are full. Work already accepted completes when
``CTRL.enable`` is 0.

Writeback
---------

Every accepted half-warp, load or store, gets exactly one writeback beat, and
the beats leave in issue order. A beat carries ``wb_store`` (1 for a store),
``wb_mask`` (active lanes that did not fault), ``wb_fault`` (active lanes that
faulted) and ``wb_data`` (load results, zero for a store and for lanes outside
``wb_mask``). A half-warp with no line to read or write, because every lane is
masked or faulted, still gets its beat in its turn, with zero data.

A store's beat leaves only after its last L1 line write has been accepted.

Memory order
------------

The unit behaves as if it executed its half-warps one at a time in issue
order against the memory behind the L1, with one exception for lines held in
the reuse window (below). A load sees every earlier store of this unit and no
later one. Lanes of one half-warp that touch the same line or the same byte
are served from one line access.

The reuse window holds up to four of the lines that loads last fetched from the L1. A
load whose line is in the window takes the buffered copy and sends no L1
read, even where another agent has written the line since. To see another
agent's writes, empty the window first with a window flush, or clear
``CTRL.reuse``.

L1 requests
-----------

Requests leave in issue order. For a load, each line of the half-warp that is
not in the window gives one read. For a store, each line that the store writes
gives one write, with the byte enables of the bytes that it writes. Within one
half-warp, lines are requested in the order of the lowest completing lane that
touches each of them. A half-warp that touches no line sends nothing.

The window is kept in issue order, so you can predict every read:

* the window starts empty after a core reset;
* a load that touches line L sends no read if L is in the window when the
  load is allocated, and ``CTRL.reuse`` is 1;
* each line that a load reads from the L1 enters the window in request order,
  replacing the oldest entry once four are held;
* a store removes every window entry for a line that it writes;
* a line leaves the window once ``127 - 2 x LANES`` later reads have been
  requested after its own (111 at 8 lanes), counting every read of a load
  since the last core reset;
* a window flush, and clearing ``CTRL.reuse``, empty the window.

While ``CTRL.reuse`` is 0 every line of a load is read from the L1. Change
``CTRL.reuse`` only while STATUS.idle is 1 if you need to predict which loads
reuse lines.

``l1_req_id`` names the buffer slot (0 to 127) that waits for a read's line.
At most one read is outstanding for a slot at any time, and the L1 must not
rely on any order of slots.

L1 contract
-----------

The L1 must answer each read exactly once, in any order and after any
latency, with ``l1_rsp_id`` equal to the read's ``l1_req_id``. It must perform
requests to one line in request order, so a read sees every write accepted
before it. Writes get no response. The L1 shares ``rst_n`` with the unit:
while ``rst_n`` is low it drops every outstanding request and response of the
unit and sends no response.

A slot waits for a fill from the cycle after its read is queued in the unit,
before the read is offered, until its fill arrives. A response for a slot
whose read is queued but not yet accepted by the L1 is forbidden. A response
whose slot is not waiting for a fill is dropped and counted in
DROPPED_RESPONSES. It changes no data.

Resets
------

The core and the fabric are reset separately. Both clocks must run during
reset.

``rst_n`` is sampled at every rising edge of ``clk`` by a two-flop
synchronizer, both when it falls and when it rises. Number the edges so that
edge k is the first at which ``rst_n`` is sampled low. The core reset is then
asserted from edge k+2, and the flops behind the ports are cleared at that
same edge, so ``iss_ready``, ``wb_valid``, ``l1_req_valid`` and
``l1_rsp_ready`` are low in every cycle after edge k+2. The rest of the core
clears at edge k+3. If edge m is the first at which ``rst_n`` is sampled high
again, the core reset ends at edge m+2, and from then the ports follow the
logic again. ``l1_rsp_ready`` is high from edge m+2. Hold ``rst_n`` low for at
least four ``clk`` cycles. Transfers at edges up to k+2 belong to the next
half-warps in order, and every half-warp still in flight after that is
dropped.

A core reset alone drops every half-warp in flight, frees every slot and
staging entry, empties the reuse window and clears the event counters.

After a core reset the core asks the fabric side for its configuration and
keeps ``iss_ready`` low until it arrives. If the fabric side is also in reset,
the configuration arrives once ``ahb_hresetn`` rises. A CTRL word whose
transfer was open at a core reset may take effect first after the reset. CTRL
as written takes effect within the lag given under Registers, counted from the
end of the reset. The first half-warp offered after a reset is accepted once
``iss_ready`` rises.

``ahb_hresetn`` is the AHB bus reset and takes effect on ``hclk`` edges
without a synchronizer, so the slave leaves reset on the same edge as the
masters and answers an access in the first cycle after it. During a fabric
reset the slave ignores the bus and drives ``ahb_hreadyout`` high and
``ahb_hresp`` low. A fabric reset alone returns the registers to their reset
values and sends them to the core when it ends. Core traffic meanwhile
continues on the last configuration received.

Registers
---------

The registers are 32 bits wide on the AHB-Lite slave at ``hclk``. Every access
has zero wait states, except that an ERROR response takes the usual two
cycles. An access to an address not listed below, or of a size other than 32
bits (``ahb_hsize`` other than 2), answers ERROR. Writes to read-only
registers are ignored and answer OKAY. ``ahb_hrdata`` keeps the data of the
last OKAY read, or zero after a fabric reset, in every cycle that is not the
data phase of an OKAY read. Bits that the table does not list read 0, and
writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - read
     - 0x534C_01xx
     - [31:16] 0x534C, [15:8] version 1, [7:0] LANES
   * - 0x004
     - CTRL
     - read, write
     - 0x0000_0003
     - [0] enable, [1] reuse
   * - 0x008
     - STATUS
     - read
     - see fields
     - [0] idle, [1] core in reset, [2] snapshot busy
   * - 0x00C
     - COMMAND
     - write, reads 0
     - 0
     - [0] capture a snapshot, [1] clear the counters
   * - 0x010
     - HALFWARPS
     - read
     - 0
     - half-warps accepted on the issue port
   * - 0x014
     - L1_REQUESTS
     - read
     - 0
     - L1 requests accepted, reads and writes
   * - 0x018
     - REUSE_HITS
     - read
     - 0
     - lines of loads served from the reuse window
   * - 0x01C
     - FAULTED_LANES
     - read
     - 0
     - faulted lanes, summed over half-warps
   * - 0x020
     - DROPPED_RESPONSES
     - read
     - 0
     - L1 responses dropped

``CTRL.enable`` at 0 holds ``iss_ready`` low. ``CTRL.reuse`` at 0 disables
matching and empties the window. CTRL, and a clear of the counters, take
effect in the core at most 13 ``clk`` plus 8 ``hclk`` cycles (33 ns at
400 MHz) after the end of the write's data phase, or after the end of a core
reset (edge m+2 under Resets) if that is later. The bound includes a transfer
of an earlier word that is already on its way.

STATUS.idle is 1 when the core holds no half-warp, no outstanding L1 read and
no unsent request, and reads 0 while the core is in reset. STATUS.in_reset is
1 while the core is in reset. Both are synchronized from ``clk``. A read whose
address phase ends at least 2 ``clk`` plus 4 ``hclk`` cycles after the
``clk`` edge that changes the core shows the change. That edge is the
transfer of a half-warp or of the last writeback beat for idle, and edge k+2
or m+2 under Resets for a core reset.

The five counters run in the core and wrap at 2**32. The registers at 0x010 to
0x020 read a snapshot of all five taken at one ``clk`` edge. Write 1 to
COMMAND.capture to take a new snapshot. STATUS.snapshot_busy is 1 from that
write until the snapshot has arrived. Write 1 to COMMAND.clear to clear the
counters in the core. A capture whose write ends at least 7 ``hclk`` plus 11
``clk`` cycles (12 ``hclk`` cycles at 400 MHz) after the write of a clear ends
reads zero plus the events since. If one write sets both bits, the snapshot
may be taken before or after the clear. While the core is in reset, and after
it until the next snapshot arrives, the counter registers read zero, and so
does a snapshot whose capture meets a core reset on its way. A line that a
load needs is counted either in L1_REQUESTS, as one read, or in REUSE_HITS.

A capture written while the core is in reset is held until the reset ends.
This applies when you write COMMAND.capture after a STATUS read that returns
in_reset 1 and snapshot_busy 0, with ``ahb_hresetn`` high, and the write's
data phase ends before ``rst_n`` rises. With edge m numbered as in Resets,
the core takes the snapshot at ``clk`` edge m+5, three edges after its reset
ends. Every counter of that snapshot reads zero, because it holds the counts
from before edge m+5 and no event after a core reset is counted before that
edge. STATUS.snapshot_busy stays 1 up to and including the third rising edge
of ``hclk`` after edge m+5, and is 0 after it, so a STATUS read whose address
phase ends at that third edge returns 1 and one whose address phase ends at
the fourth returns 0. An ``hclk`` edge at the same instant as edge m+5 is not
counted. These counts take every synchronizer flop to sample a change at the
first edge of its clock after the change. In silicon a change within a
flop's setup and hold window may be seen one edge later, never earlier.

Scan
----

``scan_en`` at 1 shifts the 16 chains, from ``scan_in[n]`` to ``scan_out[n]``,
at up to 100 MHz on both clocks. Each chain holds flops of one clock domain.
The synchronizers are not in any chain. ``scan_en`` also enables every clock
gate. Hold ``scan_en`` at 0 in functional mode. ``scan_out[n]`` shows the
last flop of chain n, which may hold data that no reset clears, so it is
defined only while ``scan_en`` is high and after a shift has filled it.

Throughput and latency
----------------------

A unit-stride word load whose line is in the window and valid reaches
writeback within 12 cycles of its issue handshake: ``wb_valid`` rises for its
beat at most 12 cycles after the rising edge at which ``iss_valid`` and
``iss_ready`` were both high, with ``wb_ready`` held high and nothing else in
flight. A stream of such loads is accepted at one half-warp per cycle, at least
98% of cycles over a long stretch, with ``wb_ready`` and ``l1_req_ready``
high.

Loads whose lines are not in the window are accepted at one half-warp every
two cycles or better over a long stretch, with ``wb_ready`` and
``l1_req_ready`` high and a constant L1 latency of up to 60 cycles. Each
half-warp holds its lane map entry until its lines arrive, so a longer
latency, or one that varies from read to read, lowers the rate
(``runs/miss_rate.rst``). A single unit-stride warp word load issues in
32 / LANES cycles either way.
