Runs
====

Each run of the flow that decided something has a record here. Slice runs
are named ``s`` and a number, top runs ``t`` and a number. Every figure is at SS with the functional
constraints: scan flops and clock gates in place, 5% on-chip variation,
25 ps of setup uncertainty, and ideal clocks, so hold is only indicative.
Slack is given at placement and, after a slash, at global route, which
repairs timing on the routed wires from run s7 on. Overflow is the router's
share of the die asking for more than detailed routing can fill (the
adjusted capacity), and the number of gcell edges short of free tracks.
Cells and cell area are counted after placement, taps excluded, macros
(8,989 um2 in a slice) and slices apart.

Runs s1 to s3 used the slice RTL of the working tree before commit 71b274e.
From s4 to s11 and from t3 to t6 the RTL is that of commit b8b5522 or its
equal, and from s12 and t7 on that of commit 2956303, with the lane map
split over two cycles and the dispatch registering the active mask with the
op. Runs s10 on have the 2:1 outline. Runs s15 and t9 are the flow as
committed. Runs t18, t19, t21 and t22 have the reset synchronizer's third
stage (commit 710928f). Run t20 is an RTL experiment on run t16's RTL that
was not taken. Run t23 has the dispatch RTL of commit a530374. Runs s20 and
s21 have taller slices on run s19's netlist, and s21's outline is kept;
runs t27 and r8 on are built on it. Runs t47 to t50 have the top's RTL of
commit 71a6b72, and runs t51 and t53 the top's clock gates of commit
7a87680; run t53 is run t51's route through the repair stage of commit
d53848e.

