Run r6: the slice's timing audit
================================

The whole sign-off runs r2 and r3 stopped the timing audit after 60 minutes
at patience 3, so the clocks, sdc, constrained and exceptions checks never
ran. With patience 6 (commit 249627c) the four checks were run alone on
run r2's routed slice, with the constraints of that commit::

    signoff run signoff/vrf_slice.toml --only clocks,sdc,constrained,exceptions

The audit traced the slice's ports one at a time for 8,264 s beside other
work on the machine. Every item of the four checks passes; each check
failed only on its stale pending row, which is now removed::

    pass port_skew/func/SS/clk 0.042157 ns (at most 0.04235), u_lane_map.stays[6]$_SDFF_PP0_/CLK at 0.3944, mean 0.3522
    pass slew/func/TT 31.853 ps (at most 60), u_operand_out.skid_beat[146]$_DFF_P_/CLK
    pass endpoints/func 0 endpoints are unconstrained
    pass reasons 0 of 6 exceptions have no reason
    pass paths 0 of 6 exceptions match no path in any mode

==========================  ==================
figure                      r2's slice
==========================  ==================
clock arrival, SS / FF      352.2 / 215.3 ps
clock skew                  65.5 ps
port register skew          42.2 ps (limit 42.35)
clock slew, TT              31.9 ps
timed endpoints             67,500
exceptions                  6
==========================  ==================

The port register skew is within 0.2 ps of its limit. Not run here: the
top's audit, and the slice's audit on the constraints that followed (the
shift mode's reset exception and the later ``op_valid`` and ``op_mask``
budgets).
