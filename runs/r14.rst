Run r14: the top's tree evened out at global route
==================================================

Run t29's placement was carried again through the clock tree, routing and
the GDS by ``make final-top`` on the views of run r8's routed slice, with
the flow of commit ecda94b: the tree stage repairs setup only, and the
route stage evens the tree out on the global routes, puts each slice's
clock pin back to the lead on the top's registers that the tree built, and
then repairs setup and hold with the kit's delay cells allowed for hold.

Why
---

A trial on run r9's tree (a copy of the placed top through the tree alone,
then global route) showed where the registers' arrivals go at global route:
every level of the 19-level tree came later, the first levels by about
45 ps and the leaves by 65 to 145 ps, because the routes run longer than
the tree's estimate where they go round the slices and through the north
band (one trunk net between x = 121 and x = 45 um, 93 um apart, was routed
over about 150 um of wire, 26.5 fF against 14.6 fF estimated). The slices'
clock pins sit only five levels down, so they slipped less than the top's
registers, and the slices' own registers came 21 to 48 ps early against
the top's; at the south ports every ``opnd_`` bit then missed hold, and run
r9's hold repair filled the 6.48 um south strip.

Port hold counted in the same trial, after the tree and before any repair:
6,848 ends at SS and 8,024 at FF miss hold, nearly all from input ports
(``wb_data`` to the load scatter, 4,096 ends; ``ld_data`` 1,024;
``wb_map`` 576; ``op_data`` 536), by up to 82 ps at SS, as the ports count
from the registers' mean arrival through the early derate while the
registers capture through the late one.

The router's own tree repair changed 490 clock cells on a tree without
hold padding and nothing on one with it, so hold padding moved from the
tree stage to global route.

Result
------

=====================================  ============================  ==================
figure                                 r9                            r14
=====================================  ============================  ==================
registers' arrival at SS, after tree   590.4 to 606.5 ps             590.4 to 606.5 ps
same, at global route                  658.6 to 770.3 ps             662.7 to 769.4 ps
same, after the tree repair            n/a                           678.9 to 728.4 ps
slice pins' leads, built / routed      not measured                  362.4 to 375.6 / 397.7 to 435.7 ps
slice pins' leads, put back            n/a                           363.0 to 377.6 ps (1 or 2 buffers)
hold cells put in                      ~40,000                       671
setup WNS, global route                -467.9 ps                     -355.2 ps
hold, worst, global route              -102.6 ps                     -115.3 ps
cells                                  113,859                       87,095
gcell edges short                      210,874                       1
router violations                      923,921                       28,003
=====================================  ============================  ==================

Hold repair at global route found 12,875 failing ends and took all of its
padding back: the rows around the load scatter's result registers, packed
along the north edge, had no room for 10,734 of the fixes without moving
cells that cost setup, and setup repair did not win that back. The hold
misses (worst -115.3 ps) therefore stand in the routed layout. The worst
setup path runs from ``scan_in[108]`` on the west edge to
``u_slice3/scan_in[12]``, about 500 um east.

Detailed routing ran 14 min 26 s on eight threads and stopped after 11
rounds with 28,003 violations (Lef58 end-of-line keep-out 10,452, shorts
6,485, end-of-line spacing 4,884, cut spacing 3,117, metal spacing 2,459),
21,961 of them in the west column (x under 50 um), most between y = 230
and 310 um where the stack and dispatch logic and the west edge's pins
meet. The router's own diagnosis: the count fell too slowly (50,211 to
39,521 in 16 passes) for want of room there.

Not judged in this run: sign-off, which run r15 takes up.

The routed top as the router's viewer draws it (``make final-top``), the
west column at the left edge:

.. image:: ../doc/images/vrf_top_route.png
