CI in a clean clone
===================

``.ci/run`` was run twice in a fresh clone of main, with an empty ``HOME``
and only ``PATH`` set, before the first landing.

The first run rebuilt the floorplan and global placement a second time in the
``early`` step. The flow keys hashed every project file that a flow variable
names, and ``SDC_FILE_CLOCK_PERIOD`` names ``clock_period.txt`` in the build
folder, which synthesis writes. The file was missing when ``flow-ci`` computed
its keys and present when ``early`` did, so the floorplan key changed. The
keys now skip every file under ``WORK_HOME``.

.. code-block:: text

   == early
   flow: yosys is up to date
   flow: synth is up to date
   flow: running floorplan

The second run passed every step but ``check-layout-bad``, which runs on the
globally placed database in CI. Two broken copies did not fail there.

.. code-block:: text

   check_layout_bad: moved_macro FAILED, check exits 0 without failing line_buffer_columns
   check_layout_bad: stray_staging_cell FAILED, check exits 0 without failing staging_fence_cells
   test: 4 passed, 1 failed

The moved SRAM was found by a pattern that matched the first instance below
the wrapper, which before legalization need not be the macro, so the case
now names ``u_macro``. Before legalization the check allows 1% of the
staging group outside the fence, so a single moved cell passes it by design.
The case now moves one staging cell in twenty. On the same database all six
cases then fail the check as intended.

.. code-block:: text

   check_layout_bad: moved_macro passed, check exits 1 with FAIL line_buffer_columns ... not stacked
   check_layout_bad: stray_staging_cell passed, check exits 1 with FAIL staging_fence_cells ... 495 outside the box
   check_layout_bad: 0 cases failed

.. list-table::
   :header-rows: 1

   * - step
     - time in the second run
   * - ``test-function`` (lock, design, bench, mutants on 8 cores)
     - 4 min
   * - ``flow-ci`` (synthesis 3, floorplan 3, global placement 14, check 1)
     - 21 min
   * - ``early`` and ``check-layout``
     - 5 min
   * - ``check-layout-bad``
     - 2 min

Clean clone with coverage
-------------------------

``.ci/run`` was run again in a fresh clone of commit ``fb47b70``, with an
empty ``HOME``, while a detailed routing run held 8 other cores. The function
step now includes coverage.

.. code-block:: text

   == test-function passed
   == flow-ci passed
   == early passed
   == check-layout passed
   == check-layout-bad passed
   test: 5 passed, 0 failed

   real	19m38.741s

Global placement took 9.3 minutes, against 14 before the RTL of ``dccaf1c``,
which brings the whole run under its 20-minute aim.
