Shorts and DRC markers of route2
================================

``route2`` (``runs/route2_first_pass.rst``) stopped the detailed router after
rounds 0 to 2 (``DETAILED_ROUTE_END_ITERATION = 2``). Its sign-off
(``build/signoff/full``) found 1,858 shorts in ``routing``, 168 ``drc``
markers in eight rules that stock blocks don't break, and 509 ``lvs`` shorts,
the first of them printed as ``VDD to VSS to clknet_0_u_return/place_clk[2]
to clknet_3_0__leaf_u_store/enable_clk``. This record traces each of them back
to the routed database and to the router's own markers. Every figure is from
``route2``.

What was read and run
---------------------

The inputs are ``6_final.odb`` and ``6_final.def`` in
``build/flow/results/asap7/sabah_lsu/base``, the router's log
``5_2_route.log`` and its markers ``5_route_drc.rpt``, and the sign-off's
``report.json``, ``routing/violations.txt`` and ``drc/violations.txt``. The
sign-off keeps no list of the LVS shorts beyond the five groups that
``report.json`` prints, so the groups were traced again from the database.

- ``scripts/route_violations.py 5_2_route.log`` gives the router's rounds and
  the last round by type and layer. It stops with an error on a log without a
  finished round, or on a table whose rows don't add up to the round's total.
- A scratch OpenROAD Python session wrote every metal shape on M1 to M9 with
  its owner: wires and vias (``dbWirePathItr``), the router's patches (the
  ``RECT`` entries of the DEF, which the iterator leaves out), the supply
  straps and via stacks, cell and SRAM pins, cell and SRAM obstructions, and
  the ports. Touching shapes of two owners were then paired layer by layer
  and the nets were grouped. Cut layers were not traced, since a cut that
  lands on a foreign net also brings its enclosure onto that net's metal.
- Each of the 168 deck markers was matched to the nearest router marker on
  the same layers, and to the shapes within 50 nm.

The scratch scripts and their outputs are in ``build/drc_route2``. They ran
on one thread in about two minutes.

Router history
--------------

.. code-block:: text

   round  minutes  violations
       0     24.0       42831
       1     27.6       11807
       2     23.6       11250

   round 2 by type and layer
   type                 M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7     all
   eolKeepOut            0   2799      0   1036      0   1195      0    327      0     84      0      6    5447
   Short                 0    870     54    601     13    400      6     72      2     54      2      3    2077
   Metal Spacing        14    241      0   1088      0    171      0     61      0     18      0      2    1595
   EOL                   0    619      0    315      0    232      0     74      0     17      0      2    1259
   CutSpcTbl             0      0      0      0    322      0    224      0     50      0     16      0     612
   Recheck               9    128      0     98      0     17      0      5      0      1      0      0     258
   Corner Spacing        0      2      0      0      0      0      0      0      0      0      0      0       2
   all                  23   4659     54   3138    335   2015    230    539     52    174     18     13   11250

Round 1 removed nearly three quarters of the markers and round 2 only 5%
more. The sign-off's own run of the router's checker counted 10,960, with no
``Recheck`` type.

.. list-table:: Router markers of round 2 by the nets they name
   :header-rows: 1

   * - parties
     - markers
   * - signal nets only
     - 9,638
   * - a signal and VDD
     - 577
   * - a signal and VSS
     - 686
   * - a clock net with a non-default rule
     - 58
   * - another clock net
     - 93
   * - a standard cell (pin or obstruction)
     - 191
   * - an SRAM
     - 7

Half of the markers (5,549) lie in the south strip below y = 28 um, and 4,456
lie in six 10 um tiles at x 100 to 130 um and y 0 to 20 um, under 2% of the
die. There the cells cover 73 to 80% of the area (38% on average over the
tiles that hold cells) and bring about 2,000 signal pins to each 100 um2,
twice the block's average of about 1,000. Every 10 um of the south edge adds
about 90 L1 ports on M5 and M7. The next densest tiles are the rotate column
at x 140 to 150 um (200 to 310 markers each). The staging fence holds 310
markers, the SRAM edges 155 and the die's margin 51.

On M3, 1,026 markers name VDD or VSS, whose only M3 shapes are the pads of
the power grid's via stacks from the M2 rails to the M5 straps. Such a pad is
90 nm wide, two and a half track pitches, so it always reaches towards a
neighbouring track. A VDD pad overlaps the track on its left by exactly 3 nm
(160 shorts of that width) and leaves 3 nm to the track on its right (232
spacing markers). A VSS pad, 0.192 um further on, leaves 15 nm (513). The grid
has the platform's strap width, spacing, pitch and offset on M5, so stock
blocks meet the same kind of obstacle.

