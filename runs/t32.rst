Run t32: the top on run s27's slice, with the floorplan changes
===============================================================

``make final-top`` on commit 465eea3, with run s27's routed slice and its
views, rebuilt the top with the changes of commits c4e0326 to 11110c6: no
via on a stack macro pin (the slice's V4 strips), each slice's scan ports
on the north edge above the slice pins they meet, the load-return pins
spread over the middle slices' span in the order of their lane pairs,
buffer trees for ``scan_en`` and ``test_mode``, and M5 straps of their own
over the stack macros.

=====================  ==================  ==================
figure                 run r21             run t32
=====================  ==================  ==================
placed WNS             -61.5 ps            +3.8 ps
after the tree         -166.7 ps           -92.1 ps
global route, hold     -304.9, -130.6 ps   -199.6, -64.6 ps
router violations      2,160               854
  at stack macro pins  853                 0
=====================  ==================  ==================

All 854 violations left are on the supply nets, on M7 and V7 (end-of-line
keep-out 488, end-of-line spacing 244, cut spacing 122), over the north
and south ends of the four slices (y 0 to 50 and 250 to 300 um), where the
top's M7 straps over the slices meet their ends. No signal net has one.
The router took 24 rounds.

Flat timing (``make flat-timing``) on this layout::

    FLAT TIMING func SS: setup -156.9 ps (TNS -51.5 ns), hold -42.9 ps, 4 slices by path FAIL
    FLAT TIMING func FF: setup 47.6 ps (TNS 0.0 ns), hold -31.2 ps, 4 slices by path FAIL
    FLAT TIMING shift SS: setup 533.6 ps (TNS 0.0 ns), hold -42.9 ps, 4 slices by path FAIL
    FLAT TIMING shift FF: setup 681.3 ps (TNS 0.0 ns), hold -31.2 ps, 4 slices by path FAIL
    R9 FAR-SLICE DISPATCH func SS: -96.3 ps through the op_ inputs of u_slice3, from u_stack.g_probe[3].top_hit_q[2]$_DFF_P_/QN FAIL

against -303.0 ps, -96.6 ps of hold and -162.0 ps on the R9 path in run
r22. The scan path from the west edge is gone from the worst list.

On global routes the worst paths start at north inputs into the load
scatter, whose registers the tree clocks up to 237 ps ahead of the mean
(596 ps at SS, registers between 544 and 632 ps): a result gate's enable
behind ``wb_valid`` (-199.6 ps) and ``ld_warp`` into ``load_send``
through two delay cells used as its port buffer (-151.1 ps).

Trials t33 and t34 (not taken)
------------------------------

Run t33 kept the DC clock gates out and gave ``ld_warp`` a plain port
buffer; run t34 added an RTL change in which the load scatter's input
registers load whenever their port is ready, so that their clock gates
open on registers alone (the top's bench passed 14 of 14 on it). Run t34
reached -19.9 ps after the tree but -203.6 ps at global route, now on
``ld_data`` into the load registers behind their delay-cell port buffers,
with a hold of -161.7 ps, and the same 854 supply violations. It was not
taken; the change is kept apart from the committed RTL.
