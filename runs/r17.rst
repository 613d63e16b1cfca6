Run r17: the top's whole sign-off on a rebuilt machine, cut off
===============================================================

``signoff run signoff/vrf_top.toml --record -j 6`` judged the top that
``make -j2 final-top`` rebuilt from the committed files of commit 2bf26b3
on a replaced machine (run r14's layout again, with the finish stage's
renaming of nets left under a port's name), with each slice by the views
of run r8's routed slice. It started about 19:35 and the machine was
replaced again about two hours in, while the timing audit of the func
mode at SS ran, so the run gave no verdict and wrote no record, and its
report folder was lost. The figures below are those its log and report
showed while it ran.

============  ==============================================================
check         run r17
============  ==============================================================
lock          pass, 2 of 2 items
size          pass, 2 of 2 items
structure     pass, 7 of 7 items (run r15: 128 ``scan_out`` nets with two
              drivers)
design        pass, 14 of 14 items
equiv         pass, 6 of 6 items
bench         pass, 14 of 14 runs
coverage      pass, 3 of 3 items
rtl           pass, 6 of 6 items, compared with ``scan_en`` at 0; the 160
              ``scan_out`` ports are not compared
gatesim       pass, 20 of 20 items
mutants       pass, 2 of 2 items (1,305 s)
placement     pass, 4 of 4 items
grid          pass, 7 of 7 items
crossings     pass, 6 of 6 items (4,252 s)
corners       pass, 11 of 11 items
power         pass, 4 of 4 items (5,348 s)
lvs           open, 6 of 7 items: 348 shorts, among them VDD to VSS through
              the nets ``_00008_`` and ``_00010_`` at (0.840, 173.316) um on
              M4, at the stack macros' pin edge
drc           open, 3 of 17 items pass, in the 490 of 2,450 windows drawn
frozen        not applicable
rebuilt       not applicable
antenna       not applicable
============  ==============================================================

Not reached: routing, parasitics, slack, electrical, ir and the timing
audit (clocks, sdc, constrained, exceptions), levels and the record.

The deck's markers, by rule, are those of run r15: M4.W.3 38,722, M4.S.1
22,044, M4.AUX.3 21,019, M4.S.2 1,626, M6.S.2 1,118, M5.S.2 900, V6.S 606,
M7.S.2 492, V5.S 278, V4.S 175, M3.S.6 18 and M2.S.6 13, all in the west
column at x = 12 to 30 um and y = 264 to 302 um, where the router left
most of its 28,003 violations. The report also lists 609,543 markers in
19 rules that the kit's own blocks break as well; these were not read
further. The rename of commit 2bf26b3 closed the structure check.
