Run s9: core sized with the scan flops
======================================

The slice's core was sized again at 56% utilization, now counting each flop
as the scan flop that replaces it after the floorplan, and the extra 14 um
of height went to the north band. The lane map is free again. This is the
flow as committed.

The project's floorplan check passes (utilization 59.4%, density around the
scheduler 56.7%, 32 chains of at most 412 flops). Global route leaves no
gcell edge short of free tracks, and the south band's centre line is within
the adjusted capacity (80% of the tracks); the north band's is 2.5 to 3.2
points over it on M4 and M2::

    band     layer    routes   tracks    usage
    south    M6          703     1181    59.5%
    south    M4         1247     1575    79.2%
    south    M2         1336     1960    68.2%
    north    M6          657     1245    52.8%
    north    M4         1370     1661    82.5%
    north    M2         1719     2066    83.2%

Timing misses the bar at both stages. The worst paths are the lane map's,
from the scheduler's ``iss_col_warp`` registers to ``map_col`` and
``map_bus``: 22 cells deep and logic-bound (about 790 ps of the 798 ps
available before any wire), so the slack moves by tens of picoseconds with
the placement alone (+8.5 ps in run s8, -55.2 ps here)::

    setup wns -55.2 ps, tns -8253.2 ps                     (placement)
    setup wns -88.3 ps, tns -42892.4 ps                    (global route)

The early sign-off (``signoff run --early``, with a configuration in
``build/`` that points at a design description of the slice's RTL, since
the project's has not landed) passed lock, placement (the tap rule, judged
by the rows), exceptions, constrained and sdc on this floorplan. Not yet
checked: hold with a clock tree, the shift mode, and detailed routing.

==========================  ============  ============
figure                      placement     global route
==========================  ============  ============
WNS                         -55.2 ps      -88.3 ps
TNS                         -8.3 ns       -42.9 ns
hold (ideal clocks)         -11.3 ps      -11.2 ps
cells                       81,420        n/a
cell area                   12,212 um2    n/a
utilization                 59.1%         n/a
density around u_regroup    57.0%         56.0%
==========================  ============  ============
