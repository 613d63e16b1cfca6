Run t11: the op's pc compared straight from the port
=====================================================

Run t9's paths start at ``op_data`` (380 ps into the cycle) and pass the
probe's pc multiplexer, which chose between the incoming op and the op
waiting in the dispatch register, before the 30-bit compares with every
warp's top and lower rows. The multiplexer, its inverter and buffer took
about 110 ps of the 467 ps left. No op transfers while one waits, so the
two never need the same compare: the incoming op is now compared straight
from the port, and the waiting op has a compare of its own behind a one-hot
select of its warp's rows, all from registers. The bench passes at both
levels' RTL on commit 3a7e498 (sign-off bench, 14 of 14 items at the top).

Run on the slice of run s15 (placement only)::

    setup wns -104.4 ps, tns -11506.7 ps                   (placement)

==========================  ============  ============
figure                      t9            t11
==========================  ============  ============
placed WNS                  -114.1 ps     -104.4 ps
placed TNS                  -14.9 ns      -11.5 ns
cells (placed)              79,291        80,138
==========================  ============  ============

The worst ends moved to slice 3's far ``scan_out`` pins (-104 ps, 46
ends), ``u_regs.issue_seen`` behind slice 3's ``opnd_valid`` (-92 ps, the
slice's reset-to-valid arc of 317 ps and 400 um of wire to the west column),
the ready bits (-90 ps) and the registered probe results (-82 to -84 ps).
