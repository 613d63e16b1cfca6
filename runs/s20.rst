Runs s20 and s21: a taller south band
=====================================

Cause
-----

Run s19 placed the slice with setup met, but at global route 4,676 gcell
edges were short and a third of the die asked for more than detailed
routing can fill (run r7 then stopped with 238,392 router violations). The
short edges sat in the south band around the centre line, at 33 to 51 um
in y and 62 to 81 um in x. A script over run s19's placement counted the
nets with pins on both sides of the centre line in the band: 1,843 of them
are buffers of the read crossbars, each driving one column bit to the
AND-OR cells of all 16 lane pairs along one row of the band. The two
crossbars carry 2 x 1,024 column bits, and a general column to lane pair
map can send any half of them across the centre line, so about 2,048
routes must cross it whatever the placement. The band's cut read::

    cut      layer    routes   tracks    usage
    south    M6          874      960    91.1%
    south    M4         1554     1280   121.4%
    south    M2         1712     1593   107.4%

The count of crossing routes does not depend on the band's height, but
the tracks do, at 20.8 a micron on M4 and 15.6 on M6.

Runs
----

Both runs take run s19's netlist and flow and change only the slice's
height, all of it given to the south band. The macro row moves up with the
band, and the north band keeps its height. They ran from the floorplan to
global route on four threads in a scratch copy of commit 8ff49ed.

==========================  ============  ============  ============
figure                      s19           s20           s21
==========================  ============  ============  ============
die height                  259.47 um     275.67 um     286.47 um
south band                  61.44 um      77.64 um      88.44 um
utilization, placed         58.6%         55.3%         53.2%
placed WNS                  +17.3 ps      +11.7 ps      +8.1 ps
select loop in hand         131.9 ps      121.8 ps      139.2 ps
global route WNS            -51.9 ps      -98.9 ps      +7.1 ps
global route TNS            -3.8 ns       -4.5 ns       0
over the adjusted capacity  34%           30%           not reported
gcell edges short           4,676         0             0
worst demand                160%          133%          under 115%
south cut, M4               121.4%        92.5%         79.4%
south cut, M6               91.1%         68.8%         61.6%
south cut, M2               107.4%        78.3%         72.3%
north cut, M4               78.2%         90.9%         83.6%
==========================  ============  ============  ============

In run s21 global route reports only that 3,156 gcell edges exceed the
adjusted capacity, every one of them with free tracks, and no share of the
die over what detailed routing can fill. Its setup improves at global
route, where run s20's falls by 110 ps on the detours round its hot spot
at (58, 52) um.

Run s21's outline was taken (commit 9239377). The slice grows from
36,290 to 40,066 um2 and the block, whose height follows the slice's and
whose width is twice its height, from 639.36 x 319.68 to 693.36 x
346.68 um. The east margin takes the extra width.

Not checked in these runs: the clock tree, detailed routing, IR drop on the
taller grid and the top on the new outline.
