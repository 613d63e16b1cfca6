Run s1: first slice flow
========================

The first pass of the whole slice flow, from synthesis to global route, on
the slice RTL as it stood in the working tree before it was committed. The
floorplan had the macro stacks and pins of the plan and the regroup
scheduler fenced into two boxes on either side of the north band's centre.
Placement was timing-driven with ``repair_design`` and no further timing
repair.

Placement closed at -242 ps. The worst paths run from the scheduler's
``iss_col_warp`` registers through the lane map, which the placer had put
in the macro channels, with single-strength inverters driving 14 fF of wire::

    4   13.86  180.08  128.15  202.82 ^ rebuffer1097/Y (INVx1_ASAP7_75t_L)
    2   14.11  139.62   96.44  866.51 v u_lane_map._09773_/Y (INVx1_ASAP7_75t_L)
                               -242.22   slack (VIOLATED)

Global route found 43% of the die asking for more than detailed routing can
fill. Along the centre line the south band carried 5,433 route pieces of
3,057 nets against 4,716 tracks::

    band     layer    routes   tracks    usage
    south    M6          939     1181    79.5%
    south    M4         1865     1575   118.4%
    south    M2         2586     1960   131.9%

The picture by module showed why: the read crossbars sat in one block in the
west half of the south band, so every column bus and the select nets of the
and-or terms crossed the centre, many of them several times. The crossbars
were given lane pair regions in run s3.

==============  ============  ============
figure          placement     global route
==============  ============  ============
WNS             -242.2 ps     -397.5 ps
TNS             -71.4 ns      -123.0 ns
cells           78,986        78,986
==============  ============  ============
