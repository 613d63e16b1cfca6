Run t35: the top on run s28's slice
===================================

``make final-top extract-top`` and ``make flat-timing`` on commit 1e7e4d4,
with run s28's routed slice and its views (each corner written in a
session of its own), rebuilt the top from synthesis with the top's flow
unchanged since run t32.

=====================  ==================  ==================
figure                 run t32             run t35
=====================  ==================  ==================
placed WNS             +3.8 ps             -5.9 ps
after the tree         -92.1 ps            -71.9 ps
global route, hold     -199.6, -64.6 ps    -215.0, -112.2 ps
register clock at SS   544 to 632 ps       560 to 716 ps
router violations      854                 854
=====================  ==================  ==================

The 854 router violations are the same as in run t32: all on the VDD and
VSS M7 straps and V7 cuts (end-of-line keep-out 488, end-of-line spacing
244, cut spacing 122), in the bands y 0 to 20 um and 280 to 300 um (the
cuts read lie at y 6.44 to 6.49 um), which is where the top's own M7 straps
(2.304 um pitch) meet the denser M7 straps of the slices' grid (1.152 um
pitch) at the slices' south and north edges. No signal net has one.

Flat timing of the two routed levels::

    FLAT TIMING func SS: setup -224.5 ps (TNS -85.3 ns), hold -68.7 ps, 4 slices by path FAIL
    FLAT TIMING func FF: setup 39.7 ps (TNS 0.0 ns), hold -54.8 ps, 4 slices by path FAIL
    FLAT TIMING shift SS: setup 508.7 ps (TNS 0.0 ns), hold -68.7 ps, 4 slices by path FAIL
    FLAT TIMING shift FF: setup 669.6 ps (TNS 0.0 ns), hold -54.8 ps, 4 slices by path FAIL
    R9 FAR-SLICE DISPATCH func SS: -101.6 ps through the op_ inputs of u_slice3, from u_stack.g_probe[3].top_hit_q[6]$_DFF_P_/QN FAIL

The top is worse than in run t32: its tree is longer (mean 640 ps at SS
against 596), and the worst ends at global route are again the load
scatter's ready registers behind the north inputs (``ld_ready_q``
-215.0 ps, ``wb_ready_q`` -207.3 ps). The R9 path reads -101.6 ps against
-96.3 ps. Nothing in the top's flow was changed for this run, so the
top's open items stay as run t32 left them.
