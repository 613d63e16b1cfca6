Run s6: scheduler strip and timing repair
=========================================

No channel regions. The regroup scheduler was fenced, for global placement
only, into a 38 um strip across the north band 3 um below its edge, so that
the write crossbar and the write registers take the band below it, above the
channels, and cross the centre line there. Placement ran ``repair_timing``
after ``repair_design``.

Placement met the judging bar, and global route had no gcell edge short of
free tracks, but the scheduler's surroundings were too dense and timing fell
apart on routed wires::

    density around u_regroup.*: 62.7% in 106.8 x 32.4 um at (9.4 240.2)
    setup wns -27.9 ps, tns -1937.7 ps                      (placement)
    setup wns -192.0 ps, tns -150507.8 ps                   (global route)

The worst routed paths run from ``u_bank_array.b_parity`` through the parity
swap and the read crossbar, where x1 and x2 cells drive 20 to 27 fF of routed
wire. For run s7 the strip grew to 44 um, and ``grt.tcl`` repairs timing on
the routed wires and routes the touched nets again.

======================  ===========  ============
figure                  placement    global route
======================  ===========  ============
WNS                     -27.9 ps     -192.0 ps
TNS                     -1.9 ns      -150.5 ns
hold (ideal clocks)     -11.4 ps     -11.3 ps
south centre, M4        n/a          86.0%
north centre, M2        n/a          87.0%
======================  ===========  ============
