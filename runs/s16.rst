Run s16: slice ports buffered
=============================

Run s15 with a buffer on every port, placed at its pin after global
placement (``buffer_ports`` in ``place.tcl``). The sign-off's electrical
check wants a buffer on every digital port, and run r1 failed it on 81
unbuffered inputs. The buffers were also meant to take the scan outputs off
the nets of their chains' last flops: eight of the 32 ``scan_out`` pins
were driven from repair buffers of functional nets 45 um south of the pin,
and the top's far scan paths start there.

Placement and global route are as before within the placement's noise::

    setup wns 13.1 ps, tns 0.0 ps                          (placement)
    loop u_regroup.pending*: worst slack 267.4 ps          (placement)
    setup wns -38.8 ps, tns -5065.4 ps                     (global route)
    35% of the die asks for more than detailed routing can fill, up to 188%
    near (69.5, 61.6) um ... and 2615 gcell edges short of free tracks

The scan outputs did not gain. The port buffer sits at the pin, but the
chain's last flop still sits where its logic pulls it, and slice 3's
``scan_out[18]`` left the slice 174 ps after the clock in the top's view
(139 ps in run s15). Ending each chain on a flop near its pin is still to
be done.

==========================  ============  ============
figure                      s15           s16
==========================  ============  ============
placed WNS                  +16.4 ps      +13.1 ps
routed WNS                  -33.2 ps      -38.8 ps
routed TNS                  -10.8 ns      -5.1 ns
select loop (placed)        275.8 ps      267.4 ps
edges short of tracks       2,977         2,615
density around u_regroup    59.1%         59.0%
cells (placed)              77,442        80,869
cell area (placed)          11,865 um2    12,112 um2
==========================  ============  ============

Cells in this table count the port buffers (about 3,400). Not checked at
placement: hold with a clock tree and the shift mode. Run r2 carries this
placement through the clock tree and routing.
