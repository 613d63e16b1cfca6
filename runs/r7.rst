Run r7: the slice of run s19 through the tree and routing (stopped)
===================================================================

Run s19's slice (the dispatch RTL of run t23 and the grid of run r5) was
carried through the clock tree and routing by ``make final-slice`` on
eight threads (commit c2030fe).

The tree meets its skew bound and keeps the macros ahead of the registers::

    slow: 13412 registers at 322.9 to 333.6 ps, mean 327.6; 64 macro clock pins at 281.4 to 288.3 ps; macros lead by 42.9 ps
    fast: 13412 registers at 192.5 to 214.1 ps, mean 205.2; macros lead by 27.4 ps

After the tree setup reads -63.7 ps and hold +0.6 ps. Global route after
repair asks up to 160% near (76.4, 53.6) um, with 33% of the die over
capacity but only 85 gcell edges short of free tracks, and setup falls to
-136.8 ps. Detailed routing went on past the eight rounds of run r2 and
still had 238,392 violations before its 13th pass (249,916 a pass
earlier, 307,290 before the fourth), so it was stopped after 19 minutes.

===========================  =============  =================
figure                       r2             r7
===========================  =============  =================
registers, SS                342 to 353 ps  323 to 334 ps
macro lead, SS               57.0 ps        42.9 ps
setup after the tree         -39.4 ps       -63.7 ps
gcell edges short (routing)  231            85
router violations            223,432        238,392 (stopped)
===========================  =============  =================

Fewer short edges do not make the band routable while a third of the die
stays over capacity: the crossbars' demand, not the grid, sets the count.
No GDS, parasitics or sign-off came of this run.
