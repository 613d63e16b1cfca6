Run t9: top on the slice of run s15
===================================

The flow as committed, run by ``make ci`` on commit 95f1483: run t8's top
on the views of run s15's slice. The slice's pins are where they were, but
its timing views changed, and the top placed differently.

Placement is the best of the runs on this RTL, and the top still routes
with no gcell edge short of tracks. The global route, however, crowds the
north-west corner, where the dispatch buses and the slices' chains leave
the west column (1,792 edges over the adjusted capacity, against 151 in
run t8), and the held repeaters of ``op_mask`` to slices 1 and 2 are
routed round it::

    setup wns -114.1 ps, tns -14857.0 ps                   (placement)
    1792 gcell edges exceed the adjusted capacity by 1962 tracks; all have
    free tracks.
    u_slice1/op_mask[27] (vrf_slice)      518.66  788.50 -269.84 (VIOLATED)

Freeing the repeaters for the repair on routed wires was tried on this run
and made it worse (-375.6 ps), so they stay held. Run t10 gave dispatch a
region of its own at the top of the west column, over the stack's, so that
the buses would leave the column without crossing the stack. The boundary
between the two became the worst place on the die, with the stack's masks
and the probe crossing it in a 45 um wide column, and the run was dropped::

    9% of the die asks for more than detailed routing can fill, up to 1386%
    near (46.7, 251.9) um ... and 95949 gcell edges short of free tracks

=====================================  =====  ==========
endpoints (placement, worst 60)        count  worst (ps)
=====================================  =====  ==========
``u_dispatch`` ``g_warp[].ready``      30     -114
``u_dispatch`` ``held_active_mask``    14     -102
``scan_out`` of slice 3's far chains   8      -104
``u_slice3/op_mask``                   4      -88
``issue_q``, ``hit_below``             3      -92
``opnd_valid``                         1      -90
=====================================  =====  ==========

==============  ============  ============
figure          t8            t9
==============  ============  ============
slice run       s12           s15
placed WNS      -143.9 ps     -114.1 ps
routed WNS      -149.5 ps     -269.8 ps
placed TNS      -18.3 ns      -14.9 ns
routed TNS      -18.2 ns      -18.3 ns
hold (ideal)    10.9 ps       10.9 ps
edges short     0             0
over adjusted   151           1,792
cells           79,396        79,291
cell area       12,312 um2    12,344 um2
==============  ============  ============

Not checked: hold with a clock tree, the shift mode, detailed routing, and
flat timing across the slices.
