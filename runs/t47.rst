Runs t47 to t53: the far slice's dispatch path and the top's clock gates
========================================================================

Run t46 read -102.7 ps of flat setup at SS (TNS -77.9 ns) and -92.5 ps on
the far slice's dispatch path (design review R9), against -45.6 ps (TNS
-1.8 ns) and -17.7 ps in run t38. Its R9 path ran from the stack's probe
register at 609 ps through 345 ps of decision logic in the west column,
six repeaters over about 530 um (375 ps) and 130 ps inside ``u_slice3``,
into a register clocked at 550 ps. Flat timing on run t46's layout with
``u_slice3``'s clock moved (an assigned delay on its first clock buffer,
not a layout) read the far slice's inputs 19 ps better and its
``op_done`` returns 21 ps worse for each 20 ps, and the worst hold into it
at FF fell from +17.9 to +3.0 ps (the load scatter's write bus).

Synthesis of run t46's RTL saw 181 ps of slack into ``u_slice3/op_mask``
on ideal wires and left the decision eleven cells deep (474 ps). With the
synthesis constraints' allowance for the routes to each slice's ``op_``
pins (commit of ``constraints/vrf_top.synth.sdc``) it gave 274 ps there,
in the same area; a larger allowance for the far slice (460 ps) gave
245 ps but slowed the ``op_`` inputs into the dispatch's clock gate from
649 to 716 ps on ideal wires, and was not taken.

=======================  ==============  ==============  ==============  ==============  ==============  ==============
figure                   t46             t47             t49             t50             t51             t53
=======================  ==============  ==============  ==============  ==============  ==============  ==============
placed setup             +5.7 ps         +7.6 ps         +10.2 ps        +10.7 ps        +18.3 ps        +18.3 ps
after the tree           -52.9 ps        -45.8 ps        -69.1 ps        -70.8 ps        -19.0 ps        -19.0 ps
global route, setup      -137.5 ps       -134.2 ps       -149.2 ps       -213.1 ps       -83.7 ps        -83.7 ps
global route, TNS        -13.3 ns        -13.7 ns        -23.2 ns        -13.9 ns        -8.7 ns         -8.7 ns
global route, hold       -76.9 ps        -78.7 ps        -70.6 ps        -105.4 ps       -123.2 ps       -123.2 ps
edges over capacity      766             1,162           2,929           384             514             514
router violations        0               0               0               0               0               0
repair stage, setup      -97.2 ps        -105.1 ps       -148.1 ps       -94.0 ps        -53.0 ps        -68.0 ps
repair stage, hold       -46.7 ps        -37.1 ps        -31.3 ps        -40.8 ps        -39.8 ps        -31.4 ps
hold buffers, repair     10,606          10,486          11,241          370             463             1,147
flat func SS             -102.7 / -39.8  -104.5 / -35.4  -139.4 / -37.2  not run         -54.2 / -36.0   -92.1 / -25.6
flat func SS, TNS        -77.9 ns        -47.1 ns        -134.8 ns       not run         -30.9 ns        -34.8 ns
flat func FF             +80.7 / -32.7   +91.3 / -33.9   +97.8 / -34.0   not run         +114.2 / -39.9  +114.4 / -34.4
R9, flat SS              -92.5 ps        -101.8 ps       -128.5 ps       not run         -54.2 ps        -53.8 ps
cells placed             80,944          80,211          80,401          80,144          80,418          80,418
=======================  ==============  ==============  ==============  ==============  ==============  ==============

Flat figures are setup / hold (``make flat-timing``); repair stage figures
are those after it, on its extracted wires.

Run t47 has the synthesis allowance, repeaters on the ``op_done`` returns,
a delay cell on the registers' branch of each input that also feeds logic,
``u_slice3``'s clock 20 ps after its lead as built, and in the repair stage
the limits' repair and a hold repair that keeps 30 ps of setup in hand. The
decision logic took 274 ps (345 ps in run t46), the ``op_done`` returns
and the dispatch's ``op_data`` into ``u_slice3`` left the failing ends, and
the flat TNS fell to -47.1 ns; but the repeater chain into ``u_slice3``
took 462 ps for seven stages, 126 ps of it in the second, which stood
210 um from the first after placement; 96 chain stages stood over 140 um
from the one before them, and the tree's repair moved some further (one
into ``u_slice3/op_mask[25]`` from x 245 to 301 um, 257 um from the
decision logic). The worst flat path was ``op_data[193]`` into the stack's mask
clock gate, 45.8 ps of it a hold buffer that the repair stage put on the
port's own net, which has a single load.

