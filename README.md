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

![slice of run s27, cells and macros](doc/images/vrf_slice_cells.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). The runs record is in runs/.

## Status

Nothing is signed off. The figures of this paragraph come from commit
7e00262 and the runs it names. The slice's whole sign-off on run s27's
layout (run r23) passed 26 checks, routing, drc, lvs, IR drop (with M5
straps at 2.7 um), electrical, parasitics, gate-level simulation, mutants
and the rest among them; it ended SIGNOFF FAIL on two items, which
`signoff/pending` lists: setup at SS misses by 20.0 ps on the PC compare
behind `op_data` (design review R9), and the shift mode's hold exception
from the `op_` and `wr_` inputs fails the audit's port check. The slice's
router violations went from 5,541 to none once V4 was kept off a strip
along each macro's pin column (runs s22 to s27). The top on those changes
(run t32) routes with 854 violations, all on its M7 supply straps over the
slices' ends, and flat timing reads -156.9 ps of setup and -42.9 ps of
hold at SS, and -96.3 ps on the R9 path (run r22: -303.0, -96.6 and
-162.0 ps); its whole sign-off has not been run on it. The starvation
guard's ECO scripts, bench and cell count are in place and proven on a
routed base with the kept nets (run e1: 206 cells, equivalence and scan
pass, setup -245.6 ps), but on the signed base five kept nets are missing,
so the ECO on it is open. The older figures below are kept with their runs.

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
-329.9 ps in run t24). Through the tree and routing, the routes run longer
than the tree's estimate round the slices and through the north band, and
the registers' clock arrivals spread from 16 to about 105 ps at global
route. Run r9 then added about 40,000 hold buffers and ended with 923,921
router violations. The route stage now evens the tree out on the global
routes (50 ps of spread) and puts each slice's clock pin back to the lead
that the tree built (run r14: 28,003 violations, 21,756 of them in the
crowded west column). The flow of this commit widens the west column from
46.656 to 84.672 um within the same die, holds the slices' scan input nets
to M6 and M7, gives the north data inputs delay cells as port buffers and
spreads the repeater stages over the north band's height (runs r18 to
r21): the top routes with 2,160 router violations left, most of them at
the stack macros' pin edge, where the kit's abstract puts each M4 pin
0.024 um from the end of a supply rail, as in the slice.

