Run s15: the lane map's route logic in the lane pair regions
============================================================

Run s12 with the lane map no longer kept out of the lane pair regions. The
split lane map computes each lane pair's one-hot source column
(``route``) from shared registers in the cycle of the macro read, and that
logic feeds one pair's crossbar selects alone. Kept out of the regions, it
sat at the mouth of the central channel, and 256 selects of up to 128 loads
each spread from there over the whole south band. In the regions, only the
shared registers' outputs cross the band. The regions took 161 more cells.

Global route still leaves the south band short, but by half as many gcell
edges, and the routed slack improves::

    setup wns 16.4 ps, tns 0.0 ps                          (placement)
    loop u_regroup.pending*: worst slack 275.8 ps          (placement)
    setup wns -33.2 ps, tns -10766.7 ps                    (global route)
    35% of the die asks for more than detailed routing can fill, up to 184%
    near (70.7, 61.6) um ... and 2977 gcell edges short of free tracks

==========================  ============  ============
figure                      s12           s15
==========================  ============  ============
placed WNS                  +17.2 ps      +16.4 ps
routed WNS                  -47.8 ps      -33.2 ps
routed TNS                  -3.7 ns       -10.8 ns
select loop (placed)        312.4 ps      275.8 ps
edges short of tracks       5,657         2,977
density around u_regroup    58.7%         59.1%
cells (placed)              77,107        77,442
cell area (placed)          11,829 um2    11,865 um2
==========================  ============  ============

The edges short remain, all at the top of the south band near the centre,
where the column data of the two central channels meet the crossbars of the
middle lane pairs. The density around the scheduler is 0.9 points under
the check's limit. Not checked: hold with a clock tree, the shift mode and
detailed routing.
