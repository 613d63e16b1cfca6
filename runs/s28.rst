Runs s28 to s31: the slice's input paths and its reset outputs
==============================================================

Run r23 signed off every check of run s27's slice but two: setup at SS
missed by 20.0 ps on the PC compare behind ``op_data`` (design review R9),
and the shift mode's hold exception at the ``op_`` and ``wr_`` inputs made
the audit find 1,315 ports with hold cut. The four-state run of the same
commit also failed: ``opnd_beat``, ``opnd_mask`` and ``opnd_map`` were
unknown after reset (design review C5). These runs take the three causes.
Each is the slice flow from synthesis on, with eight router threads.

The input paths
---------------

Timing of run r23's layout at SS, read with the sign-off's extracted wires,
gave every endpoint within 30 ps of failing as a register of the window
that takes an ``op_`` input through a few gates:

=======================================  ===========  ===============
endpoints                                worst (ps)   within 30 ps
=======================================  ===========  ===============
match registers (``same``)               -20.0        447
``loaded_nonempty``                      -18.6        1
``tail``                                 -9.8         20
entry clock gates' enables               -9.3         30
``occupied``                             -6.8         18
entry ``mask`` registers                 -2.4         8
``loaded_pairs``                         -0.3         1
=======================================  ===========  ===============

The budgets of these inputs count from the mean clock arrival with the late
derate (379 ps in run r23), while the tree clocked the window's registers
at about 330 ps and the entry gates at about 220 ps, and the capture side
takes the early derate. Paths out of the match registers had about 70 ps
to spare, and paths out of the entries' registers more than 200 ps.

=====  =====================================================================
run    change
=====  =====================================================================
s28    match bits in two PC halves (RTL), the scheduler's strip 42 um tall
       in place of 38; the tree clocks the match registers one BUFx2 later,
       ``loaded_nonempty``, ``loaded_pairs``, ``tail`` and ``occupied`` two,
       and the entry gates two
s29    as s28, but the match registers, ``loaded_*``, ``tail`` and
       ``occupied`` one buffer later and the entry gates on the tree
s30    the RTL of run s27 with the reset change below; the strip at 38 um;
       match registers, ``loaded_*``, ``tail`` and ``occupied`` two buffers
       later
s31    run s30's placement with run s28's tree
=====  =====================================================================

==========  ===========  ============  ===============  ===================
run         placed (ps)  tree (ps)     global route     router violations
==========  ===========  ============  ===============  ===================
s27         +13.1        -19.4         -32.0, -11.3 ns  0
s28         +15.9        -1.8          -11.7, -0.05 ns  0
s29         +15.9        -6.6          -45.9, -9.9 ns   not routed
s30         +5.2         -8.8          -210.7, -240 ns  not routed
s31         +5.2         -15.1         -106.3, -54 ns   not routed
==========  ===========  ============  ===============  ===================

Slack after a comma is the total negative slack. In run s29 the entry gates
(-42.5 ps) and the match registers (-38.5 ps) were worst at global route:
the mean arrival that the budgets count from rose with the tree, and one
buffer was not enough; the select loop behind the match registers then had
-10.8 ps (``same_hi`` to ``iss_col_mask``), so these take one buffer only
in run s28. Runs s30 and s31 miss on the lane map's column registers into
the operand output's beat registers, through chains of small repair
inverters (``rebuffer*``) that the repair on global routes strung on long
wires; their placement without the split had the north centre line's M4 at
105.6% of its tracks against 74.9% in run s28. Run s28 is kept: its worst
ends at global route are the operand output's beat registers (-11.7 ps),
hold 8.7 ps, and detailed routing ended with no violation.

Run s28's split adds 448 registers (13,860 in all) and 1,551 cells at
synthesis; placed, the slice has 86,865 cells and 13,047.9 um2, and the
floorplan check reads 59.2% density around the scheduler (limit 60%).
With the strip at 38 um the same netlist read 63.0% and failed that check.

Reset outputs and the shift mode
--------------------------------

Commit 81da3e0 makes the operand output's beat load while the core is in
reset again (``tests/fourstate`` passes, and the bench fails with the
reset term inverted). Commit 45d7d3b gives the shift mode the functional
minimum delays at the ``op_`` and ``wr_`` inputs in place of the hold
exception. The sign-off's early run on run s28's placement (its timing
audit on ideal clocks) then passed ``constrained`` (19 of 19 items) and
``exceptions``, and failed ``sdc`` on the shift budgets of the
configuration, which still allowed only a minimum of 0 there. With shift
entries for ``op_*`` and ``wr_*`` in ``signoff/vrf_slice.toml`` (the same
commit) a second early run passed ``sdc`` (20 of 20), ``constrained`` and
``exceptions``.

The routed slice
----------------

The flow gate (``make gate-slice``) on run s28's extracted wires passed 8
of 8 checks without the pending list: setup +1.4 ps and hold 7.8 ps over
SS and FF, no router violation, no wiring fault, no unconstrained
endpoint. ``make equiv-slice`` proved its routed netlist equal to the RTL
in 32 s. Run r24 is the slice's whole recorded sign-off on this layout.
