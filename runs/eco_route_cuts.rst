ECO routing: DRT-1231 on untouched scan pins
============================================

Release 1.1's ECO routing (``runs/route4_eco2.rst``) stopped twice with::

    [ERROR DRT-1231] Pin u_lane_map/front_leader\[4\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_config/count_q\[86\]$_SDFF_PP0_/SI does not have access point

on flops that the ECO had not touched, and a third attempt with both nets
unrouted routed clean. The stage's pre-route database was rebuilt with the
ECO scripts of commit 9ec34a5 in a scratch work folder (the same 22, 3 and 0
swaps, 105 hold buffers and 214 unrouted nets as the release), and routing
it stopped on front_leader[4]/SE at the start of round 0, as attempt 1 had.

Cause
-----

The pins do not lose their access points. ``pin_access`` on the rebuilt
database generated the same access points as route4's own routing stored,
and found no pin without one. The cause lies in route4's routed wires.

The detailed router cuts every wire at the edges of its worker boxes and
joins the pieces when a worker ends, except where the cut lies on a pin of
the same net. The routed database keeps such a cut as two pieces, one of
them ending on the box edge with no extension. Route4's DEF shows both::

    net17713          NEW M2 ( 67653 138195 ) ( 67830 * 0 )
                      NEW M2 ( 67830 138195 ) ( 67833 * 0 )
    u_config/_0283_   NEW M2 ( 80940 170217 0 ) ( 81225 * )
                      NEW M2 ( 80937 170217 0 ) ( 80940 * )

The ECO's routing is the first incremental routing on this layout, and its
first rounds use the same box edges (7 gcells of 570 dbu at offsets 0, -2
and -5 gcells). A worker takes a truncated end inside its box that lies on a
pin shape of the net as that pin's connection, keeps only the pin's access
points inside the box, and stops with DRT-1231 when none are left. Both cut
ends lie on a box edge with every access point of the pin in the box on
the other side:

.. list-table::
   :header-rows: 1

   * - pin
     - cut end (dbu)
     - box edge
     - access points
   * - ``u_lane_map/front_leader[4]/SE``
     - (67830, 138195)
     - x = 67830, round 0
     - 31, x 67833 to 68805
   * - ``u_config/count_q[86]/SI``
     - (80940, 170217)
     - x = 80940, round 2
     - 4, x 80865 to 80937

Round 0 sets up every worker, so the first stop comes on every incremental
routing of route4's layout. A later round sets up only workers that hold a
violation marker, so the second stop depended on a marker in that worker.
Route4's layout holds 16 such truncated cuts on pins, on 15 nets, all on
SDFHx1 SE, SI and D pins, whose M2 pin shapes run across most of the cell.
An emulation of the router's check with the real access points flags those
16 and no other. The ECO's new cells, fillers, locks and guides play no
part: none of the 15 nets was among the 214 that the ECO unrouted.

Fix
---

``flow/eco_route.tcl`` joins the two pieces of each such cut into one wire
before ``detailed_route``, which leaves the metal as it was. A net whose
pieces could not be joined without changing the metal would be routed again
from its guide; none is on route4's layout. The retry loop in ``mk/flow.mk``
and the catch around ``detailed_route`` are gone, so the stage routes once.

On the rebuilt database the join step reported::

    ECO: 16 wire pieces joined over pins of 15 nets, 0 nets to route again

and the router passed 50% of round 0 with no DRT-1231, where the unfixed
script had stopped before 10%. The metal of all 70,287 routed nets was
compared before and after the join (segment spans on each track, vias and
patches), and none differed. The emulation finds no stop after the join.

Not run
-------

The fixed routing was stopped at 50% of round 0, when the machine ran low
on memory, so no complete ECO routing has run with the fix, and round 2,
where count_q[86]'s cut lay, is covered by the emulation only. The marker
that set up count_q[86]'s worker in release 1.1's attempt 2 was not
located. The join skips wires with junctions or terminals; route4's layout
has none among the cut nets.

Release 1.2's ECO stage (``runs/route4_eco3.rst``) left no violation after
its swaps, so it added no buffer and did not route, and the fix did not run
there.
