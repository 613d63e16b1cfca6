Four defects at the block's ports
=================================

Four cases that are legal by the interface and the requirements failed at
the block's ports. Each was mended at its cause, and each has a bench test
that fails on the RTL before the mend and passes after it (runs below, at
seed 1, in the simulator, and in the sign-off's bench check).

Outcome during a wait of several pops
-------------------------------------

An op that pops a second row waits in its dispatch register until the
stack's refill lands. The stack decided an outcome of the same warp on the
state as it stood, half-popped, so the waiting op then met the pushed row,
missed it and issued with the outcome's new mask. With three rows at
``0x1DF0`` and an outcome (report ``ffffffff``, taken ``5a5a5a5a``, neither
path at the reconvergence PC) one edge after the popping op, the op issued
with ``5a000000`` instead of ``ffffffff``, ``STATUS.report`` was set, and
two rows stayed under a pushed row. With two rows the pop and the decision
fell in one cycle and the result was right.

An outcome whose decision now meets a pop of its warp (an op popping at
that edge, or one waiting in the top to pop a further row), or that follows
a held outcome of its warp, parks in one of three slots and leaves the warp
as the op's arrival leaves it. It goes back to its decision once no op of
its warp waits and no older outcome of the warp is parked, with a refill
that lands at that edge copied into its view. Every kind of decision (a
push, a second path already running, a partial report that only collects,
and the report bit) keeps this order. ``br_ready`` is 0 while an outcome is
parked, from a register, and the warp's ``op_ready`` is 0 while its outcome
is parked.

The test ``outcome_order`` nests two, three or four rows, pops them all with
one op at E0, and sends one of four kinds of outcome (a push, the second
path of the row below, a report in two pieces, a uniform outcome) at
E0 - 1 to E0 + 6, 96 rounds and a first round that is the case as found. It
checks the popping op's mask, the warp's later ops and arrivals, and
``STATUS`` after every eight rounds. Before the mend::

    BENCH FAIL cycle 357: slice 1: opnd_mask 5a000000, due ffffffff: beat 0 pc 0000077c ...

Run alone, 62 of the 96 rounds failed, as the case describes: with the
push and the pieces, at E0 - 1 and E0 behind two rows, at E0 - 1 to E0 + 3
behind three, and at every delay behind four.

APB reset after a SNAP write
----------------------------

``vrf_apb_regs`` registered a ``SNAP`` write in ``start`` and raised
``snap_request`` one pclk edge later. An APB reset within that period
cleared ``start`` first, so the request never reached ``clk``: with
``presetn`` 100 to 7,500 ps after the write's edge the counts from before
the write stayed. The clear bit is now taken in the setup phase of the
write and the request rises at the access edge itself, so it stands for a
whole pclk period before a reset can clear it, with the clear bit a cycle
ahead of it as before.

The test ``reset_apb`` gained a section that writes ``SNAP = 3`` and
asserts ``presetn`` 100, 2,500, 5,000, 7,500, 9,900, 10,100 and 15,000 ps
after the write's edge, then takes a snapshot and expects every word at
zero. Before the mend::

    BENCH FAIL cycle 2629: reset_apb: SNAP = 3 written 100 ps ahead of presetn, then STATUS 00000002, ISSUES 1 1 1 1, OPS 1 1 1 1

Snapshot registers under a core reset
-------------------------------------

A core reset cleared ``snap_status``, ``snap_issues`` and ``snap_ops`` at a
``clk`` edge, with their clock gate forced open, while the pclk side
qualified its reads only with ``busy``. A read whose setup edge fell while
the clear settled could take some bits old and some zero. The registers
are now cleared only while both domains are in reset together (the APB
domain's reset reaches ``clk`` through a new two-flop synchronizer), and no
copy is made while the core domain is in reset, so a core reset alone
leaves them unchanged and every read returns the snapshot, or zero while
``busy`` is 1. The sign-off configuration lists the new synchronizer, and
the qualified crossing's reason now covers the clear.

The test ``reset_core`` opens with a snapshot of counts that differ by
slice and a report bit, then resets the core domain alone twelve times
(assertion 0.2 to 9.8 ns after a pclk edge, held two to four pclk edges,
the last four through the test bypass) while the nine words are read back
to back, each read expected to return the snapshot. Before the mend::

    BENCH FAIL cycle 728: apb: 010 reads 00000000, the snapshot held 00000002

Starvation guard and even threads (ECO revision)
------------------------------------------------

The ECO patch judged a diverged warp by columns, so a warp with a pending
thread in every lane pair, such as the even-thread split ``5555_5555``,
was never served by the guard. The patch, the reference model and the
layout script's guard term now judge by threads (run e3). The starve test
gained a round with warp 3 at ``5555_5555`` while warp 0 sends at every
edge at which it is ready, expected to issue within eight merges. On the
column rule::

    BENCH FAIL cycle 853: op_ready[0] is 1 with no free credit

(at the guard merge the model serves warp 3 and the RTL warp 0). The
starve test on the base RTL under the base rule still fails, as the CI case
expects.

Runs after the mends
--------------------

On commit 63b85a8, which holds all three mends of the top's RTL:

* the bench at seed 1 in the simulator: ``outcome_order``, ``workload``,
  ``split``, ``window``, ``parity``, ``reconverge``, ``reset_core``,
  ``reset_apb``, ``apb`` and ``random`` at seeds 1 to 30 pass;
* ``signoff run signoff/vrf_top.toml --only bench`` (the bench in
  Verilator): 15 of 15 items, 87 s; ``--only design``: 14 of 14;
* the four-state reset run: ``FOURSTATE PASS``.

On commit 9940aff's ECO bench with the guard patch of commit 325e3f1:
``starve``, ``workload``, ``reset_apb``, ``reset_core`` and ``random`` pass,
and ``starve`` on the base RTL under the base rule fails (``op 0 of warp 7
of slice 2 issued 179 merges after the hold, over the bound of 8``).

On the netlist of run t40 (runs t39 to t41), whose stack differs from
commit 63b85a8 in one term of a warp's busy bit, ``signoff run
signoff/vrf_top.toml --only crossings,structure`` passed 7 of 7 items each;
the APB domain's reset into ``clk`` is found as
``u_apb_reset.u_third`` to ``u_apb_reset_sync.meta``, under its
synchroniser entry, and the snapshot registers' paths to ``read_q`` under
the qualified entry.
