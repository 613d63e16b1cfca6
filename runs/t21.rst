Runs t21 and t22: west-edge pin bands, the issue flags and the test ports
=========================================================================

Run r3's router left 1,093 of its 1,175 markers among the west-edge pins
between y = 140 and 240 um, where the scan and branch bands had 0.19 um of
edge a pin while the APB band below them had 1.5 um. Run t21 spread the
bands by their pin counts (about 0.3 um a pin, the op band from 25% to 36%
of the edge). The longer op band lengthened the paths from ``op_data`` into
the dispatch logic, which fell from -148.8 to -217.8 ps. Run t22 keeps the
op band at 25% and gives the APB band's spare length to the scan, branch
and test bands (0.31, 0.32 and 0.38 um a pin).

Run t19's issue flags over the ``opnd_ready`` pins met their own paths, but
the stitch, which orders flops by place, put the scan input of a north-band
flop behind slice 3's flag, and that hop, timed in the functional mode
like any scan input, crossed the slice (-235.6 ps in run t21). From run t22
each flag stands in the north band above the middle of its slice, among
other core flops, half way between its inputs at the south edge and the
counters in the west column.

``scan_en`` and ``test_mode`` stand under case analysis in both modes, so
port buffering and repair passed over them, and ``test_mode`` reached the
four slices unbuffered (2.25 ns of slew in run r3). From run t22 each gets
its port buffer at the pin, and repair sees both free.

==============================  ============  ============  ============
figure                          t19           t21           t22
==============================  ============  ============  ============
placed WNS                      -148.8 ps     -235.6 ps     -142.4 ps
placed TNS                      -17.2 ns      -16.4 ns      -9.0 ns
worst dispatch end              -148.8 ps     -217.8 ps     -142.4 ps
``u_regs.issue_seen``           -11.0 ps      met           +20.4 ps
``u_slice3/op_mask``            -98.7 ps      n/a           -58.2 ps
failing ends                    304           n/a           190
cells (placed)                  78,414        n/a           78,041
==============================  ============  ============  ============

Of run t22's 190 failing ends, 140 are in the dispatch logic, 47 are slice 3
pins (``op_mask`` to -58.2 ps, ``scan_in`` to -43.7 ps) and 3 are the stack
macros' read address (-25.0 ps). The shift bench (160 of 160 chains), the
floorplan and scan check and the layout checks pass on run t22's placement.
Global route was not run on t21 or t22.
