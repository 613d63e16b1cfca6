ECO bench
=========

The bench of the ECO revision is tb/ with ``eco/tb/vrf_tb.patch`` applied
in ``build/eco``. It turns on the reference model's starvation guard and
adds the starve test. The runs below are on the RTL of commit 1cc9758 with
``eco/rtl/vrf_regroup.patch`` of commit 02fa63e.

With the guard switched off, the base bench prints exactly what it printed
before the model gained the guard, in all ten runs. The sign-off bench check
of ``signoff/vrf_slice.toml`` passes 13 of 13 items with 1.0 warp ops per
cycle and an operand latency of 4 cycles.

The starve test holds a slice while the starved warps write their ops
behind two full-width ops of every lower warp, then lets the lower warps
send without a gap for 160 cycles. Each merge after the hold is counted by
its A/B beat at the ``opnd_`` pins. On the ECO RTL::

    starve: slice 2 warp 7 mask 0000ffff issued at merges 6 14 22 30 of the 156 made while the warps below sent
    starve: slice 2 warp 6 at the pc of warp 7 issued at merge 182
    FIGURE starve_issues_per_cycle 1.0000
    starve: slice 3 warp 5 mask ffff0000 issued at merges 4 28 of the 156 made while the warps below sent
    starve: slice 3 warp 6 mask 00ff00ff issued at merges 12 36 of the 156 made while the warps below sent
    starve: slice 3 warp 7 mask 3fffffff issued at merges 20 44 of the 156 made while the warps below sent
    starve: slice 1 warp 7 mask 55555555 issued at merges 181 182 of the 156 made while the warps below sent

A lone diverged warp is served every eighth merge, and each of three every
24th, which is the bound. Warp 7 with mask ``5555_5555`` has a pending pair
in every column, so it is not diverged and waits for the fixed priority, as
does the full warp 6 at the pc of a diverged warp 7.

On the base RTL the same test under the base rule (``+base_rule``) fails::

    BENCH FAIL cycle 572: starve: op 0 of warp 7 of slice 2 issued 179 merges after the hold, over the bound of 8

=================================  ===============  ===============  ========================
bench runs                         base RTL,        base RTL,        ECO RTL,
                                   base rule        guard on         guard on
=================================  ===============  ===============  ========================
the ten runs of the base bench     10 pass          4 pass           10 pass
starve                             fails (179       fails (model,    passes
                                   merges)          cycle 368)
=================================  ===============  ===============  ========================

With the guard on, the base RTL fails split, reconverge, reset_core,
reset_apb, both random runs and starve against the model, at the first
guard merge that takes a diverged warp. Workload, window, parity and apb
have no diverged warp at a guard merge and pass. The base bench, with the guard off,
fails split and reconverge on the ECO RTL in the same way.

``signoff run signoff/vrf_slice_eco.toml --only bench,coverage,mutants``
passes all three. The bench passes 14 of 14 items, with 1.0 warp ops per
cycle on the sustained workload, where no warp diverges and every guard
merge falls back to the base rule. Coverage of lines is 326 of 326 and of
branches 67 of 67. The mutants are caught 30 of 30 and 18 of 20 in control
logic, with survivors 101 (a term of the tail-entry write stuck at 1) and
104 (``read`` stuck at 1 in a read enable), the same kinds as on the base
slice (mutants record). Mutant 92, the guard's ``guard_count == 3'd7``
stuck at 0, is caught by the starve test.

Not checked here: the ECO revision at the top level, and the bench on any
netlist of the ECO revision.