Run t48 spaced every chain evenly again after the placement's repair and
fixed its stages: the chains into ``u_slice3`` then climbed 113 um from
their logic to a lane near the top of the north band within the first
stage (222 um), and the tree read -71.5 ps. It was stopped. Run t49
placed the stages evenly along the route through the lane and held the
input ports' nets from the repairs that pad hold: the north band's
congestion rose to 2,929 edges, the chains' stages drove 43 to 45 fF and
took 488 ps, and the repair stage's hold repair padded further on, into
setup misses (-123.3 to -148.1 ps). Neither was taken. Run t50 gives the
chains whose logic stands lowest the lowest lanes, spaces them evenly
again after repair and fixes them, and in the repair stage puts a delay
cell on the data pin of each register that an input port reaches and that
misses hold by over 40 ps, before the hold repair (139 cells, then 370
hold buffers against 10,486 in run t47). Its tree and global route were
set by four of the top's clock gates, whose enables took late signals
while their clock pins stand 140 to 260 ps ahead of their registers:
the dispatch register's and the stack's masks' (the transfer, -47 to
-71 ps after the tree) and the load scatter's (``wb_valid[3]`` into
``u_scatter.g_slice[3].u_result_gate``, -213.1 ps at global route).

Run t51 is run t50's flow on the RTL of commit 7a87680, whose four gates
open on early terms (plan, changes after the freeze). In its flat timing
at SS the enables of the dispatch register's, the masks' and the load
register's gates meet setup with 73.5, 53.0 and 112.6 ps, and the
writeback gates' miss by 3.1 ps; the repeater chain into ``u_slice3`` takes
358 ps for six stages, the decision logic 326 ps from a probe register
with 12 fF of load, and ``u_slice3``'s window captures at 569.5 ps
(550.3 ps in run t46). The flat failing ends at SS, by family:

============================================  =====  =========  ==========
family (start to end)                         ends   worst      TNS
============================================  =====  =========  ==========
dispatch register to ``u_slice3``'s window    855    -38.9 ps   -13.5 ns
dispatch register to ``u_slice2``'s window    374    -29.2 ps   -4.4 ns
``op_data`` to the stack's probe registers    98     -52.5 ps   -2.6 ns
probe registers to ``u_slice2``'s window      201    -36.2 ps   -2.2 ns
probe registers to ``u_slice3``'s window      183    -28.4 ps   -1.9 ns
probe registers to ``u_slice1``'s window      118    -30.0 ps   -1.3 ns
============================================  =====  =========  ==========

The R9 path (-54.2 ps) runs through ``u_slice3/op_valid`` into
``loaded_nonempty``. Flat timing on run t51's layout with ``u_slice3``'s
clock moved 20 ps later still (an assigned delay, as above) read -35.0 ps
into it and -39.9 ps on its ``op_done`` returns (-19.1 ps as built), TNS
-15.7 ns, and -10.7 ps of hold from ``opnd_ready[3]`` into it at FF; it
was not made.

Run t51's routed database holds three rings of metal on M1 of one clock
leaf net (``clknet_leaf_49_clk``, over five of the stack's clock gates at
x 69.7 um), which the router's own wiring check counts as faults and the
flow gate reads through the pending list. Run t52 routed that net again in
the repair stage: one ring stayed, and the net's new route read -88.5 ps of
flat setup at SS (TNS -31.7 ns); it was not taken, and ``make final-top``
rebuilt run t51's ``final.def`` bit for bit (``63299a01...``). On run t51 the
flow gate passes five other checks and allows setup (-54.5 ps) and hold
(-39.4 ps) in its own timing by the pending slack row; the routed netlist
is proven equal to the RTL (``make equiv-top``).

The sign-off on run t51's layout ran in part, in two runs of their own
(``signoff run signoff/vrf_top.toml --only slack,electrical,routing,grid
-j 6`` beside ``--only ir -j 3``):

============  ==============================================================
check         run t51, ``--only``
============  ==============================================================
grid          pass, 7 of 7 items
routing       pass, 6 of 6 items (3,784 s): the sign-off does not count the
              three rings that the router's own check finds
slack         open, 31 of 39 items: setup -62.5 ps at SS
              (``u_stack.g_probe[2].top_hit_q[1]`` to ``u_slice2/op_mask[6]``,
              176 of 37,696 ends, 3.383 ns in all), output setup -6.0 ps on
              ``op_ready[15]`` (2 ends), hold -42.4 ps at SS (``op_data[24]``
              to ``u_dispatch.g_slice[0].held_pc[21]``, 5,423 ends), -38.3 ps
              at TT and -40.4 ps at FF (a scan hop from the load scatter's
              writeback register to its load register, 5,479 and 7,017 ends)
