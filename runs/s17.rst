Run s17: supply grid over the south band
========================================

Run s16 with two changes to the slice's supply grid (``pdn.tcl``). Over
the south band the M6 straps stand at 10.8 um instead of 5.4 um, and from
the macro row up at 5.4 um as before. The M3 and M4 pieces of the rail vias
(M2 to M5) are placed on the routing tracks (``-ongrid {M3 M4}``).

Cause
-----

The macros obstruct M1 to M4 only, so the router may use M5 and M6 over
the stacks, and it does so (about 1,000 routes over the central stacks on
M6). The read crossbars are laid out as rows of 2,048 column bits, each
reaching all 16 lane pairs, so every vertical cut through the south band
carries about 2,000 crossbar routes and 600 others, whatever the pin
order. In run s16 that was 2,425 to 2,734 horizontal routes per cut against
about 2,550 tracks after the adjustment, and the short edges sat at the
M5 strap columns. There the rail vias leave M4 pieces off the track grid,
each of which blocks two M4 tracks. The M6 straps, which are the slice's
pins, take about 16% of the M6 tracks.

Removing shapes from the run s16 placement and routing again, without
timing repair, showed the share of each (gcell edges short of free
tracks):

======================================================  ===========
grid on the run s16 placement                           edges short
======================================================  ===========
as built                                                2,611
rail vias on the tracks                                 1,737
rail vias on the tracks, M6 at 10.8 um over the band    89
rail vias on the tracks, M6 at 10.8 um everywhere       68
no rail vias in the band                                62
no supply grid at all                                   0
layer adjustment 0.1 (0.3)                              2,114 (3,035)
======================================================  ===========

Results
-------

``make grt-slice`` from the floorplan on::

    setup wns 14.4 ps, tns 0.0 ps                          (placement)
    loop u_regroup.pending*: worst slack 275.8 ps          (placement)
    33% of the die ... up to 156% near (61.6, 53.6) um ... 72 gcell edges short   (first pass)
    34% of the die ... up to 159% near (62.7, 38.8) um ... 113 gcell edges short  (after repair)
    setup wns -108.7 ps, tns -11402.3 ps                   (global route)

======================  ============  ============  ============
figure                  s16           s17           s18
======================  ============  ============  ============
placed WNS              +13.1 ps      +14.4 ps      +15.6 ps
routed WNS              -38.8 ps      -108.7 ps     -38.0 ps
select loop (placed)    267.4 ps      275.8 ps      320.1 ps
edges short, repaired   2,615         113           8,120
worst demand            188%          159%          194%
cells (placed)          80,869        81,038        81,308
======================  ============  ============  ============

Run s18 was run s17 with the south band 4.8 um taller (66.24 um). It was
worse, with the short edges along the top of the band below the central
stacks, and it was not kept. Raising the router's rounds to 100 gave the
figures of run s17 again.

The repair on routed wires reached -34.8 ps before the touched nets were
routed again, and the detours of that second pass cost the rest. The
floorplan and layout checks pass on the placed DEF. Not checked: the static
IR drop of the thinner M6 grid over the band, and detailed routing, which
was not run with edges still short.
