Tests for the surviving mutants, the flop table and the review rows
===================================================================

This record covers bench work on the frozen RTL of commit ``dccaf1c``: a test
for each of the two mutants that survived the sign-off, the rule for a
counter snapshot held over a core reset, a recount of the flops by unit, and
a check of the tests that ``doc/design_review.rst`` names. The RTL did not
change. Every run was made in ``build/verif_m4/``.

Sign-off before and after
-------------------------

Both columns come from ``signoff run signoff/sabah_lsu.toml --only
bench,mutants --out ...`` with 4 jobs, the second with ``coverage`` added.

.. list-table::
   :header-rows: 1

   * - check
     - before (bench as committed)
     - after
   * - bench
     - 11 of 11 runs pass
     - 11 of 11 runs pass
   * - mutants over all modules
     - 29 of 30, mutant 14 survives
     - 30 of 30
   * - mutants in control logic
     - 19 of 20, mutant 94 survives
     - 19 of 20, mutant 94 survives
   * - lines and branches
     - not run
     - 100% of 953 lines, 100% of 332 branches
   * - ``rtl_simulation_s``, wall time of the eleven runs
     - 2.46 s
     - 2.01 s
   * - cycles of ``test=resets``
     - 18,728
     - 19,630

Mutant 94 and the counters run
------------------------------

The mutant sets bit 20 of the sum that feeds the fifth counter,
DROPPED_RESPONSES, to 0, so the counter wraps to zero after 2**20 dropped
responses. No bench run came near that count. An L1 response is counted at
most once a cycle, so a test needs over a million cycles, and the eleven runs
of ``design.json`` must stay under 40 s together because the mutant and gate
simulations repeat them.

``test=counters`` sends random traffic, then a stream of stray responses from
the L1 model, one a cycle, to slots that wait for no fill. It captures three
snapshots on the way and holds each to the count of responses sent between
the COMMAND write and the snapshot's arrival, with 8 responses of margin for
those still on their way. It stops 64 below 2**20 and compares all five
counters with the model at an idle point, then passes 2**20 and compares them
again. It ends by loading four window lines whose slots the stream also hit,
so that a stray response that changed data would show. The model now keeps
the dropped count itself (``drop_response``) and clears it with the other
counts.

The run is not in ``design.json``. ``make bench-long`` builds the bench with
Verilator into ``build/bench/long`` (``LONG_BENCH_OUT``) and passes a run only
when its last line, after Verilator's own report, is ``BENCH PASS``. It runs in
``make test`` as a step of its own. On 3 cores the target took 65 s, of
which 11 s was the run itself (1,056,660 cycles).

Verilator inlines every task of the bench into one function of about 140,000
lines. GCC at ``-O1`` took over 15 minutes on it in two trial builds (1,044 s
and 1,302 s), and ``-O0`` for everything made the run take 91 s. The target
therefore moves that one file to the classes compiled without optimization.

For the check by hand, ``build/verif_m4/mutant94/rtl`` is a copy of ``rtl/``
with line 368 of ``lsu_config.sv`` changed to clear bit 20 of the fifth
counter's sum:

.. code-block:: text

   <         count_q[i] <= count_q[i] + 32'(increment[i]);
   >         count_q[i] <= (count_q[i] + 32'(increment[i])) & ~((i == 4) ? 32'h0010_0000 : 32'h0);

.. list-table::
   :header-rows: 1

   * - RTL
     - ``make bench-long``, ``test=counters``
   * - ``rtl/``
     - passed, DROPPED_RESPONSES 1,048,512 below bit 20 and 1,052,576 past it
   * - mutant 94 copy
     - failed

.. code-block:: text

   ERROR at cycle 1053063: DROPPED_RESPONSES reads 2941 in the stream, expected 1051504 to 1051555
   ERROR at cycle 1055130: past bit 20 of DROPPED_RESPONSES: counter at 020 reads 4000, expected 1052576

The sign-off's own build of mutant 94 (its mutant bench of the run after
the change, started with ``+signoff_mutant=94 +test=counters``) fails the same
way, with 4 errors, and the same build passes without the mutant.

Mutant 14 and a capture held over a core reset
----------------------------------------------

The mutant removes the reset from the first flop of
``u_snapshot_request_sync``, so during a core reset that flop keeps sampling
the fabric's request. A request pending when the reset ends then reaches the
core one ``clk`` edge early, at edge m+4 instead of m+5 (edge m is the first
to sample ``rst_n`` high). The counts of such a snapshot are zero either way,
because the first response after a reset is accepted at edge m+3 and counted
at edge m+5. What changes is the acknowledge, and with it the ``hclk`` edge at
which STATUS.snapshot_busy falls. The interface gave no bound on it, so no
test could hold the RTL to one.

``doc/interface.rst`` now gives the rule, in the Registers section, for a
capture written while STATUS reads in_reset 1 and snapshot_busy 0 and before
``rst_n`` rises. The core takes it at edge m+5, every counter reads zero, and
snapshot_busy falls at the third ``hclk`` edge after edge m+5. The model
package holds the two edge counts (``HELD_SNAPSHOT_TAKE_EDGE``,
``HELD_SNAPSHOT_ARRIVAL_EDGES``) and predicts the bit
(``held_snapshot_busy``).

