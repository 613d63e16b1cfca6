Run s12: slice on the split lane map
====================================

Run s10's floorplan on the RTL of commit 2956303, which splits the lane map
over two cycles (part of it now runs in the cycle of the macro read), gives
each bank column its own parity registers and zeroes the crossbars and the
collector beside a skid beat. Synthesis gives 64,108 cells (68,635 before),
the lane map 990 of them (6,209 before).

Placement meets timing with room to spare, and the select loop keeps 312 ps
in hand::

    setup wns 17.2 ps, tns 0.0 ps                          (placement)
    loop u_regroup.pending*: worst slack 312.4 ps          (placement)
    setup wns -47.8 ps, tns -3673.4 ps                     (global route)

Global route does not close. The south band now carries a third more routes
over the centre line than in run s10, and fewer cross over the macro row
(832 nets against 1,230), so 5,657 gcell edges are short of free tracks,
worst at the top of the south band under the centre of the macro row::

    35% of the die asks for more than detailed routing can fill, up to 190%
    near (69.5, 61.6) um ... and 5657 gcell edges short of free tracks

    cut      layer    routes   tracks    usage
    south    M6          862      960    89.8%
    south    M4         1609     1280   125.7%
    south    M2         1736     1593   109.0%
    north    M6          490      944    51.9%
    north    M4          978     1259    77.7%
    north    M2         1240     1565    79.2%

Of the 2,516 nets over the south band's centre line, most are column data
and lane select nets, driven by repair buffers with 10 to 15 loads each. The
gated clocks of the output and skid registers (2,301 flops each) are routed
before any clock tree, but cross the line only ten times.

Two changes were tried on the same netlist, and neither was kept. Run s13
moved 7.68 um from the north band to the south band and cut the scheduler
strip to 36 um: the south band took more routes still, the north band ran
short as well, and the density around the scheduler rose over the check's
60%. Run s14 lowered the placement density from 0.56 to 0.50, which spread
the south band's logic into the channels and made global route much worse.

==========================  ============  ============  ============  ============
figure                      s10           s12           s13           s14
==========================  ============  ============  ============  ============
RTL                         b8b5522       2956303       2956303       2956303
south band (um)             61.44         61.44         69.12         61.44
placement density           0.56          0.56          0.56          0.50
placed WNS                  -10.5 ps      +17.2 ps      +17.0 ps      +11.0 ps
routed WNS                  -96.2 ps      -47.8 ps      -105.5 ps     -40.9 ps
routed TNS                  -34.2 ns      -3.7 ns       -22.7 ns      -6.6 ns
select loop (placed)        182.0 ps      312.4 ps      315.7 ps      285.0 ps
edges short of tracks       28            5,657         7,613         19,911
south centre, M4            95.6%         125.7%        115.9%        122.9%
north centre, M4            78.8%         77.7%         95.2%         80.5%
density around u_regroup    57.7%         58.7%         60.7%         57.2%
cells (placed)              81,851        77,107        77,769        76,798
==========================  ============  ============  ============  ============

Neither the band heights nor the density move the south band's traffic
over the centre line. Run s15 takes part of it off: the lane map's route
logic, which now feeds the crossbar selects of one lane pair each, joins
that pair's region.
