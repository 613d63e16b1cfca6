Run t2: top global route
========================

Run t1's placement, routed globally with timing repair on the routed wires,
as in the slice's ``grt.tcl``. The top does not route::

    6% of the die asks for more than detailed routing can fill, up to 364%
    near (166.4, 296.4) um ... and 18278 gcell edges short of free tracks
    setup wns -312.6 ps, tns -88521.4 ps

The worst places lie along the slices' north edges, where each slice takes
1,411 pins (``wr_``, ``op_``, scan and control) on 124 um, and over the
slices, where the top has M7 alone and keeps every third M7 track free, so
that only about half of M7 is left for signals between the slices' power
straps. Whether the north band, the pin pitch of the slice's north edge or
the M7 reservation gives way is still open; nothing was changed after this
run.

==============  ============
figure          global route
==============  ============
WNS             -312.6 ps
TNS             -88.5 ns
hold (ideal)    -8.2 ps
edges short     18,278
==============  ============
