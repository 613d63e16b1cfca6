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
stages, and each has had one whole sign-off run on its routed layout (runs
r2 and r3), dirty as both layouts are; `signoff/pending` lists every open
item with its figure.

The top's dispatch logic now meets placed timing: the op's pc compare is
registered at E0 and the issue decision is made between E0 and E1, with
the slice taking `op_valid` and `op_mask` later than `op_data`, so no cycle
is added (run t23). Every top chain starts and ends on a flop beside its
pins (run t17). The top's 52 failing ends at placement (run t24) are all
slice pins: `op_mask` behind a string of slew buffers that repair loops
away from the dispatch logic (-329.9 ps on two ends, the rest to
-117.8 ps) and the slice 3 `scan_in` pins (to -40 ps). At global route the
top reads -167.6 ps.

The slice still does not route: its read crossbars fill every vertical cut
of the south band, and with the new grid (M6 at 10.8 um over the band, rail
vias on the tracks) 4,676 gcell edges are short at global route (run s19); carried through the
tree and routing, it had 238,392 router violations when stopped (run r7).
The top's supply grid had lost its M7 straps outside the slices; with them
restored the static drop on run r3's layout is 2.99% (VDD) and 4.24% (VSS)
against 2.4%, and the slice reads 0.88% against 0.6% (run r5). The slice's
timing audit passes clocks, sdc, constrained and exceptions on run r2's
layout (run r6). Run r4 built the top's tree on the routed slice's views
(slice pins clocked about 400 ps ahead of the top's registers), but hold
repair at global route then added 16,716 buffers in the south strip and
the run was stopped. Flat timing across the hierarchy was last run on r2
and r3 (setup -287.3 ps, hold -26.4 ps at SS).

The figures below name their runs; runs s19 and t24 are on commit b419165,
whose RTL HEAD keeps. The bench figures are those of the sign-off bench on
commit a530374, the mutant and coverage figures those of CI on commit
75826ad and of the working copy of run t23.

| target | limit | measured | run |
| --- | --- | --- | --- |
| warp ops per cycle, sustained workload | at least 1.0 | 1.0 | bench `test=workload`, a530374 |
| one warp alone, ops per cycle (R3) | 1.0 | 1.0 | bench `test=window`, a530374 |
| operand latency without conflicts | at most 5 cycles | 4 | bench, a530374 |
| bench runs passing (Verilator, sign-off) | all | 13 of 13 (slice), 14 of 14 (top) | a530374 |
| bench on the routed netlist | all | 20 of 21 items; the failing item is a stale pending row | r2 (slice) |
| mutants caught | 26 of 30, and 14 of 20 in control | top 27 of 30 and 15 of 20; slice 30 of 30 and 18 of 20 | t23 working copy |
| coverage of lines and branches | 90% | passed at both levels | CI, 75826ad |
| layout netlist equal to the RTL | proven | slice 53 s, top 28 s, at global route | `make equiv-slice`, `make equiv-top` on s19, t24 |
| slice cells at synthesis (`LANES` = 32) | estimate 70,000 | 68,635 first (71b274e), 64,108 at s12 | s1, s12 |
| top's own cells at synthesis | estimate 30,000 | 41,922 first (d6d1754), 45,313 at t8 | t1, t8 |
| cells as placed, four slices and top | estimate 310,000 | 401,017 (4 x 80,177 + 80,309) | s19, t24 |
| block outline | 2:1, long edges N and S | 639.36 x 319.68 um, 2.000:1 | layout check, t24 |
| slice outline, utilization of cells and macros | 56% at start | 139.86 x 259.47 um, 58.9% placed | layout check, s19 |
| channels between slices | at most 12 um | 10.476 um | layout check, t24 |
| SLVT share of cells | at most 35% | 0% at both levels | layout check, s19 and t24 |
| every third M7 track free at the top | free | 3,330 of 9,990 reserved, none used | layout check, t24 |
| placed worst setup slack at SS, slice | -42 ps or better | +17.3 ps | s19 |
| select loop slack in hand, slice, placed | at least 85 ps | 131.9 ps | s19 |
| placed worst setup slack at SS, top | -42 ps or better | -329.9 ps on two `op_mask` ends, -117.8 ps on the rest (missed); dispatch logic met | t24 |
| slice global route | no overflow | 4,676 gcell edges short (missed) | s19 |
| top global route | no overflow | 0 edges short, -167.6 ps | t24 |
| density around the scheduler, slice | under 60% | 59.2% | s19 |
| slice routed setup at SS (sign-off) | 0 or better | -49.6 ps, 595 of 31,408 ends | r2 |
| slice timing audit (clocks, sdc, constrained, exceptions) | pass | pass, port register skew 42.2 ps of 42.35 | r6 (on r2) |
| slice static IR drop | at most 0.6% | 0.883% (VDD), 0.659% (VSS) | r5 |
| top static IR drop, bump sources | at most 2.4% | 2.99% (VDD), 4.24% (VSS), on r3's layout with the new grid | r5 |
| flat setup, func, SS / FF | 0 or better | -287.3 / -70.9 ps | `make flat-timing`, r2 and r3 |
| flat hold, func, SS / FF | 0 or better | -26.4 / -33.2 ps | `make flat-timing`, r2 and r3 |
| scan chains, shift run | every chain returns its pattern | 32 of 32 (slice), 160 of 160 (top) | `tests/scan/run.sh` on s19 and t24 |

Closed: the interface and plan, the reference model and the
self-checking bench, the full RTL at 32 lanes, constraints in both modes at
both levels with early sign-off passing on the placed databases, the 2:1
outline, scan chains stitched at both levels and a shift simulation through
every chain, clock trees at both levels, equivalence of the layout netlists
with the RTL, the four-state reset run, and the layout checks (floorplan
and scan targets, SLVT share, slice utilization, channels, free M7 tracks),
each of which fails on a broken copy in `make ci`, and timing views of the
routed slice written one corner a session for the top's tree.

Open: the top's `op_mask` and slice 3 `scan_in` paths at placement and
the `op_mask` detours round the west column's corner at global route, the
slice's routing in the south band, which needs the read crossbars split or
a larger slice (runs s17, s19), the top's tree on the routed slice's views
without runaway hold repair (run r4), IR drop at both levels, the top's
timing audit, the RTL freeze, the R9 test at 16 lanes, which is not built,
and mutants that survive without a test that catches them (the stack's
refill flag and the slice's tail-entry write among them).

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
broken copy of the RTL, which must fail). It takes a little over an hour.

The rest of the flow is run by hand, as it takes longer than CI allows:
`make final-slice final-top` builds the clock trees, routing and GDS of
both levels (the top's tree and later stages wait for the routed slice's
timing views), `make flat-timing` times the hierarchy flat, and
`signoff run signoff/vrf_slice.toml` and `signoff run signoff/vrf_top.toml`
judge the routed levels, one at a time.
