Run s8: lower density, lane map near the scheduler
==================================================

Run s7 with a target density of 0.56 and the lane map held, for global
placement, in the upper 60 um of channels 1 and 2. The density around the
scheduler fell under the bar and placement met timing, but the routed lane
map paths did not improve: the two channel boxes lie 30 um apart across two
macro stacks, and the map logic, some 22 cells deep, now runs between them::

    density around u_regroup.*: 58.1% in 105.1 x 37.8 um at (9.6 234.5)
    setup wns 8.5 ps, tns 0.0 ps                           (placement)
    1   25.33  127.32   61.41  512.52 v rebuffer29957/Y (BUFx2_ASAP7_75t_L)
    1    3.31   33.51  124.24  636.76 v u_lane_map._08892_/Y (AO33x2_ASAP7_75t_L)
    setup wns -77.9 ps, tns -16957.1 ps                    (global route)

The project's floorplan check also failed on utilization: 62.3% against its
limit of 62%, because the core had been sized at 56% for the synthesized
cells, before the scan flops (each 0.073 um2 larger) and the taps. The lane
map region was dropped, and the core resized with the scan flops counted
(run s9).

==========================  ============  ============
figure                      s7            s8
==========================  ============  ============
placed WNS                  +3.3 ps       +8.5 ps
routed WNS                  -72.6 ps      -77.9 ps
routed TNS                  -15.9 ns      -17.0 ns
density around u_regroup    61.7%         58.1%
north centre, M4 / M2       82.2 / 94.6%  94.7 / 92.1%
south centre, M4            74.8%         82.7%
==========================  ============  ============