LVS shorts
----------

The trace finds 1,858 shorted net pairs, the figure of the ``routing`` item
``shorts``, and every one of these pairs is also named by a ``Short`` or
``Cut Short`` marker of the router. They form 504 groups. Five more signal
nets touch the internal M2 obstruction of an ``SDFHx1`` flop
(``u_store/l1_req_data[32]$_DFF_P_`` at 115.252, 6.084 um, for example), which
stands for the flop's own metal in the GDS. That gives the 509 of the ``lvs``
check, and the four other groups that ``report.json`` prints are groups of the
trace too.

.. list-table:: Shorted net pairs and their places (contacts within 1 um merged)
   :header-rows: 1

   * - nets
     - pairs
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - signal to signal
     - 1,623
     - 846
     - 423
     - 306
     - 70
     - 54
     - 3
   * - signal to VDD
     - 164
     -
     - 130
     - 48
     -
     -
     -
   * - signal to VSS
     - 42
     -
     -
     - 42
     - 1
     -
     -
   * - clock to signal
     - 27
     - 13
     - 13
     - 1
     - 1
     -
     -
   * - clock to clock
     - 1
     - 1
     -
     -
     -
     -
     -
   * - clock to VDD
     - 1
     -
     -
     - 1
     -
     -
     -

.. list-table:: The 509 LVS shorts
   :header-rows: 1

   * - group
     - groups
     - nets
   * - signal nets only
     - 487
     - 1,240
   * - signal and clock nets
     - 16
     - 47
   * - a signal net on a flop's internal metal
     - 5
     - 5
   * - VDD, VSS and signal nets
     - 1
     - 935

Every supply contact lies on a via stack from the M2 rails to the M5 straps,
on its M3 pad (90 x 34 nm) or its M4 pad (104 x 24 nm), except one signal
wire that touches the edge of an M5 VSS strap (``net26769`` at 115.920,
10.512 um). No signal touches an M1 or M2 rail, an M6 to M9 strap, or an SRAM
supply pin. Of the 222 places with a supply, 96 are in the south strip and 6
in the fence.

The VDD to VSS short
~~~~~~~~~~~~~~~~~~~~

The ``lvs`` item prints the first four names of a group in sorted order
(``l1_req_data[34] to net1261 to net16137 to net37125`` is a group of seven).
Capitals sort first, and the two clock nets in the message are simply the
first lowercase names of the supply group's 935, not the path between the
supplies. VDD reaches VSS along two paths of signal wires:

- ``u_rotate/net10971`` touches both supplies by itself, in the 7.9 um channel
  between ``u_line_buffer/g_bank[0].u_high`` (top at y = 127.248 um) and the
  lane map SRAM (bottom at y = 135.168 um). Its M3 wire (x 115.992 to 116.010)
  overlaps the M3 pad of a VDD stack (x 116.007 to 116.097, y 129.853 to
  129.887) by 3 nm, and its M4 wire (y 131.760 to 131.784) runs across the M4
  pad of a VSS stack at x 110.408 to 110.512 under the M5 VSS strap. The
  router marked both places:

  .. code-block:: text

     violation type: Short
        srcs: net:u_rotate/net10971 net:VSS
        bbox = (110.4080, 131.7600) - (110.5120, 131.7720) on Layer M4
     violation type: Short
        srcs: net:u_rotate/net10971 net:VDD
        bbox = (116.0070, 129.8530) - (116.0100, 129.8870) on Layer M3

- In the south strip (every contact below y = 21.3 um), 596 signal and clock
  nets are joined by signal shorts, and 11 of them touch VDD and 10 touch
  VSS. The shortest path is VDD, then
  ``u_line_buffer/net21139`` (on an M4 stack pad at 116.000, 8.358 um), then
  ``u_store/_00591_`` (M6 at 121.052, 8.832 um), then ``net1235`` (M5 at
  121.056, 9.168 um), then VSS (on an M4 stack pad at 121.208, 9.168 um).

The other 335 nets of the group touch only one supply, or hang on a net that
does.

Of the 22 clock nets with a short, 21 touch only signal nets. The one that
touches a supply is ``clknet_0_u_return/place_clk[2]``, a root net with the
tree's non-default rule ``CTS_NDR_19``. Its M4 wire (x 148.317 to 148.680,
y 152.544 to 152.568) crosses the M4 pad of a VDD stack (x 148.400 to 148.504)
under the M5 VDD strap at x 148.392 to 148.512, which the router marked as
``Short`` on M4. The rule keeps the default M4 width of 24 nm and only doubles
the spacing, so the wire is not too wide for its track. None of the SRAM
clock nets (``clknet_sram_0`` to ``clknet_sram_5``) is in a group, and no
router marker lies on an SRAM clock pin.

