# Ironwork-VRF

Ironwork-VRF is the register file of one GPU compute unit: four hardened
slices under a shared top, in ASAP7 at 847 ps (1.18 GHz, SS, 0.63 V,
100 C). Each slice holds 32 registers of 32 bits for 8 warps of 32 threads
in 32 two-clock 128x64 SRAM macros, and delivers the two source operands of
one warp instruction per cycle. Diverged warps are compacted by a regroup
scheduler that merges thread pairs of several warps at one PC into one
issue. The top dispatches ops by per-warp credits, keeps each warp's
reconvergence stack in two more macros, scatters load returns and holds the
APB registers.

![placed slice, run s15](doc/images/vrf_slice_place.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). The runs record is in runs/.

## Status

The RTL, the testbench and the flow through global route stand at full
size at both levels. Nothing is signed off. A first pass took the slice
through its clock tree, detailed route and GDS to a whole sign-off run
(run r1): SIGNOFF FAIL, with 93,926 router markers left in the south band,
-72.3 ps of setup at SS, LVS shorts and 1.02% of IR drop against 0.6%.
Every sign-off check that needs a clean routed layout is open in
`signoff/pending`. The figures below come from commit 1f9e888 and the runs
named in runs/: the layout figures from runs s15 and t9, which `make ci` in
a fresh clone of commit 95f1483 reproduced exactly, and the bench figures
from the sign-off command's bench check at 1f9e888. Mutants and coverage
were run at c17ba7b, whose RTL is the same.

| target | limit | measured | run |
| --- | --- | --- | --- |
| warp ops per cycle, sustained workload | at least 1.0 | 1.0 | bench `test=workload` |
| operand latency without conflicts | at most 5 cycles | 4 | bench, every run |
| bench runs passing (Verilator, sign-off) | all | 10 of 10 | `signoff --only design,bench`, both levels |
| mutants caught | 26 of 30, and 14 of 20 in control | passed at both levels | `signoff --only mutants`, commit c17ba7b |
| coverage of lines and branches | 90% | passed (3 of 3 items) | `signoff --only coverage`, commit c17ba7b |
| slice cells at synthesis (`LANES` = 32) | estimate 70,000 | 68,635 first (71b274e), 64,108 now | s1, s12 |
| top's own cells at synthesis | estimate 30,000 | 41,922 first (d6d1754), 45,313 now | t1, t8 |
| cells as placed, four slices and top | estimate 310,000 | 389,059 | s15, t9 |
| block outline | 2:1, long edges N and S | 639.36 x 319.68 um | t8 |
| slice outline, utilization of cells and macros | 56% at start | 139.86 x 259.47 um, about 58% placed | s15 |
| placed worst setup slack at SS, slice | -42 ps or better | +16.4 ps | s15 |
| select loop slack in hand, slice, placed | at least 85 ps | 275.8 ps | s15 |
| placed worst setup slack at SS, top | -42 ps or better | -114.1 ps (missed; -269.8 ps at global route) | t9 |
| slice global route | no overflow | 2,977 gcell edges short, -33.2 ps (missed) | s15 |
| top global route | no overflow | 0 edges short | t9 |
| density around the scheduler, slice | under 60% | 59.1% | s15 |

Closed: the interface and plan, the reference model and the self-checking
bench (ten runs, all passing), the full RTL at 32 lanes, constraints in
both modes at both levels with early sign-off passing on the placed
databases, the 2:1 outline, scan chains stitched at both levels (32 in each
slice, 32 of the top's own, at most 512 flops), the four-state reset run and
the floorplan and scan check.

Open: the top's placed timing (input logic behind `op_` in dispatch and the
far slice's scan outputs), the slice's global route in the south band and
everything after it (r1 shows what the next pass must fix), the top's clock
tree, routing and GDS, every whole sign-off run but r1, and the R9 test at
16 lanes, which are not built. `signoff/pending` lists each item with its
figure.

`LANES` stays at 32. The slice's count is within 10% of its estimate at 32
lanes; 16 lanes would halve the issue rate below the 1.0 goal and leave the
storage unchanged. The top is over its estimate by the stack's register
rows (7,850 flops) and the writeback and load registers (5,908), which the
lane count does not change.

## Tools

The project needs the `signoff` command installed on the machine; only its
verdict SIGNOFF PASS counts as signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each one runs
are listed in `tools/README.rst`. The open tools used besides them are
OpenROAD (pictures and the floorplan check), Verilator and KLayout.

## Test

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at
both levels, the flow at full size through global route at both levels, early
sign-off and the floorplan and scan check on each placed level (and on a
broken copy, which must fail), and the four-state reset run (and a broken
copy of the RTL, which must fail). It takes about an hour.