electrical    open, 10 of 13 items: slew 0.358 ns on one pin at SS
              (``load_slew82567/A``, a buffer of the repair stage's limits
              repair on the ``test_mode`` tree), and ``op_data[193]``
              meeting logic with no port buffer
ir            open, 1 of 2 items (1,449 s): VDD 2.15% (15.1 mV at
              ``u_stack.u_stack_sram0``), within 2.4%; VSS 2.55% (17.9 mV
              at ``u_stack.u_stack_sram1``, (4.72, 227.184) um)
============  ==============================================================

Against run t46 setup improves (-91.2 ps, 206 ends, 8.7 ns) and so does
the output budget (-19.9 ps on ``op_ready[17]``), the slews (15 pins, the
worst 1.833 ns) and the VSS drop (2.60%); hold at TT and FF reads 2.3 and
1.4 ps worse, and the failing hold ends rise from 1,065 to 1,976 to 5,423
to 7,017, as the repair stage's hold repair, which keeps 30 ps of setup in
hand, added 463 buffers against 10,606.

Run t53 is run t51's routed database through the repair stage as
committed: an input whose net the repairs had split over several cells
gets its port buffer again (``op_data[193]``, which reached four cells
straight from its pin in run t51 and failed the sign-off's electrical
check), and hold misses over 30 ps are padded (over 40 ps in run t51),
port-fed ones by a delay cell on the register's data pin first (927 cells,
then 1,147 hold buffers). It changed 4,919 cells and routed 8,629 nets
again with no router violation, and the router's wiring check finds no
fault on it. Flat hold improves to -25.6 ps at SS and -34.4 ps at FF; the
far slice's path stays at -53.8 ps, but the ``op_ready`` outputs read
-92.1 ps (14 ends from the stack's warp registers, -67.6 ps from its probe
registers; -38.5 and -40.0 ps in run t51) against the flat reference,
u_slice0's ``skid_beat[1599]`` at 533.1 ps with 30.3 ps of
reconvergence credit; their cone's first gate (``_15717_``, a NOR2x1)
drives 12.1 fF at 117 ps of slew there. The flow gate passes 8 of 8 checks,
setup (-59.3 ps) and hold (-32.8 ps) by the pending slack row, and the
routed netlist is proven equal to the RTL.

The sign-off on run t53's layout ran in part, in two runs of their own
(``signoff run signoff/vrf_top.toml --only slack,electrical,routing,grid
-j 8`` beside ``--only ir -j 4``):

============  ==============================================================
check         run t53, ``--only``
============  ==============================================================
grid          pass, 7 of 7 items
routing       pass, 6 of 6 items (4,212 s): no rule violation, open or
              short on 100,998 signal nets
slack         open, 31 of 39 items: setup -64.1 ps at SS
              (``u_stack.g_probe[2].top_hit_q[1]`` to ``u_slice2/op_mask[6]``,
              177 of 37,696 ends, 3.35 ns in all), output setup -25.3 ps on
              ``op_ready[15]`` (4 ends, from ``u_stack.g_warp[12].top_path_q``),
              hold -30.2 ps at SS (``op_data[334]`` to
              ``u_dispatch.g_slice[3].held_op[46]``, 3,632 ends), -29.3 ps at
              TT and -32.9 ps at FF (4,393 and 5,996 ends)
electrical    open, 7 of 13 items: slew over 0.32 ns on 5 pins at SS, 3 at TT
              and 2 at FF, the worst 0.415 ns on ``load_slew82567/A`` and
              0.335 ns on ``u_scatter.g_slice[3].u_result_gate.u_icg/SE``;
              port buffers pass
ir            open, 1 of 2 items (1,629 s): VDD 2.15% (15.1 mV at
              ``u_stack.u_stack_sram0``), within 2.4%; VSS 2.55% (17.9 mV
              at ``u_stack.u_stack_sram1``, (4.72, 227.184) um)
============  ==============================================================

Against run t51, hold improves at every corner and the slews of the
``test_mode`` tree's buffers rise over the limit at five pins; the output
budget of ``op_ready`` is missed by 25.3 ps, against 6.0 ps in run t51 and
19.9 ps in run t46. A pass of sizes alone after the repair stage's hold
repair, which might take back what its padding cost the ``op_ready`` cone,
was not run. Run t53 is the layout that ``make final-top`` builds from the
committed flow. Not run on it: the timing audit, antenna, power,
drc, lvs, gatesim, crossings, and the record.
