Run r16: a wider west column (trial, not taken)
===============================================

Run r14's detailed routing left 21,961 of its 28,003 violations in the
west column, where the stack and dispatch logic and the west edge's pins
meet, and the router put the blame on room there. Run r16 moved the four
slices 25.92 um east (the west column 72.576 um instead of 46.656 um, the
east margin, empty in every placement so far, 29.916 um instead of
55.836 um) and let hold repair at global route break setup
(``-allow_setup_violations``), since run r14's repair took all its padding
back. It ran in a scratch copy of commit 2bf26b3 with these two lines
changed, from the floorplan on, eight threads a run, on run r8's slice views.

=====================================  ====================  ====================
figure                                 r14                   r16
=====================================  ====================  ====================
placed setup WNS                       -40.1 ps (t29)        -60.8 ps
registers at SS after the tree         590.4 to 606.5 ps     531.4 to 548.3 ps
same, at global route                  662.7 to 769.4 ps     584.7 to 744.2 ps
same, after the tree repair            678.9 to 728.4 ps     611.7 to 723.9 ps
hold cells at global route             671                   about 18,600
cells after global route               87,095                106,606
setup WNS / hold at global route       -355.2 / -115.3 ps    -480.4 / -34.6 ps
router violations                      28,003 (end, 14 min)  8,034 after 36 min, still falling
=====================================  ====================  ====================

The wider column took the router from 28,003 violations at its end to
8,034 part-way, so the west column's room is the cause that run r14
named. The tree repair left the registers' spread at 112 ps here against
50 ps in run r14, and hold repair then put in about 18,600 cells at the
cost of 125 ps of setup. The run was stopped in detailed routing to free
the cores for run r15's sign-off, and is not taken: its tree is worse,
and the two changes were not tried apart. What it shows for the next pass
is that the west column wants more width, and that the tree has to come
out of global route within the tree's own skew before hold padding can
be afforded.
