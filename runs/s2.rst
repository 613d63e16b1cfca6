Run s2: regions and timing repair
=================================

Run s1's netlist and floorplan, placed twice: once as before, and once with
``repair_timing`` between ``repair_design`` and legalization. Repair reached
-10.9 ps on estimated wires, and legalization took it back to -188 ps::

    final |    2105 |   18339 |     2988 |      0 |  1752 |    +1.3% |  -10.919 | ...
    setup wns -188.3 ps, tns -33375.2 ps

The worst path after legalization ran through buffers lined up at x = 74.5
to 76.7 um, the inner edge of the scheduler's east box. The legalizer keeps
a region's boxes for its own group, whatever the region type, so the buffers
that repair had put on the scheduler's nets inside the boxes were pushed out
to its edge. In run s1, buffers that had joined the group from outside had
been pulled in by up to 109 um.

Regions are therefore kept for global placement only: from run s5 on,
``place.tcl`` removes every region after global placement, before repair and
legalization, and legalization then moves no cell more than about 10 um.

=================================  ==========  ==========
figure                             no repair   repair
=================================  ==========  ==========
WNS before legalization            n/a         -10.9 ps
WNS after legalization             -171.0 ps   -188.3 ps
largest legalization move          40.1 um     42.5 um
=================================  ==========  ==========
