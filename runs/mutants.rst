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
