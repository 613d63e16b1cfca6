Run t23: the dispatch decision behind compare registers, E1 kept at E0 + 1
==========================================================================

Run t20 showed that the op's pc compare ends near 750 ps of the cycle, so
the arrival decision cannot follow it before E0, and that a send register
after the decision breaks R3 and R9. Run t23 keeps the raw compare
registers of run t20 and moves the decision into the cycle between E0 and
E1, in front of the wire to the slices (commit a530374):

* the compare of the op's pc with every warp's top and below rows is
  registered at E0, beside one-hot selects known earlier in the cycle (the
  warp taken, whether a push at E0 covered that warp's top, the top's path
  bit);
* between E0 and E1 the issue, the pop and the mask follow from those
  registers, and ``op_data`` leaves the dispatch register directly;
* ``op_ready`` is decoded from registers alone;
* the stack works out its outcome for each arrival case ahead of the
  action, and waiting refills take the stack memory first;
* the slice writes the op into its warp's free tail entry whatever
  ``op_valid`` is, and keeps the ready bit and pending pairs of a head
  loaded from ``op_`` in registers of their own, so that its constraints
  can take ``op_valid`` at 600 ps and ``op_mask`` at 640 ps (``op_data``
  stays at 470 ps).

The bench passes at both levels with latency 4 and one warp alone at 1.0
ops per cycle (top 14 of 14, slice 13 of 13); the mutant runs of that
RTL pass at both levels.

===============================  ============  ============
figure                           t22           t23
===============================  ============  ============
top placed WNS                   -142.4 ps     -253.1 ps
top placed TNS                   -9.0 ns       -1.8 ns
failing ends, top                190           61
dispatch ends failing            140           0
``op_mask``, worst               -58.2 ps      -253.1 ps
top global route WNS             n/a           -420.7 ps
slice placed WNS                 +13.1 ps      +15.6 ps
select loop in hand, placed      267.4 ps      137.1 ps
slice global route WNS           -38.8 ps      -50.0 ps
slice gcell edges short          2,615         7,558
===============================  ============  ============

(The slice columns compare with run s16.)

Every dispatch and stack end now meets at placement. The 61 failing ends
are ``op_mask`` pins (slices 2 and 3 to -82.5 ps), the slice 3 ``scan_in``
pins (to -40.2 ps) and ``u_stack.received_here[2]`` (-32.3 ps). The worst
two, ``u_slice0/op_mask[29]`` and ``[14]`` (-253.1 and -232.2 ps), pass a
string of slew buffers that repair placed 140 um east and back between two
cells that stand 1 um apart near (45, 184) um; the same RTL placed at -48.5 ps
on a working copy of commit ded6e7c, before the changes of run t22. At global route
the ``op_mask`` nets of slice 2 detour round the west column's corner as in
run t19 (-420.7 ps). The slice's short gcell edges rose with its new RTL,
before the grid of run s17.

Run t25 tried a cure for the looped buffers: before the repeaters go in,
an inverter that ends the chain (416 of them) moves back beside its single
driver, so that the repeaters cover the whole way. The failing ends fell
from 52 (run t24) to 40 and the TNS from -2.2 to -1.6 ns, but a string of
slew buffers still formed between a mask select and its inverter, and the
worst end fell to -455.8 ps (``u_slice2/op_mask[26]``). The change was not
kept; the cause of the strings is not found.
