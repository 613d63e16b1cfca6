Run t7: repeaters on the slices' chains
=======================================

The floorplan check traces each of the block's 160 chains from its
``scan_in`` port through buffers and the slice to its ``scan_out`` port,
and follows at most 16 cells. The slices' chains have their ports on the
west edge, as the check's targets require, so slice 3's chains run about
500 um to the slice and as far back. On the flow of run t6, with the RTL of
b8b5522, 15 of them broke the trace: timing-driven placement and repair had
strung 5 or 6 BUFx3 on the way in and 9 or 10 on the way out. The same
strings were slow, at about 0.95 ps/um::

    chain from scan_in[97] breaks after 0 flops at start scan_in[97] with 0 next stops
    MISS 15 chains do not reach a scan output
    scan_out[109] (output)                483.00  633.10 -150.10 (VIOLATED)

Holding the nets from repair after ``repair_design`` changed nothing, since
the buffers were already there. The flow now takes the buffers off these
nets after global placement and puts in its own: a BUFx12f at each end,
which keeps the slice's weak scan output and the port off the long wire,
and one every 120 um between, all held from repair. A first try with BUFx6f
every 100 um and none at the ends gave:

============================  ============  ============
figure (RTL b8b5522)          repair        repeaters
============================  ============  ============
cells in the longest trace    16            13
``scan_out[97]``              -129.9 ps     -29.4 ps
``scan_out[109]``             -150.1 ps     -54.2 ps
``u_slice3/scan_in[1]``       +7.7 ps       +108.4 ps
============================  ============  ============

The run proper is on the RTL of commit 2956303, the first top run on it.
The longest trace is 15 cells, the check passes and the top routes::

    scan: 160 chains, 15213 of 15213 scan flops on them, longest 489
    FLOORPLAN CHECK PASS
    44 gcell edges exceed the adjusted capacity by 45 tracks; all have
    free tracks.

The farthest chain still misses. Slice 3's chain 31 leaves the slice at
x = 630 um, 108 ps after the clock, and seven repeated stages of 72 ps
bring it to the west edge at 582 ps, against the 483 ps that the block's
40% output budget leaves. Evenly repeated wire in ASAP7 runs at about
0.6 ps/um at best, so from the west edge this budget cannot be met; from
the north edge above the slice, where the integration notes put these
ports, it can.

The worst paths are now dispatch logic from the ``op_`` ports (up to
-121 ps, 18 cells after an input that arrives at 380 ps) and the E0 to E1
wires to slice 3 (-99 ps), whose repair buffers are BUFx3 at about
0.95 ps/um. Run t8 repeats those as well.

==============  ============  ============
figure          t6            t7
==============  ============  ============
RTL             b8b5522       2956303
placed WNS      -488.2 ps     -120.7 ps
routed WNS      -368.9 ps     -130.5 ps
placed TNS      -81.7 ns      -19.1 ns
routed TNS      -79.7 ns      -20.5 ns
edges short     0             0
cells           73,777        79,250
==============  ============  ============
