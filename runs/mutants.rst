Mutant survivors
================

The sign-off mutant check (``signoff run CONFIG --only mutants``) was run at
both levels on the RTL of commit a530374, which HEAD keeps, with the bench
before and after commit 46804fe, on the same draw.

=====  =====================  ======================  =====================
level  before, all            before, control         after, control
=====  =====================  ======================  =====================
top    27 of 30               15 of 20                16 of 20
slice  30 of 30               18 of 20                18 of 20
=====  =====================  ======================  =====================

The bars are 26 of 30 and 14 of 20. The bench stays at ten runs a level,
14.3 s at the top and 11.3 s at the slice, with coverage of lines and
branches at 100% at both levels after the change.

Commit 46804fe adds a reset of the core domain over exactly one clock edge
with ``test_mode`` high, which bypasses the synchronizers, taken just after
a writeback to every slice and a load have been accepted. The interface
states that a reset clears waiting writes and keeps the macros' contents,
so the reads that follow must return the values written before. Mutant 90,
the lost reset of ``in_valid`` in ``vrf_write_path.sv`` line 55, fails there
(slice 1, ``opnd_a`` lane 0), and a reset of two edges or more hides it
because the register clears at the second edge.

The other survivors were read against the interface and found to change
nothing that a port shows, or nothing that the interface bounds:

===========  ==========================  ================================  ==================================================
mutant       place                       change                            why no port-level test catches it
===========  ==========================  ================================  ==================================================
6 (top)      vrf_reconv_stack.sv:575     ``refill_here`` stuck at 0        ``op_ready`` of warp 11 rises a cycle later after a
                                                                           refill (4 low cycles in place of 3), within the
                                                                           interface's bound of five cycles
5 (top),     vrf_bank_column.sv:53, 54   ``read`` stuck at 1 in the        the macro's clock gate follows ``read``, so the read
103                                      read enables                      enable counts only where ``read`` is 1
97 (top)     vrf_bank_array.sv:85        ``iss_col_valid[10]`` stuck at 1  column 10 is read in every read cycle, and the
                                                                           crossbar zeroes a column that no lane pair selects
9 (top)      vrf_clock_gate.sv:14        gated clock inverted (regroup     the entry's inputs are register outputs, so it takes
                                         entry 0)                          the same values at the falling edge; a timing fault
93, 105      vrf_clock_gate.sv:12        ``~rst_n`` lost from an entry     the entry's registers have no reset and are not read
(top)                                    gate's enable                     while the entry is free
106 (top),   vrf_regroup.sv:146          terms of the tail-entry write     only a free entry is written, a free entry is never
100                                      stuck at 1                        read, and the write that takes it rewrites its match
                                                                           bits
===========  ==========================  ================================  ==================================================

Mutant 6 would be caught if the interface stated the refill time exactly;
it gives only the bound, so the bench does not test for more.

Run of commit de09a89
---------------------

The CI run of commit de09a89, with the mends of the top's RTL and the
bench's new tests, read 26 of 30 and 16 of 20 at the top, and 30 of 30 and
17 of 20 at the slice, on a new draw. The survivors of the kinds above
stand again: at the top ``refill_here`` stuck at 0 (28), a read enable (5),
the inverted gated clock (9), ``~rst_n`` lost from an entry gate's enable
(94 and 105), ``iss_col_valid`` stuck at 1 (98) and the tail-entry write
(106); at the slice a read enable (104) and the tail-entry write (101). Two
are new:

===========  ==========================  ================================  ==================================================
mutant       place                       change                            finding
===========  ==========================  ================================  ==================================================
29 (top)     vrf_reconv_stack.sv:268     ``park_choice[2]`` stuck at 1 in  the outcome that goes back from slot 0 or 1 is also
                                         the warp of the outcome that      applied to the warp in slot 2; ``outcome_order``
                                         goes back to its decision         parks one warp at a time, so slot 2 never holds
                                                                           another warp's outcome
96 (slice,   vrf_operand_out.sv:89       ``~rst_n`` inverted in the        the output beat no longer loads in reset, so
control)                                 output beat's fill                ``opnd_beat``, ``opnd_mask`` and ``opnd_map`` stay
                                                                           unknown until the first beat; the bench fails on
                                                                           it in the four-state simulator at its first edge
                                                                           after reset (``BENCH FAIL cycle 67``), but the
                                                                           sign-off's runs are two-state, where the values
                                                                           are known, and the interface gives no value for
                                                                           them after reset
===========  ==========================  ================================  ==================================================

Commit 3ddabef runs a park round for each warp in each of the three slots,
with the next slot going back first. On scratch copies with one bit of the
chosen warp forced in slot 2 (warp 29), slot 0 (warp 5) or slot 1 (warp 16)
``outcome_order`` fails (``BENCH FAIL cycle 11121: op_ready[16] is 0 with
a free credit`` for the first), and the sign-off's mutant check at the top
on that commit reads 27 of 30 and 16 of 20 on the same draw, mutant 29
caught. Mutant 96 of the slice stands as above.

Run of commit 7a87680
---------------------

On the top's RTL with the clock gates that open on early terms (commit
7a87680), the sign-off's mutant check at the top (``signoff run
signoff/vrf_top.toml --only lock,design,bench,coverage,mutants``) read
27 of 30 and 16 of 20. The survivors are of the kinds above: a read enable
(5), the inverted gated clock (9), ``refill_here`` stuck at 0 (28, now line
712), ``~rst_n`` lost from an entry gate's enable (94 and 105),
``iss_col_valid`` stuck at 1 (98) and the tail-entry write (106); none is in
the changed gates.