=====  ============  =================  ==================  ========  ===============  =======  ==========
run    stage         WNS (ps)           TNS (ns)            hold      overflow         cells    area (um2)
=====  ============  =================  ==================  ========  ===============  =======  ==========
s1     global route  -242.2 / -397.5    -71.4 / -123.0      -11.3     43%, 0 edges     78,986   11,919
s2     placement     -171.0             n/a                 -11.2     not routed       79,061   11,908
s3     global route  -133.7 / -272.4    -58.9 / -201.5      -11.4     39%, 3 edges     80,186   12,007
s4     global route  -597.6 / n/a       -611.4 / n/a        -11.2     85%, 93,591      87,436   12,646
s5     global route  -126.5 / -499.4    -52.3 / -1,452.3    -11.2     83%, 87,349      87,227   12,635
s6     global route  -27.9 / -192.0     -1.9 / -150.5       -11.4     42%, 0 edges     80,915   12,161
s7     global route  +3.3 / -72.6       0 / -15.9           -11.4     45%, 0 edges     81,205   12,212
s8     global route  +8.5 / -77.9       0 / -17.0           -11.4     47%, 3 edges     80,626   12,193
s9     global route  -55.2 / -88.3      -8.3 / -42.9        -11.3     38%, 0 edges     81,420   12,212
s10    global route  -10.5 / -96.2      -0.01 / -34.2       -11.4     41%, 28          81,851   12,276
s11    global route  -47.0 / -106.5     -0.05 / -35.6       -11.4     43%, 10          82,160   12,313
s12    global route  +17.2 / -47.8      0 / -3.7            -11.4     35%, 5,657       77,107   11,829
s13    global route  +17.0 / -105.5     0 / -22.7           -11.4     38%, 7,613       77,769   11,861
s14    global route  +11.0 / -40.9      0 / -6.6            -11.3     32%, 19,911      76,798   11,810
s15    global route  +16.4 / -33.2      0 / -10.8           -11.3     35%, 2,977       77,442   11,865
s16    global route  +13.1 / -38.8      0 / -5.1            7.2       35%, 2,615       80,869   12,112
s17    global route  +14.4 / -108.7     0 / -11.4           7.2       34%, 113         81,038   12,126
s18    global route  +15.6 / -38.0      0 / -5.7            7.4       36%, 8,120       81,308   12,135
s19    global route  +17.3 / -51.9      0 / -3.8            7.4       34%, 4,676       80,177   12,032
s20    global route  +11.7 / -98.9      0 / -4.5            7.2       30%, 0 edges     80,496   12,072
s21    global route  +8.1 / +7.1        0 / 0               7.4       0 edges          80,551   12,071
s22    route         -56.1 / -256.3     -14.9 / -37.2       8.2       not read         79,877   11,988
s23    route         -42.0 / -171.6     -4.5 / -72.2        6.2       not read         80,073   12,017
s24    route         -30.0 / -203.5     -4.5 / -10.6        6.4       not read         80,069   12,017
s25    route, GDS    +12.6 / -35.4      0 / -10.1           8.3       1,742 edges      84,436   12,687
s26    route, GDS    +12.8 / -28.0      0 / -6.3            8.5       185 edges        84,469   12,689
s27    route, GDS    +13.1 / -32.0      0 / -11.3           6.5       886 edges        84,323   12,672
s28    route, GDS    +15.9 / -11.7      0 / -0.05           8.7       6,414 edges      86,865   13,048
s29    global route  +15.9 / -45.9      0 / -9.9            6.1       not read         86,865   13,048
s30    global route  +5.2 / -210.7      0 / -240.0          -11.4     not read         85,346   12,730
s31    global route  +5.2 / -106.3      0 / -54.4           6.0       not read         85,346   12,730
t1     placement     -227.5             -44.6               -8.3      not routed       57,704   9,956
t2     global route  -227.5 / -312.6    -44.6 / -88.5       -8.2      6%, 18,278       57,704   9,956
t3     placement     -740.4             -809.0              8.8       16%, 194,329     84,257   12,084
t4     global route  -368.2 / -288.4    -67.1 / -93.1       10.9      7%, 50,876       75,024   11,169
t5     global route  -419.9 / -387.3    -80.9 / -96.1       7.3       3%, 2,294        74,203   11,051
t6     global route  -488.2 / -368.9    -81.7 / -79.7       9.7       0 edges          73,777   10,987
t7     global route  -120.7 / -130.5    -19.1 / -20.5       10.8      0 edges          79,250   12,007
t8     global route  -143.9 / -149.5    -18.3 / -18.2       10.9      0 edges          79,396   12,312
t9     global route  -114.1 / -269.8    -14.9 / -18.3       10.9      0 edges          79,291   12,344
t10    global route  -106.4 / -172.7    -13.9 / -261.9      10.9      9%, 95,949       81,241   12,466
t11    placement     -104.4             -11.5               n/a       not routed       80,138   12,461
t12    global route  -234.3 / -171.5    -21.7 / n/a         n/a       not kept         n/a      n/a
t13    placement     -126.6             -13.8               n/a       not routed       77,917   12,211
t14    global route  -174.8 / -185.6    -19.4 / -17.7       n/a       not kept         n/a      n/a
t15    global route  -159.8 / -201.1    -15.2 / -22.8       n/a       not kept         77,655   12,189
t16    global route  -159.8 / -201.1    -15.2 / -22.8       n/a       0 edges          77,655   12,189
t17    placement     -132.4             -12.8               n/a       not routed       78,086   12,144
t18    placement     -283.3             -18.0               7.4       not routed       n/a      n/a
t19    global route  -148.8 / -412.9    -17.2 / -19.8       7.8       0 edges          78,414   12,191
t20    placement     -146.8             -4.3                n/a       not routed       79,108   n/a
t21    placement     -235.6             -16.4               7.6       not routed       n/a      n/a
t22    placement     -142.4             -9.0                8.0       not routed       78,041   12,201
t23    global route  -253.1 / -420.7    -1.8 / -9.0         8.2       0 edges          80,416   12,567
t24    global route  -329.9 / -167.6    -2.2 / -9.8         8.7       0 edges          80,309   12,603
t25    placement     -455.8             -1.6                n/a       not routed       n/a      n/a
t27    global route  -105.3 / -107.7    -4.1 / -7.3         10.8      0 edges          80,851   12,614
t28    placement     -63.2              -2.1                9.8       not read         80,938   12,596
t29    global route  -40.1 / -111.8     -0.34 / -4.8        8.3       0 edges          80,831   12,604
t30    global route  -49.5 / -229.9     -0.23 / -13.5       8.2       0 edges          80,855   12,612
t31    placement     -37.2              -0.21               8.4       not routed       80,467   12,626
t32    route, GDS    +3.8 / -199.6      0 / -9.8            -64.6     299 edges        86,672   13,271
t33    clock tree    -98.3 / n/a        -0.1 / n/a          n/a       not routed       n/a      n/a
t34    route, GDS    +19.4 / -203.6     0 / -31.1           -161.7    not read         n/a      n/a
t35    route, GDS    -5.9 / -215.0      -0.01 / -63.6       -112.2    316 edges        86,152   13,334
t36    placement     +6.3 (stopped)     0                   n/a       not routed       86,143   13,265
t37    route, GDS    +6.3 / -180.9      0 / -33.0           -93.7     1,080 edges      86,143   13,265
t38    route, GDS    +25.0 / -80.5      0 / -6.0            -82.6     290 edges        80,172   12,649
t39    route, GDS    +21.1 / -227.0     0 / -26.8           -95.3     286 edges        80,691   12,698
t40    route, GDS    +18.4 / -156.2     0 / -18.7           -148.4    252 edges        80,374   12,742
t41    route, GDS    +10.8 / -162.0     0 / -14.2           -105.0    421 edges        80,752   12,753
t42    route         +4.2 / -109.9      0 / -6.1            -87.1     482 edges        80,623   12,750
t43    global route  -2.1 / -308.9      n/a / -145.9        -123.2    not read         87,330   13,465
t44    global route  +5.7 / -363.0      0 / -180.6          -127.2    not read         80,944   12,791
t45    route, GDS    +5.7 / -137.5      0 / -13.3           -76.9     766 edges        80,944   12,791
t47    route, GDS    +7.6 / -134.2      0 / -13.7           -78.7     1,162 edges      80,211   12,795
t48    clock tree    -2.5 / n/a         -0.01 / n/a         n/a       not routed       80,211   12,795
t49    route, GDS    +10.2 / -149.2     0 / -23.2           -70.6     2,929 edges      80,401   12,812
t50    route, GDS    +10.7 / -213.1     0 / -13.9           -105.4    384 edges        80,144   12,762
t51    route, GDS    +18.3 / -83.7      0 / -8.7            -123.2    514 edges        80,418   12,785
t53    repair, GDS   +18.3 / -83.7      0 / -8.7            -123.2    514 edges        80,418   12,785
r2     route, GDS    -39.4 / -49.4      -12.4 / -16.9       0.6       33%, 231 edges   92,259   13,768
r3     route, GDS    -238.1 / -309.4    -46.4 / -59.5       -111.7    0 edges          94,758   14,452
r4     global route  -292.3 / -1,412.1  -48.1 / -385.2      -98.9     38,647 edges     98,385   14,824
r7     route         -63.7 / -136.8     -11.9 / -57.3       0.1       33%, 85 edges    n/a      n/a
r8     route, GDS    -94.3 / -100.9     -45.2 / -99.1       0.7       0 edges          95,453   13,518
r9     route, GDS    -284.5 / -467.9    -27.0 / -509.5      -102.6    210,874 edges    113,859  15,854
r14    route, GDS    -284.5 / -355.2    -27.0 / -121.1      -115.3    1 edge           87,095   13,724
r16    route         n/a / -480.4       n/a                 -34.6     not read         106,606  n/a
r18    route         -121.3 / -379.1    -10.0 / -122.3      -114.5    0 edges          105,608  n/a
r19    route         -111.8 / -303.5    -8.1 / -282.8       -13.8     0 edges          103,566  n/a
r20    clock tree    -301.1             -32.4               n/a       not routed       n/a      n/a
r21    route, GDS    -166.7 / -304.9    -20.7 / -243.0      -130.6    0 edges          95,599   14,746
=====  ============  =================  ==================  ========  ===============  =======  ==========

