Runs t27 to t31: the top on the taller slice, legalized before repair
=====================================================================

Run t27 placed the top around run s21's taller slice with the flow as it
stood (commits 9239377 and the stack 27 um higher). The block grew to
693.36 x 346.68 um, and the worst ends were ``op_mask`` pins of slice 3,
now without looped buffers, but with 350 ps of repeaters over 500 um::

    u_slice3/op_mask[4] (vrf_slice)       664.09  769.39 -105.30 (VIOLATED)

Cause
-----

A trace of every mask net through the placement script, on run t24's
database, showed where the looped strings of runs t23 and t24 came from.
Global placement leaves 449 cells over the slices, which have no rows, 67
of them driving ``op_mask`` pins. The repeaters were then laid from those
places in straight lines across the slices. Repair timed the net from a
mask select to its inverter (63 um apart, the inverter 70 um inside slice
0) round the slice, as the wire estimate leads nets round blocks, and
buffered it along the north band. Only the last legalization moved the
inverter back beside its driver, which left the string out to x = 187 um
and back. Run t31 is run t24 with two legalizations added, one after
global placement and one after the repeaters, and nothing else. It placed
at -37.2 ps with every ``op_mask`` end met (+14.5 ps), against -329.9 ps.

Fix
---

* ``detailed_placement`` after global placement and again after the
  repeaters, before repair (commit 2853493);
* the ``op_`` nets to the slices, with their repeaters, on M6 and M7 by
  a hook of the router's own (commits 49649ba and 2f79347). At the
  placement estimate this alone took run t27 from -105.3 to -68.0 ps.

Run t28 had the layers for ``op_mask`` and ``op_valid`` only, run t29 the
whole fix. Run t30 also laid each repeater chain along the north band and
then down the far end's column, rather than straight, which lowered TNS
but missed by more at the placement and far more at global route, so it
was not kept.

==================  ==================  ==================  ==================  ==================
figure              t27                 t28                 t29                 t30
==================  ==================  ==================  ==================  ==================
placed WNS          -105.3 ps           -63.2 ps            -40.1 ps            -49.5 ps
placed TNS          -4.1 ns             -2.1 ns             -0.34 ns            -0.23 ns
worst placed end    slice 3 op_mask     slice 3 op_data     slice 3 scan_in     slice 3 scan_in
global route WNS    -107.7 ps           not read            -111.8 ps           -229.9 ps
global route TNS    -7.3 ns             not read            -4.8 ns             -13.5 ns
gcell edges short   0                   not read            0                   0
cells placed        80,851              80,938              80,831              80,855
==================  ==================  ==================  ==================  ==================

In run t29 the ten worst ends at placement are slice 3 ``scan_in`` pins
(to -40.1 ps), each behind seven repeaters from the west edge, and no
``op_`` end is among them. At global route the
``op_mask`` ends of slices 1 to 3 fall back to -111.8 ps: on the worst path
the mask select (``_20319_``) drives 23.7 fF of wire to a buffer before its
inverter, 107 ps, and that net is not held to the upper layers.

Run t31 ran on four threads in a scratch copy of commit 8ff49ed, runs t27
to t30 on eight in the working tree. Not checked in these runs: the tree,
routing and the shift mode.
