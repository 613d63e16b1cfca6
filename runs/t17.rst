Runs t17 to t19: scan chain ends and the issue flags
====================================================

Run t16's list of failing ends held, after the dispatch logic, the far
slices' ``scan_out`` paths (-146.9 ps at ``scan_out[114]``) and
``u_regs.issue_seen`` behind slice 3 (-87 ps). The scan budget of 40%
holds in the functional mode too, and slice 3 leaves its ``scan_out`` pin
174 ps after the clock, 550 um from the west edge::

    u_slice3/scan_out[18] (vrf_slice)             174.29 v
    repeater18917 .. repeater18911 (7 x BUFx12f)  626.30 v
    scan_out[114] (out)                           629.88 v   required 483.00

In run t17 each slice chain ends on the top's ``clk`` flop nearest its
``scan_out`` pin, chosen by the stitch step after the first placement
(0.6 to 1.7 um from the pin). The slice's output then has a full cycle to
that flop's scan input. Run t17 also cuts the path from the slices'
``rst_n`` through ``opnd_valid``: a clocked edge of the slice reset is a
release, and a release finds the output register's valid bit low, which
``vrf_operand_out`` asserts.

Run t17 left the top's own chains of the east strips (``scan_out[149]`` to
``[158]``, up to -115.8 ps) and their first flops (``scan_in[158]`` into
``u_scatter``, -51.1 ps), so from run t18 on every top chain also starts
and ends on the flops of its domain nearest its pins. The slices'
``scan_in`` pins stay on the top's ports, because the equivalence check of
the top compares the slices at their pins; their paths (up to -43.0 ps on
``u_slice3/scan_in[20]``) stay. Run t18 also has the third reset stage
(commit 710928f).

Run t18 fenced the issue flags over their ``opnd_ready`` pins, but their
gates stayed in the west column's region, and the flag of slice 3 fell to
-283.3 ps. Run t19 moves the gates into the flag's region, and the flag
meets within 11 ps.

==========================  ============  ============  ============  ============
figure                      t16           t17           t18           t19
==========================  ============  ============  ============  ============
placed WNS                  -159.8 ps     -132.4 ps     -283.3 ps     -148.8 ps
placed TNS                  -15.2 ns      -12.8 ns      -18.0 ns      -17.2 ns
worst ``scan_out``          -146.9 ps     -115.8 ps     met           met
``u_regs.issue_seen[3]``    -87.1 ps      -87.1 ps      -283.3 ps     -11.0 ps
cells (placed)              77,655        78,086        n/a           78,414
==========================  ============  ============  ============  ============

The worst ends of run t19 are all in the dispatch logic (-148.8 ps on
``issue_q``, ``hit_top`` and the ready bits), then the stack macros' read
address and enable behind the action cycle (-116.6 ps), the op masks of
slices 2 and 3 (-98.7 ps) and ``u_scatter.load_send[3]`` (-76.9 ps).
Placement noise between runs of equal dispatch logic is about 20 ps.

At global route (run t19) the op masks of slices 0 and 1 fall to
-412.9 ps: one repeater segment of 160 um routes a detour of some 400 um
(73.7 fF) around the corner of the west column and the north band at
(46, 266) um, where the congestion report lists every overflowing edge.
No gcell edge is short of free tracks.

The shift bench passes on run t19's placed top (160 of 160 chains, each
slice chain one flop longer than in the slice), as do the floorplan and
scan check (after its chain trace was let through 64 buffers, as a chain
now passes a string of 14) and the layout checks. The top's netlist at
global route is proven equal to the RTL (31 s).
