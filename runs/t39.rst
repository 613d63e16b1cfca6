Runs t39 to t41: the top on the mended RTL
==========================================

The machine was replaced before these runs. ``make final-slice
abstract-routed-slice`` on commit 68843d5 rebuilt the slice, whose RTL,
constraints and flow are those of run r26. Its ``final.def`` checksum
(``17e75fe6...``) is not the one recorded for r26, but the sign-off's slack
check alone (``signoff run signoff/vrf_slice.toml --only slack``) reads the
same figures as r26: 36 of 36 items, setup +2.508 ps at SS and hold
+6.337 ps at FF. All three top runs stand on that slice, with the flow of
run t38.

Run t39 carries the APB registers' mend alone (commit 0a6f84c), run t40 a
working copy of the reconvergence stack's mend besides, which differs from
the committed one (63b85a8) in one term of a warp's busy bit, and run t41
is the top that the CI run of commit de09a89 built from a clean clone.

=======================  ===============  ===============  ===============  ===============
figure                   t38              t39              t40              t41
=======================  ===============  ===============  ===============  ===============
placed setup             +25.0 ps         +21.1 ps         +18.4 ps         +10.8 ps
after the tree           -46.1 ps         -103.5 ps        -49.7 ps         -26.8 ps
global route, setup      -80.5 ps         -227.0 ps        -156.2 ps        -162.0 ps
global route, hold       -82.6 ps         -95.3 ps         -148.4 ps        -105.0 ps
edges over capacity      290              286              252              421
router violations        0                0                0                0
repair stage, setup      -27.4 ps         -125.0 ps        -106.1 ps        -94.0 ps
repair stage, hold       -87.0 ps         -84.3 ps         -89.4 ps         -90.7 ps
flat func SS             -45.6 / -66.5    -115.8 / -93.7   -112.9 / -75.5   -99.4 / -78.2
flat func SS, TNS        -1.8 ns          -138.5 ns        -71.2 ns         -45.2 ns
flat func FF             +118.3 / -40.2   +85.4 / -59.6    +63.5 / -87.5    +70.0 / -51.8
R9, flat SS              -17.7 ps         -107.5 ps        -93.0 ps         -95.3 ps
=======================  ===============  ===============  ===============  ===============

Flat figures are setup / hold (``make flat-timing``). The placed design
changes little between the runs (80,172, 80,691 and 80,374 cells), but the
tree and the repairs after it land differently, and every figure after
placement is worse than run t38's. In t39 the worst flat path runs from
the core reset's third stage to ``u_regs.issue_seen[3]``'s reset through
thirteen buffers (830 ps), against a capture clock 90 ps earlier than the
launch. In t40 the worst paths are the load return's inputs into the load
scatter (``ld_warp[3]`` to ``load_send[3]``, -112.9 ps, and
``load_data``), the stack's probe registers and the far slice's dispatch
path (R9). Hold misses remain on scan hops into the load scatter and the
stack.

Run t41 is the CI run's top: its flow took 2,104 s, the flow gate passed
with setup (-94.0 ps, 102 ends) and hold (-90.7 ps, 7,279 ends) allowed by
the pending slack row, and its routed slice is this machine's rebuild
(the same ``final.def`` as the slice of t39 and t40). Its worst flat setup
path runs from the ``br_rpc`` inputs into the stack's outcome register
``received`` through five hold buffers that the router's setup repair put
there, and the repair stage on the routed database took none out: in its
own timing, whose port budgets count from the reference register chosen
before parasitics (run t38), these inputs do not miss. Next come the far
slice's dispatch path (R9, -95.3 ps) and ``ld_warp`` into the load
scatter's ``load_send`` (-83.7 ps). Hold misses are on scan hops into the
load scatter (``result_dst``, -78.2 ps).

The sign-off on run t41's layout ran in part (``signoff run
signoff/vrf_top.toml --only slack,electrical,crossings,ir,parasitics,corners,placement,macros,grid
-j 6``, beside ``--only bench,coverage,mutants -j 4``):

============  ==============================================================
check         run t41, ``--only``
============  ==============================================================
crossings     pass, 7 of 7 items; the APB domain's reset into ``clk``
              under its synchroniser entry
grid          pass, 7 of 7 items
placement     pass, 4 of 4 items
macros        pass, 11 of 11 items
corners       pass, 11 of 11 items
parasitics    fail, 3 of 4 items: every one of the 102,196 loaded nets
              carries parasitics at each corner, and the fourth item failed
              because the pending row of run r22's open net had nothing
              left under it; the row was removed
electrical    open, 7 of 13 items: slew over 0.32 ns on 15 pins at SS (14
              at TT, 13 at FF), the worst 1.966 ns on ``u_slice3/test_mode``
slack         open, 32 of 39 items: setup -92.2 ps at SS
              (``u_stack.g_probe[3].plain_q[2]`` to ``u_slice3/op_mask[14]``,
              83 of 37,696 ends), hold -76.3 ps at SS (``wb_dst[10]`` to
              ``u_scatter.g_slice[2].result_dst[0]``), -64.4 ps at TT and
              -58.5 ps at FF (``scan_in`` ports into ``u_regs.ops``)
ir            open, 1 of 2 items (3,821 s): VDD 2.15% (15.1 mV at
              ``u_stack.u_stack_sram0``), within 2.4%; VSS 3.12% (21.8 mV
              at ``u_stack.u_stack_sram1``, (4.72, 227.184) um)
bench         pass, 15 of 15 items
coverage      pass: lines 100% (771 of 771), branches 99.5% (197 of 198)
mutants       pass: 26 of 30 and 16 of 20 on commit de09a89; 27 of 30 and
              16 of 20 on commit 3ddabef (runs record, mutants)
============  ==============================================================

Not run on run t41: the timing audit (clocks, sdc, constrained,
exceptions), routing, antenna, power, drc, lvs, gatesim, equiv, rtl, size,
structure (7 of 7 on run t40's netlist), levels and the record. The CI run
proved the routed netlist equal to the RTL (``equiv_top``) and passed the
scan shift through all 160 chains.
