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

![routed slice, run r2](doc/images/vrf_slice_route.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). The runs record is in runs/.

## Status

Nothing is signed off. Both levels now run from RTL to GDS through the
make stages, and each has had one whole sign-off run on its routed layout,
dirty as both layouts are. The slice (run r2) routes with 223,432 router
markers left in the south band and ends SIGNOFF FAIL with its open items in
`signoff/pending`: setup -49.6 ps at SS, 0.93% of IR drop against 0.6%,
slew on 92 pins, and the shorts, opens and spacing faults of the unfinished
route; its routed netlist passes the gate-level bench and is proven equal
to the RTL. The top (run r3) routes with 1,175 markers, nearly all at the crowded
pins of the west edge; its sign-off run finds setup -239.2 ps and hold
-72.0 ps at SS, a static drop of 40.2% on VDD and 43.7% on VSS, worst in the north
band above the last row of bumps, bump pads wider than M9 allows, and
the reset synchronizers' first stages feeding more than their second
(runs/r3.rst). Flat
timing across the hierarchy (`make flat-timing`, each slice by its own
routed netlist and parasitics) misses setup by 287.3 ps at SS in the
functional mode, worst on the far slices' scan outputs and the dispatch
logic behind `op_data`, and hold by 26.4 ps on scan inputs of the load
scatter.

The figures below come from the runs named in runs/ (s16, t15, t16, r2 and
r3), all on the RTL of commit 6b316a6, which HEAD keeps, with the flow of
commit 395bf9b (slice) and 01b5d18 (top). The bench, mutant and coverage
figures are those of the whole sign-off runs r2 and r3.

| target | limit | measured | run |
| --- | --- | --- | --- |
| warp ops per cycle, sustained workload | at least 1.0 | 1.0 | bench `test=workload`, r3 |
| operand latency without conflicts | at most 5 cycles | 4 | bench, every run |
| bench runs passing (Verilator, sign-off) | all | 13 of 13 (slice), 14 of 14 (top) | r2, r3 |
| bench on the routed netlist | all | 20 of 21 items; the failing item is a stale pending row | r2 (slice) |
| mutants caught | 26 of 30, and 14 of 20 in control | passed at both levels | r2, r3 |
| coverage of lines and branches | 90% | passed (3 of 3 items) at both levels | r2, r3 |
| routed netlist equal to the RTL | proven | slice proven (40 s) | `make equiv-slice` on r2 |
| slice cells at synthesis (`LANES` = 32) | estimate 70,000 | 68,635 first (71b274e), 64,108 at s12 | s1, s12 |
| top's own cells at synthesis | estimate 30,000 | 41,922 first (d6d1754), 45,313 at t8 | t1, t8 |
| cells as placed, four slices and top | estimate 310,000 | 401,131 (4 x 80,869 + 77,655) | s16, t15 |
| block outline | 2:1, long edges N and S | 639.36 x 319.68 um, 2.000:1 | layout check, t15 |
| slice outline, utilization of cells and macros | 56% at start | 139.86 x 259.47 um, 59.1% placed | layout check, s16 |
| channels between slices | at most 12 um | 10.476 um | layout check, t15 |
| SLVT share of cells | at most 35% | 0% at both levels | layout check, s16 and t15 |
| every third M7 track free at the top | free | 3,330 of 9,990 reserved, none used | layout check, t15 |
| placed worst setup slack at SS, slice | -42 ps or better | +13.1 ps | s16 |
| select loop slack in hand, slice, placed | at least 85 ps | 267.4 ps | s16 |
| placed worst setup slack at SS, top | -42 ps or better | -159.8 ps (missed; best this RTL family -104.4 ps in t11) | t15 |
| slice global route | no overflow | 2,615 gcell edges short (missed) | s16 |
| top global route | no overflow | 0 edges short | t16 |
| density around the scheduler, slice | under 60% | 59.0% | s16 |
| slice routed setup at SS (sign-off) | 0 or better | -49.6 ps, 595 of 31,408 ends | r2 |
| slice static IR drop | at most 0.6% | 0.93% (VDD), 0.90% (VSS) | r2 |
| top static IR drop, bump sources | at most 2.4% | 40.2% (VDD), 43.7% (VSS) | r3 |
| flat setup, func, SS / FF | 0 or better | -287.3 / -70.9 ps | `make flat-timing`, r2 and r3 |
| flat hold, func, SS / FF | 0 or better | -26.4 / -33.2 ps | `make flat-timing`, r2 and r3 |
| scan chains, shift run | every chain returns its pattern | 32 of 32 (slice), 160 of 160 (top) | `tests/scan/run.sh` on s16 and t15 |

Closed: the interface and plan, the reference model and the
self-checking bench, the full RTL at 32 lanes, constraints in both modes at
both levels with early sign-off passing on the placed databases, the 2:1
outline, scan chains stitched at both levels and a shift simulation through
every chain, clock trees at both levels, equivalence of the layout netlists
with the RTL, the four-state reset run, and the layout checks (floorplan
and scan targets, SLVT share, slice utilization, channels, free M7 tracks),
each of which fails on a broken copy in `make ci`.

Open: the top's placed timing (dispatch logic behind `op_` and the far
slices' scan outputs), the slice's routing in the south band, which no
setting of the router mends (run r2), the top's crowded west-edge pins, the
top tree's balance against the slices' own insertion delay (the slice views
are written from its placement, without a tree), IR drop at the slice,
hold on the scan paths at the top, the RTL freeze, and the R9 test at 16
lanes, which is not built. `signoff/pending` lists each open sign-off item
with its figure.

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
both levels, the flow at full size through global route at both levels,
equivalence of both levels' layout netlists with the RTL (and a broken copy
that must differ), early sign-off and the floorplan and scan check on each
placed level, the layout checks (SLVT share, slice utilization, channels,
free M7 tracks) and the scan shift run through every chain at both levels,
each with broken copies that must fail, and the four-state reset run (and a
broken copy of the RTL, which must fail). It takes a little over an hour.

The rest of the flow is run by hand, as it takes longer than CI allows:
`make final-slice final-top` builds the clock trees, routing and GDS of
both levels, `make flat-timing` times the hierarchy flat, and
`signoff run signoff/vrf_slice.toml` and `signoff run signoff/vrf_top.toml`
judge the routed levels, one at a time.
