Runs r24 and r25: the slice's sign-off on run s28's layout, and on its repair
==============================================================================

Run r24
-------

``signoff run signoff/vrf_slice.toml --record -j 10`` on commit 1e7e4d4,
from 17:02 to 19:25, judged run s28's routed slice (the slice runs record,
runs s28 to s31), beside the top's run t35. It ended::

    SIGNOFF FAIL vrf_slice (not signed off): 26 passed; failed: constrained; open: slack

============  ==============================================================
check         run r24
============  ==============================================================
lock          pass, 2 of 2 items
design        pass, 14 of 14 items
size          pass, 2 of 2 items (68,019 of the 140,000 cells planned)
structure     pass, 7 of 7 items
placement     pass, 4 of 4 items
equiv, rtl    pass, 6 of 6 items each, with ``scan_en`` at 0
bench         pass, 13 of 13 items, through the top's bench
coverage      pass, 3 of 3 items
crossings     pass, 2 of 2 items
grid          pass, 7 of 7 items
lvs           pass, 7 of 7 items
macros        pass, 7 of 7 items
gatesim       pass, 20 of 20 items
electrical    pass, 13 of 13 items
parasitics    pass, 3 of 3 items
corners       pass, 11 of 11 items
drc           pass, 3 of 3 items (no marker beyond the stock block's, in
              82 of 406 windows)
mutants       pass, 2 of 2 items
power         pass, 3 of 3 items (306.3 mW)
ir            pass, 2 of 2 items: 0.523% on VDD, 0.542% on VSS (limit 0.6%)
routing       pass, 6 of 6 items, no router violation
exceptions    pass, 3 of 3 items
clocks        pass, 10 of 10 items (56.5 ps of skew, 30.8 ps of port skew)
sdc           pass, 20 of 20 items
goals         pass, 2 of 2 items
constrained   fail, 19 of 20 items
slack         open, 35 of 36 items
============  ==============================================================

The timing audit ran 7,880 s and took the most time of the run.
``constrained`` passed every item of its own (no port with hold cut, now
that the shift mode keeps the functional minimum delays at the ``op_`` and
``wr_`` inputs) and failed only on the pending list, whose row for it had
not been taken out before the run::

    FAIL  constrained  19 of 20 items passed, 7882 s
        fail pending/*: nothing fails under the pending row vrf_slice:constrained: remove the row

The open item::

    OPEN  slack        35 of 36 items passed, 1615 s
        fail setup/func/SS: -0.01216 ns (at least 0), opnd_ready to u_operand_out.skid_beat[26]$_DFFE_PP_/D;
        17 of 32370 endpoints miss, by 0.06362 ns in all

Seven of the 17 ends are the operand output's beat registers behind
``opnd_ready`` (down to -12.2 ps), each with two or three BUFx2 hold buffers
on its data pin (about 64 ps at SS) and 30 to 38 ps of hold slack at FF; the
other ten are match registers and ``loaded_nonempty`` within 1.6 ps. Hold is
+6.4 ps at FF and +20.5 ps at SS. Its 22 figures are in
``runs/signoff.csv``.

Run r25
-------

The repair stage on the routed database (``flow/vrf_slice/eco.tcl``, commit
24520bd) took one hold buffer out of the data pin of each near-miss for each
20 ps of its hold slack (13 buffers), resized 38 cells on the extracted
wires and routed the 114 touched nets again with no violation. A first
trial with a 15 ps margin took out 7 buffers and left one match register
0.7 ps short at sign-off; freeing the scan enable or repairing hold again
after the removal added about 1,600 hold buffers and was not kept. The
finish stage now reads this stage, and ``make final-slice`` rebuilt the
same layout bit for bit (the DEF's checksum equals the trial's).

``signoff run`` with ``--only
slack,routing,drc,lvs,equiv,gatesim,electrical,parasitics,ir,corners`` on
that layout, through a copy of ``signoff/vrf_slice.toml`` that names it, is
no sign-off, but gave (19:00 to 19:56, beside other runs)::

    SIGNOFF PARTIAL vrf_slice_r25 (not signed off): 10 passed

with:

============  ==============================================================
check         run r25
============  ==============================================================
slack         pass, 36 of 36 items: setup +2.5 ps at SS, +48.4 ps at TT,
              +72.2 ps at FF; hold +20.5, +12.2 and +6.3 ps
equiv         pass, 6 of 6 items
lvs           pass, 7 of 7 items
parasitics    pass, 3 of 3 items
electrical    pass, 13 of 13 items
corners       pass, 11 of 11 items
gatesim       pass, 20 of 20 items
drc           pass, 3 of 3 items
ir            pass, 2 of 2 items: 0.523% on VDD, 0.542% on VSS
routing       pass, 6 of 6 items, no router violation
============  ==============================================================

The whole sign-off of the repaired layout, with its timing audit, has not
been run.
