Run t20: a send register between dispatch and the slices (not taken)
====================================================================

The dispatch paths of run t16 start at ``op_data`` (380 ps into the cycle)
and pass the pc compare with every warp's two stack rows before the issue
decision, the probe registers and the ready bits. The compare alone ends
near 750 ps of the 798 ps that the flops allow, so no decision fits behind
it in the same cycle.

Run t20 registers the raw compare results of each incoming pc per warp,
together with whether a push happened at that edge, and decides behind the
flops. ``op_ready`` becomes an AND of flops, which never depends on an input
port. The stack works out its push and pop outcome for each arrival case
ahead of the action, which only selects one at the end, and waiting refills
take the stack memory's read port first. The decision then needs a cycle of
its own, so the op passes a send register in the dispatch before it leaves
for the slices, and the slice writes it into its window at E0 + 2.

Run on the RTL of run t16 with the slice of run s16 (placement only)::

    setup wns -146.8 ps, tns -4250.0 ps                     (placement)

==============================================  ============  ============
figure                                          t16           t20
==============================================  ============  ============
placed WNS                                      -159.8 ps     -146.8 ps
placed TNS                                      -15.2 ns      -4.3 ns
compare flops (``issue_q``, ``hit_*`` before)   -159.8 ps     +14.6 ps
ready bits                                      -117.8 ps     +69.4 ps
masks and stack read enable                     -87.3 ps      +12.9 ps
``u_slice3/op_mask``                            -106.4 ps     -30.8 ps
operand latency (bench)                         4             5
one warp alone, ops per cycle (bench)           1.0           0.8
==============================================  ============  ============

The worst end of run t20 is a far ``scan_out`` pin, which run t17 mends,
then the stack memory's read address (-90.0 ps).

The bench passes with its single-warp bound lowered, but the change breaks
two rows of the design review: one warp alone no longer issues every cycle
(R3), as its four credits now take five cycles to return, and the far
slice's path from E0 to E1 no longer closes in one cycle (R9). The send
register is therefore not taken. The raw compare flops, the ready bits from
flops and the precomputed stack outcome are kept as the starting point of
the next attempt, which must keep E1 at E0 + 1.
