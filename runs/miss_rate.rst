Issue rate of loads whose lines are not in the window (run misses)
==================================================================

*Sabah-LSU interface*, section Throughput and latency, gives a rate for loads
that hit the reuse window. This record measures the rate of loads whose lines
are not in the window, which that section now also states, on the frozen RTL
of commit ``dccaf1c``.

The test
--------

``test=misses`` sends unit-stride word loads in which every half-warp reads
one new line, 2,000 half-warps at each L1 latency, with ``wb_ready`` and
``l1_req_ready`` high and no gap in the offer. The L1 model of the bench
answers each read after the latency drawn for it, so reads with a latency
range come back in any order. The test fails below 0.5 half-warps a cycle at
the constant latencies of 1, 8, 20, 40 and 60 cycles, and prints the rest.
It then sends one unit-stride warp word load at latencies of 1, 40 and 150
cycles, first on two new lines and then on the same lines, now in the
window, and fails unless its 32 / LANES half-warps are accepted in as many
consecutive cycles. The bench checks every beat and the counters as usual.

The bench is locked for the sign-off, so the test is the patch
``tests/cases/bench_misses.patch``. ``make bench-misses`` applies it to a
copy of ``tb/`` in ``build/bench/misses/`` and runs it through the
``bench-long`` target. It is a step of ``make test``. On 8 cores the target
took 33 s, build included, for 39,468 cycles. CI of commit 46db5be passed all 7
steps of ``make test``, this one among them, in 11.2 minutes.

Results
-------

``make bench-misses`` on ``rtl/`` (run misses, 8 lanes, on the tree that
became commit 46db5be; its CI run printed the same figures):

.. list-table::
   :header-rows: 1

   * - L1 latency, cycles
     - half-warps a cycle
     - floor
   * - 1
     - 0.626
     - 0.5, met
   * - 8
     - 0.568
     - 0.5, met
   * - 20
     - 0.540
     - 0.5, met
   * - 40
     - 0.526
     - 0.5, met
   * - 60
     - 0.523
     - 0.5, met
   * - 100
     - 0.405
     - none
   * - 150
     - 0.315
     - none
   * - 1 to 60, any order
     - 0.504
     - none
   * - 40 to 150, any order
     - 0.395
     - none

.. code-block:: text

   warp word load, L1 latency 1, new lines: 4 half-warps in 4 cycles
   warp word load, L1 latency 1, window lines: 4 half-warps in 4 cycles
   warp word load, L1 latency 150, new lines: 4 half-warps in 4 cycles
   warp word load, L1 latency 150, window lines: 4 half-warps in 4 cycles

What sets the rate
------------------

A probe in a scratch copy of the RTL (not committed) counted, for each
cycle of these walks, why stage 3 did not move. In every stalled cycle the
lane map's input queue was full. At short latencies the lane map entries
pass its single macro port twice, once into the FIFO and once out, while
the return sequencer waits for fills, which keeps the rate near 0.5. At long
latencies every half-warp holds its entry from stage 3 until its line has
arrived, and the 64-entry FIFO fills: at 150 cycles it reached 64 entries,
with 48 reads outstanding on average. Reads in any order make the in-order
return wait on the slowest of them. A trial with a longer latency list in
the same scratch copy gave 0.488 at a constant 70 cycles, so the floor holds
up to between 60 and 70 cycles.

Bad inputs
----------

``make bench-misses`` with ``LONG_BENCH_RTL`` set to two broken copies of
``rtl/`` (in ``/var/cache``, not committed):

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - lane map FIFO of 16 entries (``MAP_DEPTH`` in ``lsu_pkg.sv``)
     - failed the floor at 20, 40 and 60 cycles (0.471, 0.331, 0.255)
   * - ``iss_ready`` low in every cycle after one in which it was high
       (``lsu_issue.sv``)
     - failed every warp word load (7 cycles for 4 half-warps)

.. code-block:: text

   ERROR at cycle 11086: loads on new lines ran at 0.4705 half-warps a cycle with an L1 latency of 20, below 0.5
   ERROR at cycle 38541: a warp word load on new lines took 7 cycles, expected 4

Noticed and not changed
-----------------------

The copy whose ``iss_ready`` falls every other cycle ran the walk at a
constant 150 cycles at 0.439 half-warps a cycle, faster than the design's
0.315. A full-rate offer fills the lane map in bursts, and the stalls that
follow come back one L1 latency later as gaps in the fills. The RTL is
frozen and the interface states the rate only up to 60 cycles, so this was
left. Rates at 12 or 16 lanes were not measured, since the macro is built
at 8.
