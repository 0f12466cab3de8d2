Route3 ECO: repair on the routed database
=========================================

The ECO stage (``make eco``, ``flow/eco_extract.tcl`` and ``flow/eco.tcl``)
repairs route3's routed database on its extracted parasitics and routes the
touched nets again, in the flow variant ``base_eco``. It ran ten times on
route3's layout (``build/flow/results/asap7/sabah_lsu/base``, a copy of
route3). Runs 5, 6 and 10 completed, and each left the design worse than
route3. The figures come from the ECO's own logs (``7_2_eco.log``,
``7_3_eco_route_2.log``) of each run, with the scripts of the commit that
``runs/runs.csv`` names for it.

First run: the router read rewritten wires
------------------------------------------

The first run (previous record, ``runs/route3_closure.rst``) timed the
design on a fresh extraction, repaired it and started the detailed router in
the same session. The router's first round reported::

    Completing 20% with 0 violations.
    Completing 30% with 1170087 violations.
    elapsed time = 00:05:58, memory = 31706.58 (MB).

and the run was killed for lack of memory. Route3's own detailed routing had
8,440 violations at the same point of its first round, with every net
unrouted. Two probes on route3's database (scratch scripts, not part of the
flow) found the cause:

* ``global_route -start_incremental`` followed by ``-end_incremental`` with
  no change between them routed 0 nets, so global routing touched only the
  ECO's nets.
* ``extract_parasitics`` rewrites each net's wire in the database: the
  design held 3,744,564 wire entries (``dbWire count`` summed over 73,275
  routed nets) before extraction and 700,048 after. The router, which keeps
  a routed net's wires in its first rounds, then read those rewritten wires.

Extraction now runs in a session of its own (``flow/eco_extract.tcl``,
which writes ``eco_before.spef``), and the repair session reads that SPEF and
extracts only after it has written its database. In the third run the
router's first round had 2,208 violations at 30%, against 8,440 in route3's
own routing of every net.

Second run: a Tcl error
-----------------------

The clock step looked leaf nets up by the timer's name, which for a name
with brackets does not match the database's escaped name, and the script
stopped. It now takes the database net from the timer's object.

Third and fourth runs: a pin without access point
-------------------------------------------------

The third run's router stopped in its first round with::

    [ERROR DRT-1231] Pin u_line_buffer/fill_data\[254\]$_DFF_P_/SE does not have access point

on a scan enable pin of a flop that the ECO had not touched, on the routed
net ``net19542``. In the fourth run, ``pin_access`` ran first and every
routed net with a pin that had no preferred access point was unrouted
(2,431 nets). That did not catch this pin, and the router stopped on it
again. A second router run in the same session, with ``net19542`` unrouted,
went through the pin but started from the first run's 5,586 markers, and
kept them for six rounds (5,588 after rounds 5, 6 and 7). The run was
stopped there.

The stage is now split. ``flow/eco.tcl`` repairs, routes globally and writes
``7_2_eco_repaired.odb``. ``flow/eco_route.tcl`` loads it, unroutes the nets
of the pins listed in ``eco_route_pins.txt`` and routes in detail. On
DRT-1231 it adds the named pins to that list and stops, and ``make eco``
starts it again in a new session, at most four times. The pre-routing
``pin_access`` pass was dropped, since it unrouted 2,431 nets without
catching the pin.

Fifth run: delay cells as wire buffers
--------------------------------------

The fifth run went through. Its first routing attempt stopped on the same
pin, the second unrouted ``net19542`` and routed in 44 min 45 s on 14
threads::

    rounds 0 to 7:  8017  625  452  65  5  5  3  3 violations
    rounds 8 to 63: 3 (Metal Spacing, 1 on M2 and 2 on M4)

The three markers are route3's own, at the pins of the bank 1 line buffer
SRAMs, and stood from round 6 to the last. On its own extraction the result
was far worse than route3::

    ECO after: setup -564.70 ps, hold -55.34 ps, setup TNS -118867.8 ps, slew violations 245

The worst pins were the inputs and outputs of the ECO's slew buffers
(``wire20568/A`` at 1,002 ps, ``u_rotate/wire20551/Y`` at 816 ps).
``wire20568`` was an ``HB1xp67``: the flow frees the HB delay cells for hold
repair, and the ECO's ``repair_design`` took the weakest of them as its wire
buffer. The flow's own repairs before routing used BUFx2 to BUFx12f for
their 291 wire and slew buffers in route3, none of them HB. The ECO now
marks the HB cells dont_use for slew and setup repair and frees them again
for hold repair. The rounds of the ECO's detailed routing now end at 20
(``ECO_ROUTE_END_ITERATION``), since rounds 7 to 63 changed nothing here and
route3's last 30 minutes did the same.

Sixth run: weak wire buffers
----------------------------

With the HB cells barred, the slew repair buffered the same 41 nets with 105
buffers, and the router took 32 min 54 s (8,522, 636, 457, 25, 14, 6 and
then 5 violations, 3 on M2 and 2 on M4, to round 20). The result was again
far worse than route3::

    ECO after: setup -385.13 ps, hold -49.37 ps, setup TNS -97753.0 ps, slew violations 205

