Runs t12 to t15: pin order and the probe's remaining logic
==========================================================

These runs share the RTL of commit 3a7e498 (t12 to t14) or 6b316a6 (t15)
and the slice of run s16, and differ in the top's pins.

Run t12 drew the reserved M7 tracks before placing the pins, to keep 116
``ld_`` pins off those tracks (the free-track check had found them there).
The pin placer then ordered the whole west edge anew, and ``op_data`` bits
of slice 0 landed 60 um south of their compares::

    setup wns -234.3 ps, tns -21678.8 ps                   (placement)
    setup wns -171.5 ps                                    (global route)

Run t13 kept the old pins (placement only, -126.6 ps), and run t14 kept
them too but for the ``ld_`` pins, which now avoid M7 (the pin layers of
the north edge lose the reserved layer), -174.8 ps. Only 509 pins on the
north edge moved between t13 and t14, yet the worst slack moved by 48 ps:
the top's placement of the dispatch logic is not stable enough to judge a
change of 20 ps by one run.

Run t15 adds commit 6b316a6 (each warp's masks take this edge's push and
decision before the warp select) and puts the ``op_`` band at the north end
of the west edge, level with the stack's top rows that the pc is compared
with (it was 40 to 80 um south of them)::

    setup wns -159.8 ps, tns -15189.9 ps                   (placement)
    setup wns -201.1 ps, tns -22828.0 ps                   (global route)

The worst path in t15 (``g_slice[1].issue_q``) now enters at y = 294 um and
spends 100 ps in the compare's OR5 and OR3 cells and 230 ps in seven levels
of the issue decision (the held or incoming result, the push of this edge,
and act)::

    382.0  op_data[108]
    557.7  u_dispatch._10242_/C (OR5x2)
    722.2  u_dispatch._10260_/Y (OR5x2)
    958.0  u_dispatch.g_slice[1].issue_q/D                 slack -159.8

=====  ==========  ============  ============  ================================
run    placed WNS  placed TNS    routed WNS    change
=====  ==========  ============  ============  ================================
t12    -234.3 ps   -21.7 ns      -171.5 ps     reserved tracks before pins
t13    -126.6 ps   -13.8 ns      n/a           old pins
t14    -174.8 ps   -19.4 ns      -185.6 ps     no pin on M7
t15    -159.8 ps   -15.2 ns      -201.1 ps     masks per warp, op band north
=====  ==========  ============  ============  ================================

The figure asked of placement (-42 ps) is not reached. What remains is the
depth of the decision behind the compare and slice 3's scan outputs, not the
pc multiplexer. Not tried: computing ``issue_q`` and the probe registers
from the compare results alone and applying the push and the act in the
next cycle, and ending each slice chain next to its pin.
