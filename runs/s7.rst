Run s7: timing repair on routed wires
=====================================

Run s6 with the scheduler's strip 44 um tall and ``grt.tcl`` repairing
setup on the global routes, then routing the touched nets again. Placement
met timing outright. Global route left no gcell edge short of free tracks,
and the south band's centre line sits within the adjusted capacity::

    setup wns 3.3 ps, tns 0.0 ps                           (placement)
    setup wns -72.6 ps, tns -15911.5 ps                    (global route)
    45% of the die asks for more than detailed routing can fill, up to 151%
    near (57.0, 76.4) um ... and 0 gcell edges short of free tracks

    band     layer    routes   tracks    usage
    south    M6          638     1181    54.0%
    south    M4         1178     1575    74.8%
    south    M2         1218     1960    62.2%
    north    M6          557     1026    54.2%
    north    M4         1126     1369    82.2%
    north    M2         1610     1702    94.6%

Three things still missed. The density around the scheduler was 61.7%
(its own cells 55.7%), because global placement packs the strip to the
target density of 0.62. The worst routed paths end at the lane map's
registers, which the placer had put halfway down the middle channels, about
100 um from the scheduler that feeds them. The north centre line is over the
adjusted capacity on M2 and M4. Run s8 lowers the target density to 0.56
and holds the lane map in the upper ends of channels 1 and 2 for global
placement.

==========================  ===========  ============
figure                      placement    global route
==========================  ===========  ============
WNS                         +3.3 ps      -72.6 ps
TNS                         0            -15.9 ns
hold (ideal clocks)         -11.4 ps     -11.3 ps
cells                       81,205       n/a
cell area                   12,212 um2   n/a
density around u_regroup    61.7%        61.2%
==========================  ===========  ============
