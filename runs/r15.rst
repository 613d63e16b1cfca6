Run r15: the top's first whole sign-off, cut off
================================================

``signoff run signoff/vrf_top.toml --record`` judged run r14's routed top,
with each slice by the views of run r8's routed slice, from 16:40 on the
flow of commit ecda94b. The machine was replaced about two and a half
hours in, while the power check ran, so the run gave no verdict, wrote no
record and its report folder was lost. The figures below are those that
its log and report showed while it ran; the checks after power (routing,
lvs, parasitics, corners, slack, electrical, ir and the timing audit)
were not reached.

============  ==============================================================
check         run r15
============  ==============================================================
lock          pass
size          pass
design        pass, 14 of 14 items
bench         pass, 14 of 14 runs
coverage      pass, 3 of 3 items
equiv         pass, 6 of 6 items
rtl           pass, 6 of 6 items
gatesim       pass, 20 of 20 items
mutants       pass, 2 of 2 items (1,549 s)
crossings     pass, 6 of 6 items (2,388 s)
frozen        not applicable
rebuilt       not applicable
antenna       not applicable
structure     fail: 128 ``scan_out`` nets with drivers that can fight
drc           open: 14 of 17 rules fail in the 490 of 2,450 windows drawn
              (6,604 s)
============  ==============================================================

The structure failure came from the written netlist, not the layout. After
repair had put a buffer between each ``scan_out`` port and its driver, the
internal net kept the port's name, so ``final.v`` joined the two nets and
each port read two drivers. Commit 2bf26b3 renames such nets in the finish
stage; the check has not been run again on a layout written with it.

The deck's markers, by rule: M4.W.3 38,722, M4.S.1 22,044, M4.AUX.3 21,019,
M4.S.2 1,626, M6.S.2 1,118, M5.S.2 900, V6.S 606, M7.S.2 492, V5.S 278,
V4.S 175, M3.S.6 18 and M2.S.6 13, with two more rules in the report that
were not read before it was lost. All lie in the west column, around
x = 12 to 30 um and y = 264 to 302 um, where run r14's router left most of
its 28,003 violations.
