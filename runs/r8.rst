Run r8: the taller slice through the tree, routing and GDS
==========================================================

Run s21's slice, repeated in the working tree on eight threads with the
same figures, was carried through the clock tree, routing and the GDS by
``make final-slice`` (commit 9239377). The whole make took 14 minutes.

The tree keeps its skew bound and the macros ahead of the registers::

    slow: 13412 registers at 366.8 to 378.1 ps, mean 371.7; 64 macro clock pins at 331.3 to 338.2 ps; macros lead by 37.5 ps
    fast: 13412 registers at 220.3 to 237.9 ps, mean 229.7; macros lead by 25.1 ps

Global route after repair has no gcell edge short of free tracks (491
edges over the adjusted capacity, all with free tracks), against 85 short
edges and a third of the die over capacity in run r7. Detailed routing
then went from 40,124 violations to 3,759 in two rounds and ended with
5,541, where the router judged that the rest would not move::

    [WARNING DRT-9910] 5541 violations are left after 2 rounds; this layout does not close.

Of the 5,511 markers in the report, 4,962 lie on M4 at the pin edges of the
macros, between a route into a pin and the end of one of the macro's own
supply rails (metal spacing 2,060, end-of-line 1,650, shorts 728, corner
spacing 310). The macro's abstract puts each pin 0.024 um from the end of
the rail beside it, so a wire into such a pin has no legal way in on M4.
The other 549 are scattered over M2 to M5 in the south band and the
channels, where the router stopped before it had finished.

=================================  =============  ==============
figure                             r7             r8
=================================  =============  ==============
registers, SS                      323 to 334 ps  367 to 378 ps
macro lead, SS                     42.9 ps        37.5 ps
setup after the tree               -63.7 ps       -94.3 ps
gcell edges short (routing)        85             0
router violations                  238,392        5,541
setup at global route, repaired    -136.8 ps      -100.9 ps
cells after routing repair         94,474         95,453
wire length                        1.43 m         1.44 m
=================================  =============  ==============

The ten worst ends are registers behind input ports, the regroup
window's mask registers behind ``op_mask`` first (-100.9 ps). Their path from the
pin holds four hold buffers (about 125 ps) and whose registers near the
clock root are clocked 46 ps before the port's reference, the mean arrival
of the tree. At global route the registers' arrivals spread from 405 to
452 ps, against 367 to 378 after the tree.

The GDS was written with every cell view but the macros', which have no
drawn view. Not yet judged here: parasitics, sign-off and IR drop, which
run r10 takes up.