``wire20575`` was a BUFx2 at (95.7, 61.0) um driving a scan input 47 um away,
fed by another BUFx2 46 um away, 845 ps at its input. In the ECO session the
timer reads the SPEF, and the repair has no estimate for the nets that it
adds, so it judged them by their pins alone and kept its weakest buffer.
The worst setup path of the flow's own report ran through the ``scan_en``
tree, whose nets the slew repair had buffered in the same way.

Seventh run: an estimate under the SPEF
---------------------------------------

The seventh run estimated every net for placement and then read the SPEF over
the estimate, so that the repair would estimate only the nets that it
changed. ``repair_design`` stopped at once::

    [ERROR EST-0104] inconsistent parasitics state

The ECO therefore no longer repairs slew. It moves the clock leaf buffers,
repairs setup with the HB cells barred and hold with them free, and the 208
slew pins of route3 stay open.

Eighth and ninth runs: hold repair in the global router
-------------------------------------------------------

Without the slew repair, hold repair came straight after the clock step and
spent over 15 minutes on its first endpoint. A stack trace of the running
process showed it in ``grt::GlobalRouter::updateDirtyRoutes`` under
``est::EstimateParasitics::updateParasitics``, called from
``rsz::RepairHold::makeHoldDelay``: with global routing started, the repair
estimates each changed net by routing it globally, and the first estimate
took in the clock nets that the clock step had changed, which the router
tried with their double-width rule (``GRT-0273 Disabled NDR``). Setting the
wire model again before the repairs did not change that, and both runs were
stopped. The clock step now runs after setup and hold repair.

Tenth run: worse than route3
----------------------------

The tenth run repaired setup with 59 resizes (47 of them to SLVT, 12 up a
size) and hold with 9 buffers, then moved 13 clock leaf buffers and sized 9
of them up (the other 4 were BUFx24 already). 1,288 nets were routed again.
The first routing attempt stopped on the same pin, and the second routed in
30 min 37 s on 14 threads (5,760, 577, 444, 24, then 3 or 4 violations to
round 20). On its own extraction::

    ECO before:   setup  -44.64 ps, hold -15.94 ps, setup TNS  -1811.7 ps, slew violations 208
    ECO repaired: setup    6.27 ps, hold   3.65 ps, setup TNS      0.0 ps, slew violations 197
    ECO after:    setup -239.92 ps, hold -55.27 ps, setup TNS -36802.9 ps, slew violations 286

The flow's final report gives the same setup slack. The worst setup path
starts at ``u_return/rotate_word[5]`` as in route3, and its launching clock
now arrives at 450.6 ps, with 96 ps in ``clkbuf_3_0_0_u_return/place_clk[2]``,
one of the moved leaf buffers. The data path then spends 403.5 ps in
``u_rotate/_6488_``, whose input net (``u_rotate/net12311``, 37 pins, driven
by a BUFx5) has an 852 ps edge. That net was routed again because the setup
repair resized one of its loads, and in its first rounds the router routes
such a net around every wire that it keeps. The worst hold path ends at
``u_return/rotate_word[9]``, one of the flops whose leaf buffer was moved.

Outcome
-------

.. list-table:: Route3 and its ECO, on the ECO's own extraction (SS setup, FF hold)
   :header-rows: 1

   * - run
     - setup WNS
     - setup TNS
     - hold WNS
     - slew pins over
     - router rounds, time
   * - route3 (before the ECO)
     - -44.64 ps
     - -1,811.7 ps
     - -15.94 ps
     - 208
     - 64, 1 h 27 min (whole design)
   * - fifth run (HB1xp67 wire buffers)
     - -564.70 ps
     - -118,867.8 ps
     - -55.34 ps
     - 245
     - 64, 44 min 45 s
   * - sixth run (BUFx2 wire buffers)
     - -385.13 ps
     - -97,753.0 ps
     - -49.37 ps
     - 205
     - 20, 32 min 54 s
   * - tenth run (no slew repair)
     - -239.92 ps
     - -36,802.9 ps
     - -55.27 ps
     - 286
     - 20, 30 min 37 s

Every completed ECO run left the design worse than route3, so ``make
signoff`` signs off the flow's layout (``SIGNOFF_LAYOUT`` defaults to
``base``), and the ECO stays a stage that has to be asked for. What the runs
showed:

* The repairs are sound on the SPEF (+6.3 ps setup with 59 resizes), but
  what the router then builds is not what they timed. Nets touched by a
  resize or a move are rerouted around the kept wires, and a long net
  rerouted that way comes out far slower.
* Moving a clock leaf buffer changes its own sinks' arrival by tens of ps on
  the routed wires, which the repairs, timing the old SPEF, cannot see. The
  clock step needs its own re-extraction and a second repair pass, or a
  move that keeps the input wire's length.
* Slew repair needs an estimate for the nets that it adds, which the SPEF
  session does not give, and a placement estimate under the SPEF is
  refused (EST-0104).

``runs/route3_eco.png`` is the tenth run's layout (``make layout-picture``
on ``base_eco``), which looks like route3's at this scale.

Not tried: an ECO that only swaps cells of the same footprint (the 47 SLVT
swaps alone need no rerouting), and a second extraction and repair pass
after the clock step.
