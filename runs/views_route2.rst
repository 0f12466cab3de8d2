Hand-off views of route2
========================

``make views`` built the hand-off views from ``route2``'s routed database
(``build/flow/results/asap7/sabah_lsu/base/6_final.odb``) and the parasitics
of its sign-off run (``build/signoff/full/parasitics``). ``make views-check``
then held them to the routed design, and ``make views-bad`` showed the check
failing on broken views. Route2 is not signed off, so these views serve
floorplanning and early timing of the application processor, and they will
be built again from a later run. All sessions ran on 2 threads.

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - what ran
   * - ``make views``, from an empty ``build/views``
     - 5 min 39 s
     - LEF (35 s), netlist (5 s), SS and FF Liberty (about 2.5 min each), copies
       of GDS and SPEF, flattened SDC
   * - ``make views-check``
     - 12 min 19 s
     - two routed sessions (SS, FF, about 2.5 min each), two sessions through
       the views, four SDC sessions (about 2 min each), the LEF, netlist and
       GDS comparisons
   * - ``make views-bad``
     - 27 s
     - three broken copies of the views, checked with the routed measurements
       reused

Abstract
--------

``write_abstract_lef`` gives two kinds of abstract, and neither can be handed
over. With its default bloat it obstructs each layer's shapes, grown a
little, which leaves large openings between them and still covers most pins.
With ``-bloat_occupied_layers`` it covers every layer that holds a shape with
one rectangle the size of the macro, pins included, on M1 to M9 and on the
threshold-voltage layers:

.. code-block:: text

   OBS
     LAYER M4 ;
      RECT  0 0 184.194 184.14 ;
     ...
     LAYER M9 ;
      RECT  0 0 184.194 184.14 ;

Every signal pin then lies under an obstruction of its own layer, and the
chip grid's M9 straps meet an obstruction on every supply pin. The project therefore keeps
the tool's pins and rewrites the metal obstructions
(``scripts/views/write_lef.tcl``, ``scripts/views/abstract_lef.py``). M1 to
M7 are covered whole except for a notch around each signal pin, one track
wide on each side and one track deep beyond the pin. Routed wires and vias
that lie inside a notch are obstructed as drawn. In route2, 297 such shapes
lie within a track of a pin, most of them vias of neighbouring L1 data
nets at the south edge, 13 nm from the pin in the closest case. M8 is
obstructed only on the macro's own straps, and M9 carries only the supply
pins. The same check judged all three abstracts (the default one was written
once in the scratch folder):

.. list-table::
   :header-rows: 1

   * - abstract
     - signal pins under an obstruction
     - open area on M1 to M7
     - M9 obstructions over supply pins
   * - ``write_abstract_lef``, default bloat
     - 2,092 of 2,123
     - 69,262 um2, with 106,758 openings away from any pin
     - 17
   * - ``write_abstract_lef -bloat_occupied_layers``
     - 2,123 of 2,123
     - none
     - 17
   * - the project's rewrite
     - none
     - 85.7 um2, all in the pin notches
     - none

Liberty
-------

Each corner is written in an OpenROAD session of its own, with only that
corner's Liberty and SPEF loaded, from a flattened copy of the functional SDC
without its ``set_driving_cell`` line. The tool sets port delays, loads and
derates aside by itself, but it would count the BUFx4 on the clock port into
every arc. It lists ``VDD`` and ``VSS`` as plain inputs without timing, so
``scripts/views/liberty_supply.py`` turns them into supply pins and adds the
voltage map. The tool also writes each clock's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pin.

