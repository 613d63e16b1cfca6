Run r12: flat timing of runs r8 and r9
======================================

``make flat-timing`` timed the routed top of run r9 with its four slices
by run r8's netlist and extracted parasitics, each instance's SPEF by
path, in both modes at SS and FF (commit a1dc555)::

    FLAT TIMING func SS: setup -304.9 ps (TNS -1702.7 ns), hold -154.2 ps, 4 slices by path FAIL
    FLAT TIMING func FF: setup -14.4 ps (TNS -0.0 ns), hold -141.9 ps, 4 slices by path FAIL
    FLAT TIMING shift SS: setup 526.8 ps (TNS 0.0 ns), hold -154.2 ps, 4 slices by path FAIL
    FLAT TIMING shift FF: setup 679.2 ps (TNS 0.0 ns), hold -141.9 ps, 4 slices by path FAIL

The worst setup ends are the regroup window's mask registers in slices 2
and 3, behind the top's ``op_mask`` wires and the slice's own hold buffers
on that input. The worst hold end is a top register behind an input port
(``br_warp`` to ``u_stack.received``, -154.2 ps), as in run r9; the next
are a scan input of the APB registers and the dispatch registers' held op,
whose start points the log does not show.

=========================  ==================  ==================
figure                     r2 and r3           r8 and r9
=========================  ==================  ==================
setup, func, SS            -287.3 ps           -304.9 ps
setup, func, FF            -70.9 ps            -14.4 ps
hold, func, SS             -26.4 ps            -154.2 ps
hold, func, FF             -33.2 ps            -141.9 ps
=========================  ==================  ==================

Both layouts carry router violations (runs r8 and r9), so the extracted
wires of the top are those of an unfinished route.
