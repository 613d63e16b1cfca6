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

![routed slice, run r8](doc/images/vrf_slice_route.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). The runs record is in runs/.

## Status

Nothing is signed off. Both levels run from RTL to GDS through the make
stages on the outline of this commit, dirty as both layouts still are, and
`signoff/pending` lists every open item with its figure.

The slice's south band is 27 um taller than before (88.44 um, in a
139.86 x 286.47 um slice), because the two read crossbars must carry about
2,048 column bits across the slice's centre line whatever the placement;
at 61.44 um its M4 was 121% full there (runs s19 to s21). With the taller
band no gcell edge is short at global route, and the slice routes to GDS
(run r8). Its first recorded sign-off (run r10) passes 21 checks, the
timing audit, equivalence, gate-level simulation and mutants among them.
Open there are routing, drc and lvs (5,442 router markers, 4,742 of them at
the macros' pin edges, where the kit's abstract of `fakeregfile_128x64`
puts each M4 pin 0.024 um from the end of a supply rail), setup (-108.2 ps
at SS on registers behind `op_mask`), IR drop (0.733% against 0.6%) and
one slew and one port buffer. The block follows at 693.36 x 346.68 um.

At the top, global placement had left cells over the slices, and repair
buffered their nets round a slice before the last legalization moved the
cells back. Legalizing after global placement and after the repeaters, and
holding the `op_` nets to the slices on M6 and M7, takes the top's placed
worst slack to -40.1 ps with every `op_` end met (run t29, against
-329.9 ps in run t24). Through the tree and routing (run r9) the top's
register clock arrivals spread from 16 to 112 ps at global route, hold
repair added about 40,000 buffers, the south strip ran out of tracks and
the route ended with 923,921 router violations. Flat timing of the two
routed levels reads -304.9 ps of setup and -154.2 ps of hold at SS
(run r12). The top has not had a whole sign-off run on this outline; run
r11 judged its timing, power and IR drop alone (setup -296.2 ps and hold
-113.8 ps at SS, IR drop 3.12% and 4.17% against 2.4%).

The figures below name their runs. Runs s21, r8, r10, t29, r9 and r12 are
on the RTL of commit a530374, which HEAD keeps, and on the slice outline of
commit 9239377; the CI figures are those of `make ci` on a clean clone of
commit 26fec3c (20 of 20 parts passed in 56 minutes).