The sign-off parasitics name some instances and nets without the escape that
the database keeps before a slash (1,340 of them, the clock tree's), because
sign-off renames them in its own copy. The view sessions rename them the
same way, and the netlist is written from the renamed database, so that it
matches the SPEF (it equals sign-off's own netlist byte for byte). A Verilog
reader escapes every such slash again. Plain OpenSTA then missed most of the
SPEF's instances and nets (1,374,988 warnings), so the check links the
netlist in OpenROAD with the kit's LEF and renames the names before it reads
the SPEF.

View check
----------

``scripts/views/check_views.py`` fails on any difference above 3 ps. It
times 15 named ports on the routed netlist and SPEF in OpenROAD, with the
Liberty of the same corner, the functional SDC's clocks, no derates and no
uncertainty, and each port timed from the edge at the clock port. The same
ports are then timed through the view, in a top that holds only the macro
with the view's LEF and Liberty. Setup and hold are the period less the
slack and the negated slack, and clock to output is the arrival at the port
with 5 fF on it.

.. list-table:: Named ports at SS (route2)
   :header-rows: 1

   * - port
     - figure
     - routed (ps)
     - view (ps)
     - routed with 5% OCV (ps)
   * - ``iss_valid`` (rise)
     - setup, hold
     - 116.60, 134.97
     - 116.60, 134.97
     - 133.85, 161.42
   * - ``iss_base[0]`` (rise)
     - setup, hold
     - -59.10, 136.81
     - -59.10, 136.81
     - -34.94, 159.34
   * - ``l1_req_ready`` (fall)
     - setup, hold
     - 119.05, 182.23
     - 119.05, 182.23
     - 153.42, 202.01
   * - ``l1_rsp_data[0]`` (rise)
     - setup, hold
     - -171.27, 202.65
     - -171.27, 202.65
     - -152.27, 222.26
   * - ``iss_ready`` (rise)
     - clock to output
     - 495.96
     - 493.32
     - 520.76
   * - ``wb_data[0]`` (rise)
     - clock to output
     - 419.13
     - 418.59
     - 440.08
   * - ``ahb_hsel`` (rise)
     - setup, hold
     - 359.18, -31.02
     - 359.18, -31.02
     - 384.32, -20.59
   * - ``ahb_hreadyout`` (rise)
     - clock to output
     - 226.40
     - 224.39
     - 237.72

.. list-table:: Check items (route2)
   :header-rows: 1

   * - item
     - SS
     - FF
   * - setup, hold and clock to output of 15 ports, 46 figures
     - worst 2.64 ps (``iss_ready``, view early)
     - worst 2.50 ps (``ahb_hreadyout``, view early)
   * - ``clk`` clock tree path against the routed latencies
     - 249.61 to 339.27 ps, equal within 0.01 ps
     - 165.51 to 242.46 ps, equal within 0.01 ps
   * - ``hclk`` clock tree path against the routed latencies
     - 81.36 to 90.45 ps, equal within 0.01 ps
     - 52.27 to 59.96 ps, equal within 0.01 ps
   * - ``clk`` with 5% OCV and the port driven, against ``make clock-report``
     - 305.8, 339.6, 389.2 ps against 305.8, 339.7, 389.2 ps
     -
   * - ``hclk`` likewise
     - 102.8, 105.7, 108.8 ps, equal
     -
   * - Liberty corner
     - 0.63 V, 100 C
     - 0.77 V, 0 C

Setup and hold through the view equal the routed figures to 0.01 ps. Clock
to output comes out up to 2.64 ps early through the view, whose tables are
rebuilt from the output driver's own table around the block's pin load. The
remainder was not traced further. The view's clock tree path leaves out the 5%
derates and the port's BUFx4, which is why ``clk`` reads 339.3 ps at the
latest sink where the clock report reads 389.2 ps. The check found the clock
report's figures again with both put back.

The LEF items all passed: the outline, the 2,125 pins against the database
(same layer and shape), the pin sides (west M4 329 and M6 247, east M4 157 and
M6 118, south M5 657 and M7 492, north M5 71 and M7 52, none off its side),
``clk`` 0.03 um from the middle of the north edge, ``VDD`` on 8 and ``VSS`` on
9 straps of M9, and the obstructions above. The netlist's 2,123 port bits
equal the Liberty's, and the GDS is a byte copy of the streamed one. Each
mode's flattened SDC, read on the routed design at SS, gives exactly the
constraints of the mode's own SDC read the same way (6,732 lines each).

For ``func`` these also equal sign-off's own reading. For ``shift`` the
port budgets of ``clk`` count from another reference register,
``u_alloc/entry_line[1][34]`` in place of sign-off's
``u_lane_map/g_waiting[1].value[71]``. Read with sign-off's copies of the
Liberty, whose integrated clock gates have no ``when`` condition on their
clock arc, the same flattened file picks sign-off's register, so the
difference lies in the libraries and not in the SDC. This was tried once in
the scratch folder and is not part of the check.

Broken views
------------

``tests/views_bad.sh`` copies the views as links, replaces one file, and
runs the check again with the routed measurements of the good run. Each
case must fail the named item, which passed on the good views. The
measurements are reused only for the same inputs, the flow configuration
included. ``flow/config.mk`` was edited while the first full check ran, so
its first ``make views-bad`` timed SS again in every case and took 11
minutes. The times above come from a second run.

.. list-table::
   :header-rows: 1

   * - case
     - item
     - the check's line
   * - FF Liberty in place of the SS one
     - ``liberty_corner_SS``
     - ``FAIL liberty_corner_SS 0.77 V, 0.0 C (want 0.63 V, 100.0 C)``
   * - the same
     - ``port_timing_SS``
     - ``FAIL port_timing_SS 46 of 46 figures, worst difference 175.64 ps
       (at most 3.0)``
   * - ``iss_valid`` moved to the east edge
     - ``lef_pin_sides``
     - ``FAIL lef_pin_sides ... 1 off their side ['iss_valid on east, not
       west']``
   * - the tool's ``-bloat_occupied_layers`` abstract
     - ``lef_pin_access``
     - ``FAIL lef_pin_access 2123 signal pins overlap an obstruction on their
       layer``

Not checked
-----------

* No chip router has placed and routed to the abstract. Pin access is judged
  by geometry alone.
* The views hold the functional mode only. ``scan_en`` is constant there, so
  it has no arcs, and shift timing needs the netlist, the SPEF and the
  ``shift`` SDC.
* The views carry no on-chip variation. On the named ports the block's own
  5% derates add 8 to 34 ps at SS.
* No port arc passes through an SRAM, but the macro's internal timing rests
  on the SRAMs' typical-only views with a 10% derate, so its slack, its
  power and its drop are estimates. The GDS holds the SRAM masters as empty
  cells, since the platform has no layout for them.
* Route2 itself is not signed off (``signoff/pending``), and its routing
  still has violations, so the abstract reflects an unfinished route.