DRC markers
-----------

The deck ran on 73 of the die's 361 windows, so the 168 markers are a sample
(the rest of the die was not checked). Every marker lies within 53 nm of a
router marker on the same layers that names the same wires.

.. list-table:: Deck markers in the rules that stock blocks don't break
   :header-rows: 1

   * - rule
     - markers
     - where
     - router marker at the place
   * - M4.AUX.3 (M4 may not bend)
     - 30
     - 16 south strip, 14 core
     - ``Short`` of a signal on an M4 stack pad (28), end-of-line keep-out (2)
   * - M4.S.1
     - 22
     - 16 south strip, 6 core
     - ``Metal Spacing`` of a signal to an M4 stack pad
   * - M4.S.2
     - 80
     - 32 south strip, 43 core, 3 SRAM edge, 2 die margin
     - end-of-line spacing (54) or ``Metal Spacing`` (26) between signals
   * - M5.S.2
     - 14
     - 6 SRAM edge, 6 core, 2 south strip
     - end-of-line spacing or ``Metal Spacing`` between signals
   * - M7.S.2
     - 2
     - core (80.98, 84.34)
     - ``Metal Spacing`` between two ``bank_low`` bits
   * - V4.S.1-2-3
     - 13
     - 8 core, 3 south strip, 2 SRAM edge
     - cut spacing (7), shorts or spacing on M4 and M5 (6)
   * - V5.S.1-2-3
     - 4
     - 3 at ports on the die's margin, 1 south strip
     - cut spacing at the port pins of ``iss_base[19]``, ``iss_base[24]`` and
       ``l1_rsp_data[95]``, a short on M6
   * - V6.S.1-2-3
     - 3
     - port pin, core, SRAM edge
     - cut spacing (2), ``Metal Spacing`` on M7 (1)

The 52 markers of M4.AUX.3 and M4.S.1 are signal wires on or beside the M4
pads of the via stacks. Of the rest, all but two (beside a VDD pad) lie
between signal wires and signal vias.
None is on M8 or M9, none is in the fence although 14 windows were centred
in it, and none comes from a via array of the grid. The V6 markers are signal
vias, so the sign-off's hint to widen ``add_pdn_connect -cut_pitch`` does not
apply here (``flow/pdn.tcl`` already sets 0.078 um between M6 and M7).

Conclusions
-----------

.. list-table::
   :header-rows: 1

   * - finding
     - route2
     - after a converged route
   * - shorted net pairs (``routing``), each a router short
     - 1,858
     - expected to clear with the router's markers
   * - LVS shorts, the VDD to VSS group among them
     - 509
     - expected to clear with the shorts
   * - deck markers in the eight rules, each on a router marker
     - 168 (73 windows)
     - expected to clear
   * - M3 markers with VDD or VSS, beside the grid's via stacks
     - 1,026
     - expected to clear, as on stock blocks with the same grid
   * - router markers in x 100 to 130 um, y 0 to 20 um
     - 4,456
     - not known, needs its own fix

None of the sign-off's shorts or deck markers needs a repair of its own. The
clock tree's rule, the SRAM clock pins, the fence and the upper grid play no
part. What has to be fixed is the router's convergence. Rounds 1 and 2 went
from 11,807 to 11,250 markers, and 40% of what is left sits in the dense
corner of the south strip, south of ``u_line_buffer/g_bank[1].u_high``. Lower
the placement density there before the next routed run, with cell padding or
a partial placement blockage over x 100 to 130 um and y 0 to 20 um, so that
those tiles come down towards the block's average. Then run the router to
the end, without ``DETAILED_ROUTE_END_ITERATION``, and read its markers per
round with ``scripts/route_violations.py``. If markers remain
beside the via stacks on M3 or at the port pins on the die's margin once the
rest has cleared, those two places need their own look.

When you read the ``lvs`` item, note that the names it prints are sorted and
cut after four. Find the path of a short through the router's markers, whose
net pairs match the sign-off's exactly.

Not checked
-----------

- No run was made. Whether the router converges with the density lowered, and
  whether the expected clearances hold, is untested.
- The deck's other 288 windows were not checked.
- The trace left out cut layers and the cells' own metal beyond their LEF pins
  and obstructions. The five flop contacts are taken as LVS shorts because
  they make up the count, not from the sign-off's list, which is not kept.
- The window outlines were read from the shapes in each window's GDS, and
  places are judged by the marker's centre.
