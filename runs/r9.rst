Run r9: the top through the tree, routing and GDS on the routed slice
=====================================================================

Run t29's top was carried through the clock tree, routing and the GDS by
``make final-top`` on the timing views of run r8's routed slice, written
one corner a session (commit 9c754f3).

The tree clocks the slice pins ahead of the top's registers by the slices'
own insertion delay, as planned::

    slow: 15602 registers at 590.4 to 606.5 ps, mean 599.0; 8 macro clock pins at 223.4 to 607.2 ps; macros lead by 181.2 ps

After the tree, setup reads -284.5 ps on the slice 3 ``scan_in`` pins and
hold -82.4 ps at FF on input ports (``br_warp`` to ``u_stack.received``,
``wb_data`` to ``u_scatter``). The ports count from the mean arrival, which
at FF is read through the early derate (349 ps), while late registers are
captured through the late one (404 to 414 ps).

Global route then spread the registers' arrivals from 16 ps to 112 ps::

    slow: 15602 registers at 658.6 to 770.3 ps, mean 722.2; macros lead by 211.2 ps

and hold repair found 14,320 and then 16,537 failing ends and put in
19,208 buffers in its last round (27,288 in the route stage, after 12,472
in the tree stage). Global route then asked up to 3,589% of the tracks near
(197.2, 6.8) um, in the south strip between the slices' ``opnd_`` pins and
their ports, with 210,874 gcell edges short of free tracks (none in run
t29); where the buffers stand was not counted. Detailed
routing began with 6,774,315 violations, ended after its first round with
923,921, and the GDS was written from that.

=================================  ===============  ===============
figure                             t29, placed      r9
=================================  ===============  ===============
setup WNS                          -40.1 ps         -467.9 ps (global route)
setup TNS                          -0.34 ns         -509.5 ns
hold, worst                        8.3 ps (ideal)   -102.6 ps
cells                              80,831           113,859
gcell edges short                  0                210,874
router violations                  n/a              923,921
=================================  ===============  ===============

The cause to mend first is the tree at global route: the registers'
spread grows sevenfold between the tree and global route (at the slice,
run r8, from 11 ps to 46 ps), and every input and output port pays for it
in hold buffers. Not judged in this run: sign-off, which run r11 takes up
in part.