``test=resets`` has a new phase. It holds a capture over a core reset five
times, releasing ``rst_n`` once at each of the five ``clk`` edges of the 5 ns
that the two clocks share, and reads STATUS in back-to-back transfers, one
per ``hclk`` cycle, until snapshot_busy falls. Each read is compared with the
model at the ``hclk`` edge that ends its address phase, and the counters are
read afterwards. The mutant's early take shows only when an ``hclk`` edge
lies between edges m+4 and m+5, which is the case at two of the five
releases.

``build/verif_m4/mutant14/rtl`` is a copy of ``rtl/`` in which
``u_snapshot_request_sync`` alone has its first flop unreset (a parameter of
the copy's ``lsu_sync``, set on that instance). ``make bench-long`` ran
``test=resets`` on both:

.. list-table::
   :header-rows: 1

   * - release at cycle
     - ``rtl/``: busy falls at ``hclk`` edge
     - mutant 14 copy: busy falls at ``hclk`` edge
   * - 5n+0
     - 3
     - 3
   * - 5n+1
     - 3
     - 2, failed
   * - 5n+2
     - 3
     - 3
   * - 5n+3
     - 3
     - 3
   * - 5n+4
     - 3
     - 2, failed

.. code-block:: text

   ERROR at cycle 17875: capture held over a core reset, release at cycle 5n+1: STATUS read at hclk edge 3 after the take gives snapshot_busy 0, expected 1
   ERROR at cycle 18078: capture held over a core reset, release at cycle 5n+4: STATUS read at hclk edge 3 after the take gives snapshot_busy 0, expected 1

The sign-off's own mutant 14 is caught by ``test=resets`` in the run after
the change (``mutants.csv``: ``14,all,caught,test=resets``).

Flops by unit
-------------

``scripts/flops_by_unit.py --out build/verif_m4/flops --netlist
build/flow/results/asap7/sabah_lsu/base/1_2_yosys.v`` made the table in
``doc/plan.rst`` in 67 s. The RTL gives 10,719 flops and 34 clock gates. The
flow's netlist gives 10,720 flops (one more in ``lsu_return``) and 65,213
cells besides the 34 clock gates and 6 macros, which with the clock gates is
the 65,247 of route2's synthesis. A count of the flop cells in route2's
``6_final.v`` gives 10,333.

The script failed as it should on three bad inputs: with ``FLOW_HOME`` unset
(``FAIL, FLOW_HOME is not set``), with an RTL file given as the netlist
(``FAIL, Yosys exits 1``), and with a copy of the flow's netlist in which
``lsu_writeback`` was renamed (``FAIL, netlist: units missing from the table:
['lsu_spare']``).

Design review rows
------------------

Every bench run that a row names passes, and every phase that a row names by
its case is a phase of that run. ``make model`` passed both models
(``lsu_messages`` 909,920 states in 35 s, ``lsu_pipeline`` 4,035,285 states in
109 s), and ``make model-faults`` caught all eight seeded faults. Rumur was
installed from Debian for this. The rows below do not show their fix in
full, and the review now says so in its last column.

.. list-table::
   :header-rows: 1

   * - row
     - named test or run
     - what was found
   * - R9
     - first synthesis cell count by unit, placement density map
     - the cell count by unit is in ``runs/synth_lanes.rst`` (16 lanes), and
       no density map is kept in ``runs/``
   * - R10
     - first placement and global route with congestion map and picture
     - ``place2`` has a picture and a congestion estimate, and no congestion
       map is kept
   * - R11
     - first synthesis counts and the first full run's time and memory
     - counts and stage times are recorded, memory nowhere
   * - R12
     - insertion and skew script on the first clock tree run
     - the script runs, and ``route2`` has 83.4 ps of skew against 80 ps. The
       gates at the trunk taps, which are the row's fix, were not built.

R19's setup timing of the reset tree was read from the sign-off of
``route2`` (``timing/func/SS/sta.tsv``): none of the 45 failing endpoints has
its worst path from ``core_reset`` or ``u_reset_sync``, and the worst endpoint
whose worst path starts there has +330 ps. R13 rests on ``place4``'s +62.6 ps
on the reuse loop, and no routed figure for the loop was looked up.

Not checked
-----------

* The gate simulations of the sign-off were not run with the changed bench.
  ``test=resets`` now has the back-to-back STATUS reads, which the netlists
  have not seen.
* ``make test`` was not run whole. Only its new step, ``make bench-long``,
  was run on its own.
* The rule for a held capture counts synchronizer edges as a zero-delay
  simulation does. Its silicon form, one ``hclk`` edge later when a change
  falls within a setup and hold window, is not tested.
* A capture written just before a core reset, which the core may or may not
  have taken, is still held only to the older rule that its snapshot reads
  zero.