Run r22 is the top's whole sign-off on that layout, rebuilt from the
committed files. By the time of this commit it had passed 13
checks (lock, size, structure, design, equivalence, bench, coverage, rtl,
placement, gate-level simulation, mutants, grid and corners) and had left
slack, electrical and parasitics open; its timing audit was still running,
and it had not yet reported crossings, power, routing, drc, lvs, ir, levels
or the record. Runs of single checks on the same layout read 35 shorts and
one open net in lvs (run r17, on run r14's layout: 348 shorts), 1,419
rule violations in the router check, 857 of them at the stack macros' pin
edge and 561 at the load-return pins, and 2.02%
of drop on VDD, within the top's 2.4%, and 3.36% on VSS, both worst at the
stack macros on the west edge (run r11: 3.12% and 4.17%). Setup misses by
294.4 ps at SS on the scan path from a west-edge `scan_in` port to the far
slice's chain, and hold by 90.7 ps, on scan hops into the load scatter's
registers; the runs record has the lines.

Flat timing of both routed levels on that layout (run r22) reads -303.0 ps
of setup at SS and -65.6 ps at FF, both on the scan path from a west-edge
`scan_in` port to the far slice's chain (the specification's 40% scan
budget leaves 508 ps for 660 um and the slice's own input logic), and
-96.6 ps of hold, on scan hops into the load scatter's registers. The far
slice's dispatch path (design review R9) misses by 162.0 ps.

The figures below name their runs. Runs s21, r8, r10, t29 and r9 to r22 are
on the RTL of commit a530374, which the RTL freeze (commit a148f0c) keeps,
and on the slice outline of commit 9239377. Runs r21 and r22 are the
layout of commit 6e6a489, which HEAD keeps; the CI figures are those of
`make ci` on a clean clone of commit b468468 (22 of 22 parts passed in
50 minutes, beside a sign-off run).

| target | limit | measured | run |
| --- | --- | --- | --- |
| warp ops per cycle, sustained workload | at least 1.0 | 1.0 | r10 bench `test=workload` |
| one warp alone, ops per cycle (R3) | 1.0 | 1.0 | r10 bench `test=window` |
| operand latency without conflicts | at most 5 cycles | 4 | r10 bench |
| bench runs passing (Verilator, sign-off) | all | 13 of 13 (slice), 14 of 14 (top) | r10; CI |
| bench on the routed netlist (gatesim) | all | 20 of 20 items (slice), 20 of 20 (top) | r10, r22 |
| mutants caught | 26 of 30, and 14 of 20 in control | top 27 of 30 and 16 of 20; slice 30 of 30 and 18 of 20 | CI; runs record, mutants |
| coverage of lines and branches | 90% | 100% at both levels | runs record, mutants; r10 |
| layout netlist equal to the RTL | proven | slice and top proven on their routed netlists | CI |
| final netlist equal to the synthesized one (sign-off equiv, rtl) | proven | slice proven; top proven with `scan_en` at 0, `scan_out` not compared | r10, r22 |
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
| top static IR drop, bump sources | at most 2.4% | 2.02% (VDD), 3.36% (VSS) (missed) | r22 |
| top routed setup / hold at SS (sign-off, slices by their views) | 0 or better | -294.4 / -90.7 ps (missed) | r22 |
| top routed setup / hold at FF (sign-off) | 0 or better | -60.4 / -57.5 ps (missed) | r22 |
| top LVS (sign-off) | clean | 35 shorts, 1 open (missed) | r22 |
| top routed | no violations | 2,160 router violations; sign-off's check 1,419 and 1 open (missed) | r21, r22 |
| flat setup, func, SS / FF | 0 or better | -303.0 / -65.6 ps (missed) | r22 |
| flat hold, func, SS / FF | 0 or better | -96.6 / -53.1 ps (missed) | r22 |
| far slice's dispatch path (R9), flat, SS | 0 or better | -162.0 ps (missed) | r22 |
| scan chains, shift run | every chain returns its pattern | 32 of 32 (slice), 160 of 160 (top) | `tests/scan/run.sh`, CI, r22 |
| RTL freeze | declared, checked | commit a148f0c, 20 files by their hashes | CI |

Closed: the interface and plan, the reference model and the
self-checking bench, the full RTL at 32 lanes, constraints in both modes at
both levels with early sign-off passing on the placed databases, the 2:1
outline, placed timing within 5% of the period at both levels, global route
of both levels with no short edge, scan chains stitched at both levels and
a shift simulation through every chain, clock trees at both levels,
equivalence of the layout netlists with the RTL, the four-state reset run,
the layout checks (floorplan and scan targets, SLVT share, slice
utilization, channels, free M7 tracks), each of which fails on a broken
copy in `make ci`, timing views of the routed slice written one corner a
session for the top's tree, detailed routing and the GDS of both levels,
flat timing of the two routed levels with the far slice's dispatch path,
and the RTL freeze at commit a148f0c (the outline at freeze is in the plan,
*Floorplan*), which `make ci` checks and which a copy with one line added
fails.

Open:

- the slice's router markers at the macro pins, which the kit's macro
  abstract forces, and its 700 other markers, its setup at SS and its IR
  drop (run r10);
- the top's 2,160 router violations, most at the stack macros' pin edge
  for the same reason, with the DRC and LVS findings that follow them
  (runs r21, r22);
- the top's setup, on the scan path from the west edge to the far slice and
  on the far slice's dispatch path (R9), and its hold, on scan hops and
  north inputs (run r22);
- the rest of the top's whole sign-off (run r22): its timing audit
  (clocks, sdc, constrained, exceptions), the deck's drc, crossings,
  power, levels and the record; the drop on VSS (3.36% against 2.4%), the
  slew at the load scatter's clock gates and one open net;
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

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the whole flow at full size through detailed
routing, fill, GDS and extraction at both levels, the flow gate and the
equivalence with the RTL of each routed level, early sign-off and the
floorplan and scan check on each placed level, the layout checks (SLVT
share, slice utilization, channels, free M7 tracks), the scan shift run
through every chain at both levels, the RTL freeze, the patched sources of
the ECO revision, the ECO cell count, the four-state reset run and the ECO
revision's starve test. Each check has broken copies that must fail (the
starve test runs on the base RTL for its case). The flow runs as
`make -j2`, so that the top's synthesis and placement run beside the
slice's tree and routing, and the top's tree, routing and extraction run in
the background beside the parts that need only the routed slice or the
placed levels. On a shared machine with the flow already built, the parts
beside the top's flow took 52 minutes and those after it 5 minutes. Built
from scratch, the slice's flow took 10 minutes at four threads (22 on a
busier machine) and the top's 59 minutes at six. A clean run should
therefore take about an hour and a quarter on 15 cores, and has not been
timed whole.

The flow gate (`make gate-slice`, `make gate-top`) reads a level's final
database, constraints, extracted wires and route report in the router
(`checks/flow_gate.tcl`). It fails on any of the following:

