Run t8: repeaters on the dispatch buses
=======================================

Run t7 on the same RTL (commit 2956303), with two changes to placement:

* The ``op_`` buses from the dispatch registers in the west column to the
  slices' north edges get the repeaters of the slices' chains (a BUFx12f at
  each end and one every 120 um between, held from repair). The flow takes
  the buffers off each net from a slice pin back to the first cell that is
  not a buffer, and that cell keeps its other loads. 772 nets took 2,942
  repeaters in place of 2,632 buffers.
* Repair goes on past the ends that it cannot mend
  (``set_opt_config -close_reachable 1``) and prices area low
  (``-area_per_period 10``), as the router suggested, since the top has
  three times its cells' area free::

      RSZ-9945 The repair goes by the worst end, so some of the 382 ends that
      miss may be within reach. set_opt_config -close_reachable 1 ...

This was the flow of commit 7126492, run by ``make ci``. The top routes
with no gcell edge short of tracks, and the north band's busiest cuts use
72% of their M4 tracks::

    151 gcell edges exceed the adjusted capacity by 153 tracks; all have
    free tracks.

    cut      layer    routes   tracks    usage
    channel0 M4          768     1086    70.8%
    channel1 M4          778     1086    71.7%
    centre   M4          699     1086    64.3%

The E0 to E1 path to slice 3 went from -98.9 to +29.3 ps on ``op_data``.
The worst slack is worse than in run t7 (-143.9 ps against -120.7 ps), but
on the same paths, which are logic from the ``op_`` ports that placement
does not move:

=====================================  =====  ==========  ================================
endpoints (placement, worst 60)        count  worst (ps)  cause
=====================================  =====  ==========  ================================
``u_dispatch`` ``held_active_mask``    29     -106        ``op_data`` at 380 ps, then 12
                                                          cells with a fanout of 33
``u_dispatch`` ``g_warp[].ready``      26     -144        ``op_data`` at 380 ps, then 18
                                                          cells
``scan_out`` of slice 3's far chains   3      -99         600 um to the west edge (run t7)
``issue_q``, ``hit_below``             2      -96         as ``ready``
=====================================  =====  ==========  ================================

Below them, ``u_slice3/op_mask`` misses by up to 78 ps: the mask is chosen
behind the dispatch register through a select with a fanout of 33, 213 ps
before the repeated wire starts.

Tried on the same netlist and dropped: the full choice of buffers in repair
(``-disable_buffer_pruning 1``: -110.9 ps placed, -128.7 ps routed, TNS
-19.2 and -14.5 ns) and no BUFx2 or BUFx3 at all (-135.4 ps placed), neither
clearly better than the flow without them.

==============  ============  ============
figure          t7            t8
==============  ============  ============
placed WNS      -120.7 ps     -143.9 ps
routed WNS      -130.5 ps     -149.5 ps
placed TNS      -19.1 ns      -18.3 ns
routed TNS      -20.5 ns      -18.2 ns
hold (ideal)    10.8 ps       10.9 ps
edges short     0             0
cells           79,250        79,396
cell area       12,007 um2    12,312 um2
==============  ============  ============

Not checked: hold with a clock tree, the shift mode, detailed routing, and
flat timing across the slices.
