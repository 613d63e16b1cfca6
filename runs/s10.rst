Run s10: slice outline for the 2:1 block
========================================

The block's outline must be a 2:1 rectangle, and the slice fixes it: the
height is the south strip, the slice and the north band, and the width is
the west column, four slices, three channels and the east margin. The
slice keeps its core of run s9 (35,858.4 um2, 56% utilization of cells and
macros with the scan flops counted), so it had to become wider and
shorter. The RTL is that of commit b8b5522, as in run s9.

Outline
-------

With a north band of ``N``, a south strip of 6.48 um and a west column of
46.656 um, the two conditions are ``W = 2H``, ``H = 6.48 + h + N`` and
``W = 46.656 + 4w + 3c + e``, where ``w x h`` is the slice, ``c`` the
channel and ``e`` the east margin. The slice core is a whole number of
rows (0.27 um) and sites (0.054 um), the slice pitch ``w + c`` and the west
column are whole steps of the 1.728 um grid that the sites, the M3 and M5
pin tracks and the M7 tracks kept in threes share, the die height is a
whole number of rows, and ``e`` must be at least the 0.54 um core margin.

The band was first planned at about 40 um. Runs t6 to t8 measured about
2,000 horizontal routes at the channels between the first three slices,
72 to 82% of the M4 tracks of a 53.73 um band. At 40 um the same routes
would fill about 97% of them, more than the router can use. At ``N = 53.73`` um the solution closest to the core area is:

=============================  ============================================
term                           value
=============================  ============================================
slice rows                     957, core height 258.39 um
slice sites                    2,570 (35,858.4 / 258.39 / 0.054 = 2,569.95),
                               core width 138.78 um
slice                          139.86 x 259.47 um, core 35,859.4 um2
slice pitch                    87 x 1.728 = 150.336 um, channel 10.476 um
height                         6.48 + 259.47 + 53.73 = 319.68 um
width                          2 x 319.68 = 639.36 um
east margin                    639.36 - 46.656 - 4 x 139.86 - 3 x 10.476
                               = 1.836 um
=============================  ============================================

A band of about 40 um would have given a slice of about 136.5 x 266 um and a
623 x 311 um block. Each extra micrometre of band costs the slice only
about half a micrometre of height, because the slice also widens.

Inside the slice, the 15.9 um of extra width went into the four macro
channels, which grew from 14 to 17.97 um (a macro row of
4 x (2 x 8.36 + 17.97) = 138.76 um). The two bands lost 33.5 um of height
between them. The south band, whose crossbars carry the most routes over
the centre line, was given 61.44 um (the macro row starts at 62.016 um,
on the M4 grid), and the north band keeps the rest, 62.5 um. The scheduler
strip went from 44 to 38 um, the same area at the new width.

Result
------

Placement met the bar and left the select loop 182 ps in hand. Global route
left 28 gcell edges short of free tracks, all in the west half of the south
band, where the crossbars' column data crosses the centre line::

    setup wns -10.5 ps, tns -10.5 ps                       (placement)
    loop u_regroup.pending*: worst slack 182.0 ps          (placement)
    41% of the die asks for more than detailed routing can fill, up to 154%
    near (51.3, 42.2) um ... and 28 gcell edges short of free tracks

    band     layer    routes   tracks    usage
    south    M6          713      960    74.3%
    south    M4         1224     1280    95.6%
    south    M2         1229     1593    77.2%
    north    M6          506      944    53.6%
    north    M4          992     1259    78.8%
    north    M2         1261     1565    80.6%

The worst routed paths end at the output register, ``u_operand_out.out_beat``,
through crossbar wires detoured round the crowded centre line (-96.2 ps).
Run s11 took 3.84 um from the north band for the south band: the south
band's routes over the centre line rose with it (M4 103.9%), the north band's
went to 88.5% on M4, and the edges short fell from 28 to 10, with placement
and routed slack both worse. The 61.44 um band was kept.

==========================  ============  ============  ============
figure                      s9            s10           s11
==========================  ============  ============  ============
slice (um)                  123.98 x      139.86 x      139.86 x
                            292.95        259.47        259.47
south band (um)             75.6          61.44         65.28
placed WNS                  -55.2 ps      -10.5 ps      -47.0 ps
placed TNS                  -8.3 ns       -0.01 ns      -0.05 ns
routed WNS                  -88.3 ps      -96.2 ps      -106.5 ps
routed TNS                  -42.9 ns      -34.2 ns      -35.6 ns
edges short of tracks       0             28            10
south centre, M4            79.2%         95.6%         103.9%
north centre, M4            82.5%         78.8%         88.5%
utilization (placed)        59.1%         59.3%         59.4%
density around u_regroup    57.0%         57.7%         58.1%
==========================  ============  ============  ============

Not checked here: hold with a clock tree, the shift mode, and detailed
routing. The band heights trade the two centre lines against each other,
and neither setting clears both, so the edges short stay open until the
crossbars' traffic over the centre line falls.