| check | fails on |
| --- | --- |
| constraints | a warning while the constraints are read, such as a name or pattern that matches nothing |
| endpoints | an endpoint that no constraint times |
| placement | a macro or slice that is not fixed, is turned by a quarter, reaches outside the core, lies off the manufacturing grid or overlaps another, or a cell that the legality check rejects |
| supplies | a supply pin with no net or on a net of the other kind, or a supply net without its grid |
| wiring | a net with pins to join but no wire, or an open, dead end, ring or joint in the router's check of the metal |
| violations | a violation in the router's report at the end of detailed routing |
| setup, hold | negative slack at SS or FF on the extracted wires, with the slice by its routed views at the top |

The timer also lists an input port that drives nothing (at the top, the
unused low bits of `apb_paddr` and of the branch PCs) as an unconstrained
endpoint. Such a port ends no path, so the gate shows it and does not count
it. A miss in wiring, violations, setup or hold passes only where
`signoff/pending` holds the level's `routing` or `slack` row, and the
gate's output then quotes that row. A missing input, an unread line of the
route report or a script error fails the gate. Its broken copies are made
from the routed slice by the sed scripts `tests/cases/gate_*.sed`, and
three of them also leave out the slice's row of the pending list.

The rest is run by hand: `make flat-timing` times the hierarchy flat,
`make repair-routed-slice` repairs the routed slice's timing on its
extracted wires in a stage of its own (`5_3_eco`), which the finish stage
does not yet read, and `signoff run signoff/vrf_slice.toml` and
`signoff run signoff/vrf_top.toml` judge the routed levels, one at a time.

The ECO revision of the slice adds the starvation guard to the select loop
(interface, section "The select loop"). Its RTL is kept as patches under
`eco/` against the frozen RTL. `make eco-sources` applies them to copies
under `build/eco/`, which `designs/vrf_slice_eco.json` and
`design_eco.json` name, and `make eco-synth-slice` synthesizes the patched
slice.

The ECO revision's bench is tb/ with the patches under `eco/tb/`, which
`make eco-sources` applies beside the RTL's. It turns on the reference
model's starvation guard (`starvation_guard`, off in the base bench) and
adds the starve test, in which each diverged warp must issue within 8
merges per diverged warp while the lower warps send without a gap.
`SIM=.. eco/tb/run.sh OUT TEST` runs one of its tests, and with `base` as a
third argument runs it on the base RTL under the base rule, where the
starve test must fail. `signoff/vrf_slice_eco.toml` and
`signoff/vrf_top_eco.toml` judge the ECO revision against the same limits
as the base (runs record, ECO bench).

The starvation-guard ECO may add, remove, resize or move at most 250 cells
of the routed slice (`ECO_LIMIT`). `make eco-count ECO_DEF=ECO.def`
compares the ECO's DEF with the routed slice (`BASE_DEF`, by default
`build/vrf_slice/final.def`) and fails above that limit. Fill, decap and
tap cells (masters `FILLER*`, `DECAP*`, `TAPCELL*`) are not counted, and
a cell that is resized and moved counts once. A DEF that is missing, cut
short, not understood or without components stops the count with exit
code 2.

In CI the count runs on copies of the placed slice.

`make eco-slice` adds the guard to the routed base slice
(`build/vrf_slice/final.odb`) in stages of its own under
`build/vrf_slice_eco/`. `eco/vrf_slice/guard.tcl` finds the select loop's
kept nets (`u_regroup.ready`, `lead` and `in_group`, 24 in all) and the
registers by name, adds the guard's gates and its six scan flops
(`guard_count`, `guard_pointer`), puts muxes behind the kept lead and group
nets, places and legalizes the new cells alone, joins them to a clock leaf
and a scan chain of the scheduler, and routes and fills again (`1_guard`,
`2_route`, `3_fill`). `eco/vrf_slice/repair.tcl` repairs setup and hold on
the extracted wires, with only the guard's cells and nets free, and routes
and fills once more (`4_repair`, `5_route`, `final`, with `final.v`). The
checks of the ECO's layout are `make eco-timing-slice` (both layouts on
extracted wires), `make equiv-slice-eco` (its routed netlist against the
patched RTL), `make eco-scan-slice` (the scan shift through every chain,
the guard's chain six flops longer) and
`make eco-count ECO_DEF=build/vrf_slice_eco/final.def`.
`make equiv-case-slice-eco EQUIV_CASE=tests/cases/eco_issue_lead_select.sed`
and `make eco-case-scan-slice` run them on broken copies, which must fail.

The guard step first looks up all 24 kept nets and stops with the list of
those it cannot find. The base flow does not yet hold these nets against
merging in synthesis or against repair, so the signed-off slice lacks five
of them. Synthesis merges `ready[0]` and `lead[0]`, which are equal in the
RTL, and `lead[4]`, `lead[6]` and `in_group[4]` are gone from the routed
netlist. The ECO on the signed-off base is therefore open. It has been
carried through only on slices rebuilt with the kept nets held by name
(runs record, runs e1 and e2), and the flow that holds them has not been
signed off.
