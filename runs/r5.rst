Run r5: supply grids of both levels
===================================

Run r3 found 40.2% of static drop on VDD and 43.7% on VSS at the top,
worst in the north band. The IR check run again on r3's routed layout
(``signoff run signoff/vrf_top.toml --only ir``) gave the same picture. The
drop is worst along the north edge and is near zero at the slice pins::

    fail drop/VDD: 39.722 % (at most 2.4), 278 mV at load_slew35030 (328.428, 317.79)
    fail drop/VSS: 43.223 % (at most 2.4), 303 mV at clkbuf_leaf_5_u_scatter__00015_ (376.92, 316.98)

Cause
-----

The top's core grid had no M7 straps outside the slices. The straps were
placed 0.1 um from the core's edge at 0.54 um, which put every one of them
0.016 um from a reserved track's blockage, and pdngen dropped them all
without a warning. The slices' straps, offset from the slice's own
origin, happened to clear the blockages. The top's own cells in the north
band, the west column and the south strip were therefore joined to M8 only
through a few short M7 pieces, and their current ran hundreds of microns
along M5 and M6.

Fix
---

The M7 offsets are now taken from the track grid, with each strap midway
between two reserved tracks. A strap on a free track itself, at the bare
0.032 um spacing from a blockage, is also dropped by pdngen. The rest of
the grid was sized from the drop maps:

=======================  ==============================  ================================
item                     before                          after
=======================  ==============================  ================================
M9                       1.6 um strap under each column  five 2 um straps at 4.1 um under
                         and a 16 um pad square drawn    each column, no pads
M8                       1.6 um at 10.8 um a rail        1.6 um at 5.2 um a rail
M7 over the slices       2.304 um a rail                 1.152 um a rail
M7 elsewhere             none (dropped)                  2.304 um a rail
M5 where the top has     5.4 um a rail                   2.7 um a rail (tried; 5.4 um
cells                                                    kept, see below)
V6 cut pitch             0.066 um (34 nm spacing)        0.078 um
feed points              78 and 72, pad centres          1,170 and 1,080, on each strap
                                                         under a pad
slice M5 over the        5.4 um a rail                   2.7 um a rail (macro grid)
macro stacks
=======================  ==============================  ================================

pdngen also drops the second of two straps of one rail from separate
commands when they stand 2 um or less apart, although the rules allow
1 um, so the M9 straps of a group stand 2.1 um apart.

Results
-------

The figures below were measured with the IR check on r3's routed top with
its supply nets replaced by the new grid's (a DEF outside the project), and
on r2's routed slice likewise. The IR check in this working copy counts
the slices at 0 mW unless the slice's own run is under ``build/signoff``,
so the top was judged both ways, once with 304 mW a slice (the power of
run r2) given in a scratch configuration.

=======================================  ============  ============  ===================================
layout                                   VDD           VSS           worst place
=======================================  ============  ============  ===================================
top, r3 grid, slices 0 mW                39.72%        43.22%        north edge, (328.4, 317.8) um
top, new grid with M5 at 5.4 um,         2.99%         3.31%         clock buffers above slice 0,
slices 0 mW                                                          (117.7, 267.0) um
top, as above, slices 304 mW             2.99%         4.24%         VSS at ``u_slice3``
slice, r2 grid                           0.93%         0.90%         bank macros (run r2)
slice, macro grid M5 at 2.7 um, on r2    0.878%        0.670%        clock buffers, (45.2, 93.7) and
                                                                     (67.3, 60.5) um
slice, rebuilt to GDS with that grid     0.883%        0.659%        clock buffers of the bank columns,
                                                                     (45.2, 195.8) um
=======================================  ============  ============  ===================================

With the slices counted, the solver hangs each slice's 0.43 A on its M6
pins at the middle of the slice, so the drop at the slice pins is set by
the vias and M7 straps around each slice's centre line rather than by the
mesh. The M5 pitch of 2.7 um at the top was chosen for the clock buffers
above the slices and the stack macros, whose drop rose to 15 to 23 mV once
the north band was fed.

The rebuilt slice (``make final-slice``) draws 303.35 mW and routes much
as in r2: 35% of the die over capacity with 2,615 gcell edges short at
global route, and 218,685 markers after eight rounds.

Open
----

The routed top with the final grid was not judged: its detailed route
took far longer than in r3 (79,850 markers before pass 11, 29,127 before
pass 23, against 1,175 after the single round of r3), as the M7 straps in
the north band and the denser M5 straps take tracks that r3's route had
free. Neither level meets its IR limit yet. The grid's V6, V7 and M9 rules
were not checked by the sign-off deck on the new layout.

The grid as committed keeps the top's M5 at 5.4 um, whose figures are
those measured above with M5 at 5.4 um, because the top's route is already
short of tracks (run r4). It also takes the slice's M6 at 10.8 um over the
south band from run s17, so the slice figures above, measured on a grid
with M6 at 5.4 um throughout, are not yet those of the committed grid.

Runs s19 and t24 build both levels to global route with the committed
grids and the dispatch RTL of run t23. The slice's short gcell edges fall
from 7,558 (run t23's RTL on the old grid) to 4,676, not to run s17's 113,
which had the older RTL; the worst demand is 176% near (74.1, 43.3) um.
The slice places at +17.3 ps with 131.9 ps in hand on the select loop and
routes globally at -51.9 ps. The top places at -329.9 ps (two ``op_mask``
ends behind the looped slew buffers of run t23, TNS -2.2 ns, 52 failing
ends, all slice pins) and routes globally at -167.6 ps with no gcell edge
short. The IR check was not run on these layouts.
