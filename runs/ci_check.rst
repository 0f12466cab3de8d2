Global placement check on bad inputs
====================================

``make flow-ci`` ends with ``flow/place_check.tcl`` on the globally placed
database. It reads the project's SDC afresh, runs ``check_setup`` for
unconstrained endpoints, checks each macro's placement, applies the stored
supply connection rules and traces the grid to the macros. Each failure is
listed, and the script then stops with FLW-0931. This run fed it the placed
database of ``place2`` and four broken copies of its inputs.

.. list-table::
   :header-rows: 1

   * - input
     - result
     - first lines of the report
   * - as placed
     - passed
     - ``Check: all global placement checks passed``
   * - SDC with a false path from ``u_missing/state_q*``
     - failed
     - ``FAIL: SDC: [WARNING STA-0349] instance 'u_missing/state_q*' not found.``
   * - SDC without the AHB output delays
     - failed
     - ``FAIL: Timing setup: Warning: There are 34 output ports missing set_output_delay.``
   * - bank 0 low SRAM moved onto bank 1 low
     - failed
     - ``FAIL: Macros u_line_buffer/g_bank\[1\].u_low/u_macro and u_line_buffer/g_bank\[0\].u_low/u_macro overlap.``
   * - VDD connection rule removed
     - failed
     - ``FAIL: Supply pin u_store/place11976/VDD is not on a POWER net.``

Cells that placement inserts join their supply nets only in the final stage,
so the check applies the stored rules before it looks, and a pin that no rule
covers fails. The grid trace takes the macros only, because standard cells are
not legalized yet. The check takes 41 s at 68,000 cells.