Runs s22 to s28 are routed: their slack is given placed and at global
route with repair, and each ended detailed routing with no router
violation (the rebuilt slice of commit 6e6a489 had 5,541). Runs s29 to s31
were stopped after global route; s28 and s29 share a placement, as do s30
and s31.

Run t3's overflow is that of its first global route pass; the run was
stopped there. Where no share of the die is given, the router found no
gcell edge short of free tracks and gave none.

Rebuild on a new machine: ``make -j2 flow`` on commit b66ccd7, from an
empty build folder and the committed files alone, ran synthesis to global
route at both levels in 6 min 29 s of wall time (30 min 15 s of user time,
eight router threads a run) and gave the figures of runs s15 and t9 again:
slice placed +16.4 ps, select loop 275.8 ps in hand, global route -33.2 ps
with 2,977 gcell edges short; top placed -114.1 ps, global route -269.8 ps,
no gcell edge short.

A second rebuild, on a replaced machine: ``make -j2 final-top
build/vrf_slice/final.png`` on commit 2bf26b3, from an empty build folder,
ran synthesis to the routed GDS of both levels in 22 minutes of wall time,
eight router threads a run, and gave run r8's slice (5,541 router
violations) and run r14's top again: -284.5 ps after the tree, -355.2 ps
and a worst hold of -115.3 ps at global route, 87,095 cells and 28,003
router violations. Its top is the layout of run r17.