| target | limit | measured | run |
| --- | --- | --- | --- |
| warp ops per cycle, sustained workload | at least 1.0 | 1.0 | r10 bench `test=workload` |
| one warp alone, ops per cycle (R3) | 1.0 | 1.0 | r10 bench `test=window` |
| operand latency without conflicts | at most 5 cycles | 4 | r10 bench |
| bench runs passing (Verilator, sign-off) | all | 13 of 13 (slice), 14 of 14 (top) | r10; CI |
| bench on the routed netlist (gatesim) | all | 20 of 20 items (slice) | r10 |
| mutants caught | 26 of 30, and 14 of 20 in control | top 27 of 30 and 16 of 20; slice 30 of 30 and 18 of 20 | CI; runs record, mutants |
| coverage of lines and branches | 90% | 100% at both levels | runs record, mutants; r10 |
| layout netlist equal to the RTL | proven | slice and top proven at global route | CI |
| final netlist equal to the synthesized one (sign-off equiv, rtl) | proven | slice proven | r10 |
| slice cells at synthesis (`LANES` = 32) | estimate 70,000 | 68,635 first (71b274e), 64,108 at s12 | s1, s12 |
| top's own cells at synthesis | estimate 30,000 | 41,922 first (d6d1754), 45,313 at t8 | t1, t8 |
| cells as placed, four slices and top | estimate 310,000 | 403,035 (4 x 80,551 + 80,831) | s21, t29 |
| block outline | 2:1, long edges N and S | 693.36 x 346.68 um, 2.000:1 | layout check, CI |
| slice outline, utilization of cells and macros | 56% at start | 139.86 x 286.47 um, 53.2% placed | s21 |
| channels between slices | at most 12 um | 10.476 um | layout check, CI |
| SLVT share of cells | at most 35% | 0% at both levels | layout check, CI |
| every third M7 track free at the top | free | 3,612 of 10,834 reserved, none used | layout check, CI |
| placed worst setup slack at SS, slice | -42 ps or better | +8.1 ps | s21 |
| select loop slack in hand, slice, placed | at least 85 ps | 139.2 ps | s21 |
| placed worst setup slack at SS, top | -42 ps or better | -40.1 ps, every `op_` end met | t29 |
| slice global route | no overflow | 0 gcell edges short; centre lines at 79% (south) and 84% (north) of the M4 tracks | s21 |
| top global route | no overflow | 0 edges short, -111.8 ps | t29 |
| density around the scheduler, slice | under 60% | 58.7% | s21 |
| slice routed setup at SS (sign-off) | 0 or better | -108.2 ps, 1,691 of 31,474 ends (missed) | r10 |
| slice routed hold, both modes (sign-off) | 0 or better | met | r10 |
| slice router markers (sign-off) | none | 5,442, 4,742 of them at macro pin edges (missed) | r10 |
| slice timing audit (clocks, sdc, constrained, exceptions) | pass | pass | r10 |
| slice static IR drop | at most 0.6% | 0.733% (VDD), 0.705% (VSS) (missed) | r10 |
| top static IR drop, bump sources | at most 2.4% | 3.12% (VDD), 4.17% (VSS) (missed) | r11 |
| top routed setup / hold at SS (sign-off, slices by their views) | 0 or better | -296.2 / -113.8 ps (missed) | r11 |
| top routed | no violations | 923,921 router violations (missed) | r9 |
| flat setup, func, SS / FF | 0 or better | -304.9 / -14.4 ps | r12 |
| flat hold, func, SS / FF | 0 or better | -154.2 / -141.9 ps | r12 |
| scan chains, shift run | every chain returns its pattern | 32 of 32 (slice), 160 of 160 (top) | `tests/scan/run.sh`, CI |

Closed: the interface and plan, the reference model and the
self-checking bench, the full RTL at 32 lanes, constraints in both modes at
both levels with early sign-off passing on the placed databases, the 2:1
outline, placed timing within 5% of the period at both levels, global route
of the slice with no short edge, scan chains stitched at both levels and a
shift simulation through every chain, clock trees at both levels,
equivalence of the layout netlists with the RTL, the four-state reset run,
the layout checks (floorplan and scan targets, SLVT share, slice
utilization, channels, free M7 tracks), each of which fails on a broken
copy in `make ci`, and timing views of the routed slice written one corner
a session for the top's tree.

Open:

- the slice's router markers at the macro pins, which the kit's macro
  abstract forces, and its 700 other markers, its setup at SS and its IR
  drop (run r10);
- the top's clock tree, whose spread grows sevenfold at global route and
  sets off hold repair on every port, and with it the top's route (run r9);
- a whole sign-off of the top, its timing audit and its IR drop on a clean
  route;
- the RTL freeze, which waits for the routes above;
- the R9 test at 16 lanes, which is not built;
- mutant survivors that no port-level test can reach, each with its reason
  in the runs record (mutants).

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

It runs the sign-off command's lock, design, bench, coverage and mutant checks at
both levels, the flow at full size through global route at both levels,
equivalence of both levels' layout netlists with the RTL (and a broken copy
that must differ), early sign-off and the floorplan and scan check on each
placed level, the layout checks (SLVT share, slice utilization, channels,
free M7 tracks) and the scan shift run through every chain at both levels,
each with broken copies that must fail, and the four-state reset run (and a
broken copy of the RTL, which must fail). It takes about an hour.

The rest of the flow is run by hand, as it takes longer than CI allows:
`make final-slice final-top` builds the clock trees, routing and GDS of
both levels (the top's tree and later stages wait for the routed slice's
timing views), `make flat-timing` times the hierarchy flat, and
`signoff run signoff/vrf_slice.toml` and `signoff run signoff/vrf_top.toml`
judge the routed levels, one at a time.
