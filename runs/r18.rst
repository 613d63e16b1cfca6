Runs r18 to r21: room in the west column and the north band
============================================================

Run r14 left 28,003 router violations: 21,756 of the 27,988 that its report
places lie in the west column (x under 46.656 um), among the stack's and
dispatch's nets on M2 to M5, and 5,711 in the north band just above the
slices (y 286 to 320 um). Its worst setup path ran from ``scan_in[117]`` on
the west edge to ``u_slice3/scan_in[21]``, 660 um east, through seven
BUFx12f repeaters whose wire took about 500 ps, and hold repair at global
route took its padding back, as the rows beside the load scatter's
registers were packed. Those hold ends were the north data inputs: a path
from ``wb_data[371]`` to ``u_scatter.g_slice[0].result_data[371]`` (one
BUFx2 between) missed hold by 79.0 ps after the tree, as its input delay
counts from a register at the mean arrival through the early derate
(533.1 ps) while the register it ends on captures through the late one
(617.4 ps).

Runs r18 to r21 were made one after the other in a scratch copy of commit
2bf26b3, from the floorplan on, on run r8's slice views, eight router
threads a run; each adds one change to the one before, except r20.

r18
  The west column 84.672 um wide instead of 46.656 um; the east margin,
  empty in every placement so far, 17.820 um instead of 55.836 um. The die
  is unchanged. The nets from the first repeater to each slice's
  ``scan_in`` pin are held to M6 and M7, as the ``op_`` nets are.
r19
  r18, and each north data input (``wb_data``, ``wb_map``, ``wb_mask``,
  ``wb_dst``, ``ld_data``, ``ld_mask``, ``ld_warp``, ``ld_dst``; 5,886
  ports) gets two HB4xp67 delay cells as its port buffer at placement, while
  the north band still has room.
r20
  r19 without the scan input nets held to M6 and M7; stopped at global
  route once its figure after the tree was read.
r21
  r19, and the repeater stages between the two ends of each net stand level
  on a height of their own, spread over the north band, instead of on the
  straight line between the ends.

=============================  ===========  ===========  ===========  ===========  ===========
figure                         r14          r18          r19          r20          r21
=============================  ===========  ===========  ===========  ===========  ===========
placed setup WNS / TNS (ps)    -40.1 / n/a  +9.7 / 0     -61.8 /      -76.1 /      -61.5 /
                               (t29)                     -79.8        -1,265.9     -126.4
after the tree, WNS (ps)       -284.5       -121.3       -111.8       -301.1       -166.7
after the tree, TNS (ns)       -27.0        -10.0        -8.1         -32.4        -20.7
registers at SS after tree     590.4 to     565.4 to     531.6 to     n/a          560.9 to
(ps)                           606.5        583.7        547.8                     583.7
global route WNS (ps)          -355.2       -379.1       -303.5       stopped      -304.9
global route TNS (ns)          -121.1       -122.3       -282.8       stopped      -243.0
hold, worst, global route      -115.3       -114.5       -13.8        stopped      -130.6
hold fixes without room        10,734       8,961        76           stopped      2,368
cells after global route       87,095       105,608      103,566      stopped      95,599
gcell edges short              1            0            0            stopped      0
router violations              28,003       20,922       19,842       not routed   2,160
=============================  ===========  ===========  ===========  ===========  ===========

The wider column took the column's share of the router's violations from
about 21,800 to about 1,400 (runs r18 and r19). The scan input nets on M6
and M7 took the worst path after the tree from -284.5 to -121.3 ps, and
without them (run r20) it stayed at -301.1 ps. The delay cells at the
north inputs took the hold repair's want of room from 8,961 fixes to 76
and the worst hold at global route to -13.8 ps (run r19).

In runs r18 and r19 about 15,000 violations stood in the north band just
above the slices, 11,797 of them on M6 and nearly all on the repeaters'
nets: the repeaters stood on straight lines over the slices until they
were legalized, which piled them into the rows just above the slices, and
their routes, held to M6 and M7, then filled M6 there. Run r21 spreads the
stages over the band's height and leaves 2,160 violations after eight
rounds (end-of-line keep-out 812, end-of-line spacing 539, metal spacing
489, cut spacing 158, corner spacing 102, shorts 59, one open), about 825
of them at the stack macros' pin edge on the west edge (x 0 to 40 um,
y 160 to 240 um), 363 at the north centre and about 70 at each stretch of
the south strip's port buffers. Its worst setup at global route is
-304.9 ps, through the load broadcast: ``u_scatter.load_data[447]`` to
``u_slice3/wr_data[447]``, through four BUFx2 with 170 to 200 ps of slew,
clocked 200 ps after its clock gate.

Hold in run r21 misses on 1,074 ends at global route, where hold repair
again took part of its padding back: the ``op_`` inputs to dispatch's
``held_op`` and ``held_pc`` registers (404 ends, to -84.2 ps), the scan
hops into ``u_scatter.load_data`` (287 ends, to -136.8 ps, whose
registers are clocked late behind the load gate), the ``br_`` inputs to
``u_stack.received`` (94 ends) and the rest of the north inputs (121
ends). These are figures of the router's own timing on global routes,
before extraction; sign-off has not judged any of these runs.

The flow of commit 6e6a489 takes run r21's changes; ``make final-top`` on
it gives run r21's layout.