A third rebuild, on another replaced machine: the same command on commit
6e6a489 ran in 70 minutes and gave run r21's figures again at each stage
read (placed -61.5 ps, -166.7 ps after the tree, -304.9 ps and a worst
hold of -130.6 ps at global route, 2,160 router violations). Its top is
the layout of run r22.

Records: `s1 <s1.rst>`_, `s2 <s2.rst>`_, `s3 <s3.rst>`_, `s4 <s4.rst>`_,
`s5 <s5.rst>`_, `s6 <s6.rst>`_, `s7 <s7.rst>`_, `s8 <s8.rst>`_,
`s9 <s9.rst>`_, `s10 <s10.rst>`_ (with s11), `s12 <s12.rst>`_ (with s13
and s14), `s15 <s15.rst>`_, `t1 <t1.rst>`_, `t2 <t2.rst>`_, `t3 <t3.rst>`_,
`t4 <t4.rst>`_, `t5 <t5.rst>`_, `t6 <t6.rst>`_, `t7 <t7.rst>`_,
`t8 <t8.rst>`_, `t9 <t9.rst>`_ (with t10), `s16 <s16.rst>`_, `s17 <s17.rst>`_
(with s18), `t11 <t11.rst>`_,
`t12 <t12.rst>`_ (with t13 to t15), `r1 <r1.rst>`_, `r2 <r2.rst>`_ and
`r3 <r3.rst>`_ (with t16), `t17 <t17.rst>`_ (with t18 and t19), `t20 <t20.rst>`_,
`t21 <t21.rst>`_ (with t22), `r4 <r4.rst>`_, `r5 <r5.rst>`_ (supply grids, with s19 and t24),
`t23 <t23.rst>`_ (with t25), `r6 <r6.rst>`_ (the slice's timing audit),
`r7 <r7.rst>`_, `s20 <s20.rst>`_ (with s21, the taller south band),
`t27 <t27.rst>`_ (with t28 to t31, the top legalized before repair),
`r8 <r8.rst>`_, `r9 <r9.rst>`_, `r10 <r10.rst>`_ (the slice's recorded
sign-off), `r11 <r11.rst>`_ (with r13, the top's timing, IR and
crossings), `r12 <r12.rst>`_ (flat timing), `r14 <r14.rst>`_ (the top's tree evened out at global route),
`r15 <r15.rst>`_ (the top's first whole sign-off, cut off), `r16 <r16.rst>`_ (a wider west column, trial),
`r17 <r17.rst>`_ (the top's whole sign-off on a rebuilt machine, cut off),
`r18 <r18.rst>`_ (with r19 to r21, room in the west column and the north
band), `r22 <r22.rst>`_ (the top's sign-off on run r21's layout, with flat
timing), `s22 <s22.rst>`_ (with s23 to s27, the slice's macro pins, ports,
clock gates and grid), `r23 <r23.rst>`_ (the slice's whole sign-off on run s27's layout),
`t32 <t32.rst>`_ (with t33 and t34, the top's floorplan changes), `s28 <s28.rst>`_ (with s29 to s31, the slice's input
paths and reset outputs), `t35 <t35.rst>`_ (the top on run s28's slice), `r24 <r24.rst>`_ (with r25, the slice's sign-off on run s28's
layout and on its repair), `r26 <r26.rst>`_ (the slice's whole sign-off on the repaired layout, SIGNOFF PASS),
`t37 <t37.rst>`_ (with t36 and t38, the top's M8 straps, its repair on the routed database and its north inputs' delay cells),
`t39 <t39.rst>`_ (with t40 and t41, the top on the mended RTL), `t42 <t42.rst>`_ (with t43 to t46, the top's tree, inputs and repairs on the mended RTL), `t47 <t47.rst>`_ (with t48 to t53, the far slice's dispatch path and the top's clock gates), `ports <ports.rst>`_ (four defects at the
block's ports, their mends and tests), `e3 <e3.rst>`_ (the guard by threads on this machine's base slice),
`e1 <e1.rst>`_ (the starvation
guard as an ECO on the routed slice), `e2 <e2.rst>`_ (the guard step on the slice of the merged
flow), `mutants <mutants.rst>`_
(the survivors of the sign-off mutant runs) and `ECO bench <eco_bench.rst>`_
(the ECO revision's bench, coverage and mutants).

For runs r2 and r3 the slack is given after the clock tree and after
global route with repair, and hold is the worst after routing repair at
the fast corner. From run r14 on, the top's slack is given after the tree
and at global route, hold is the worst at global route, and cells and
area are counted at global route. Run r14 left 28,003 router violations,
r18 20,922, r19 19,842 and r21 2,160. Run r2 left 223,432 router markers and run r3 1,175. Run
r4 was stopped in detailed routing; its figures are after the tree and
after global route with repair.

The placements of runs s21 and t29 are drawn below, macros and slices in
dark grey and cells by unit. In the slice the scheduler is red, the write
path green, the lane map yellow, the operand output blue, the collector
orange and the bank array purple. In the top the stack is red, dispatch
green, the load scatter blue and the registers orange. Cells of neither,
such as the crossbars and the write multiplexers, are light grey.

.. image:: ../doc/images/vrf_slice_place.png

.. image:: ../doc/images/vrf_top_place.png

First synthesis
---------------

The slice's first synthesis, of commit 71b274e, as the flow runs it (module
borders kept for naming, logic optimised across them):

=================  ======  =========  ==========
instance           cells   registers  area (um2)
=================  ======  =========  ==========
(top level)        12,872  0          1,485.8
``u_bank_array``   1,343   8          8,880.5
``u_collector``    1,026   1,024      298.9
``u_lane_map``     6,209   240        725.8
``u_operand_out``  21,642  4,681      3,223.2
``u_regroup``      12,508  4,889      2,312.1
``u_write_path``   13,035  2,315      2,012.6
total              68,635  13,157     18,938.9
=================  ======  =========  ==========

The areas hold the 32 macros at their Liberty area (275.19 um2 each, in
``u_bank_array``). Logic without registers, such as the read crossbars,
dissolves into its neighbours under optimisation across borders. With the
borders kept as walls the same RTL gives 70,403 cells: read crossbars
10,372 and 10,459, write crossbar 10,075, operand output 11,701, collector
3,087, lane map 7,031, scheduler 12,517, write path 4,654, bank array 326.

Outline
-------

The block is a 2:1 rectangle of 693.36 x 346.68 um: a west column of
84.672 um (46.656 um up to run r17), four slices of 139.86 x 286.47 um with
channels of 10.476 um and an east margin of 17.82 um (55.836 um up to run
r17), and a south strip of 6.48 um under the slices
and a north band of 53.73 um over them. The slice had the core of run s9
(35,858.4 um2, cells and macros at 56% with the scan flops counted) in
957 rows of 2,570 sites until run s21 gave its south band 100 more rows
(27 um) for the read crossbars, 39,606.4 um2 in 1,057 rows. Its macro
channels are 17.97 um wide. Run s10 gives the derivation and the choice of
the north band, run s20 that of the south band.

Run s9's outline and its derivation, for reference: the width was set by
the macro row, four facing pairs of 2 x 8.36 um stacks and a 14 um channel,
122.88 um, on a core of 2,276 sites (122.904 um) with 0.54 um to the die
edge on each side, 123.984 um in all. The core area is that of cells and
macros at 56% utilization, with each flop counted as the scan flop that the
layout puts in its place:

============================================  ===========
term                                          um2
============================================  ===========
cells of the first synthesis                  10,132.9
scan flops over plain flops, 13,157 x 0.0729  959.1
macros, 32 x 8.36 x 33.6                      8,988.7
sum                                           20,080.7
core at 56%                                   35,858.4
============================================  ===========

That was 291.76 um of core height, rounded up to 1,081 rows (291.87 um),
and a die of 123.984 x 292.95 um.

Test target
-----------

``make ci`` runs the parts below in order, from an empty ``build/``, and
ends with a line that counts the passes and failures. A part whose case
must fail passes only if it exits non-zero and its log shows the expected
miss (``macros in a wrong orientation``, ``FOURSTATE FAIL``). The times are
those of one run on a fresh clone of commit 7126492, with other work on the
machine, 43 min 47 s in all.

====================  ================================================  ========
part                  what runs                                         time (s)
====================  ================================================  ========
``signoff_slice``     sign-off of the slice: lock, design, bench        172
``signoff_top``       sign-off of the top: lock, design, bench          163
``flow_slice``        slice synthesis to global route, abstract and     361
                      views at SS, TT and FF
``flow_top``          top synthesis to global route                     256
``early_slice``       early sign-off on the placed slice                476
``early_top``         early sign-off on the placed top                  989
``floorplan_slice``   floorplan and scan check of the placed slice      80
``floorplan_top``     floorplan and scan check of the placed top        38
``floorplan_broken``  the check on a slice copy with one bank macro     92
                      turned R180, which must fail
``fourstate_good``    four-state reset run                              under 1
``fourstate_bad``     the same on a copy with ungated ``op_ready``,     under 1
                      which must fail
====================  ================================================  ========

In that run ``early_top`` failed only on three pending rows that had
nothing left under them (the slice's TT and FF views, which the flow now
writes). With the rows removed, the next run on a fresh clone (commit
fa6c7e5) passed all eleven parts in 48 min 42 s, ``early_top`` in 1,031 s.
From commit c311aae the two sign-off parts also run the mutants. A run of
commit 95f1483, partly beside another, passed all eleven parts in
59 min 1 s, with ``signoff_slice`` at 368 s and ``signoff_top`` at 881 s.

A clean run of ``.ci/run`` on commit 7d18021 (fresh clone, empty HOME,
01:00 to 02:32) passed all 45 parts; its top flow (2,379 s) rebuilt run
t38's top with the same ``final.def`` checksum. The run on commit 7c5de31
had failed when the machine's disk filled, not on a test.

