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

![slice of run s28, cells and macros](doc/images/vrf_slice_cells.png)

The specification is in doc/: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). The runs record is in runs/.

## Status

The slice is signed off; the top is not. The figures of this section come
from the runs named: run r26 of commit 7c5de31 for the slice, and for the
top run t53 of commit d53848e, on the slice rebuilt on this machine; the
runs record (runs/) has the lines behind each, and later commits change
documents only.

**Slice: SIGNOFF PASS.** Run r26, the slice's whole recorded sign-off
(`signoff run signoff/vrf_slice.toml --record -j 10` on commit 7c5de31),
ended `SIGNOFF PASS vrf_slice: 28 passed` on the layout that
`make final-slice` builds: run s28's routed slice after the repair stage on
the routed database (`flow/vrf_slice/eco.tcl`, stage `5_3_eco`). Setup is
+2.5 ps at SS and hold +6.3 ps at FF; IR drop 0.523% (VDD) and 0.542%
(VSS) against 0.6%; no router violation, no LVS short or open, no DRC
marker beyond a stock block's; bench 13 of 13, gate-level simulation 20 of
20, mutants 30 of 30, coverage, equivalence, clocks, constraints and the
timing audit all pass. The slice's RTL, constraints and flow have not
changed since. The machine has since been replaced: the slice it rebuilds
has another `final.def` checksum than run r26's, and the sign-off's slack
check alone reads the same +2.508 ps and +6.337 ps on it (runs t39 to
t41). The bench around the slice has changed (the top's mends and their
tests, below); the CI run of commit de09a89 passed the slice's bench,
coverage and mutant checks with it, and the slice's whole run has not been
made again.

**Top.** The top's RTL carries the mends of three defects at its ports (runs
record, four defects at the block's ports), each with a bench test that
failed before, and four clock gates that open on early terms (plan, changes
after the freeze); the bench passes unchanged on it (15 of 15) and the
routed netlist is proven equal to it. Its layout is run t53 (runs record,
runs t47 to t53): global route reads -83.7 ps of setup and -123.2 ps of
hold at SS, detailed routing ends with no router violation and the router's
wiring check with no fault; flat timing of the routed levels (`make
flat-timing`) reads -92.1 ps of setup (TNS -34.8 ns) and -25.6 ps of hold
at SS, +114.4 ps and -34.4 ps at FF, and -53.8 ps on the far slice's
dispatch path (design review R9). Against run t38's figures (-80.5 ps at
global route, -45.6 ps flat with TNS -1.8 ns, R9 -17.7 ps) setup is still
worse on each; hold is better. The worst flat ends are the `op_ready`
outputs against the flat reference register (-92.1 ps; -38.5 ps on run
t51, whose repair stage padded hold only over 40 ps), then the far
slice's dispatch path and the dispatch register into the windows of
`u_slice3` and `u_slice2`. The top's sign-off on run t53's layout ran in
part (`signoff run signoff/vrf_top.toml --only` on it): grid passes, 7 of 7 items; slack reads -64.1 ps of setup at SS on the dispatch into `u_slice2`'s window (177 ends, 3.35 ns), -25.3 ps on `op_ready[15]` against its output budget (run t46: -19.9 ps on `op_ready[17]`; run t51: -6.0 ps), and -30.2 ps of hold at SS, -29.3 ps at TT and -32.9 ps at FF (run t46: -42.8, -36.0 and -39.0 ps); electrical finds 5 slew misses at SS, the worst 0.415 ns on a buffer of the `test_mode` tree (run t46: 15, the worst 1.833 ns); the IR drop is 2.15% on VDD and 2.55% on VSS against 2.4% (run t46: 2.60%); the routing check passes: no rule violation, open or short on 100,998 signal nets, no net above M7. Its whole
run has not been made since run r22, because its timing audit traces each
of the 16,104 ports alone and ran over two hours in its first mode there.

**ECO.** The starvation guard now judges a diverged warp by its pending
threads, so a warp at its even threads (`5555_5555`) is served within
eight merges (patch, reference model, starve test and the layout script's
guard term). The guard step stops on this machine's base slice, which lacks
three of the kept lead nets (`lead[0]`, `lead[6]`, `lead[7]`), so no ECO
layout exists; a dry run with stand-ins for them added 231 cells against
the ECO's limit of 250 (run e3). The ECO's sign-off configurations now hold
a `[frozen]` table against each level's base routed database and the
slice's port budgets of the base; their frozen checks are listed in
`signoff/pending`, with no layout to judge.

| target | limit | measured | run |
| --- | --- | --- | --- |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | r26 |
| warp ops per cycle, sustained workload | at least 1.0 | 1.0 | sign-off bench check, commit 63b85a8 |
| one warp alone, ops per cycle | 1.0 | 1.0 | sign-off bench check, commit 63b85a8 |
| operand latency without conflicts | at most 5 cycles | 4 | sign-off bench check, commit 63b85a8 |
| bench runs passing | all | 15 of 15 (top); 13 of 13 (slice, r26) | sign-off bench check, commit 7a87680; r26 |
| bench on the routed netlist (gatesim) | all | 20 of 20 items (slice); not run on the top's t53 | r26 |
| mutants | the sign-off's bars | 30 of 30 and 17 of 20 (slice); 27 of 30 and 16 of 20 (top) | CI of de09a89 (slice); `signoff run --only mutants` on commit 7a87680 (top) |
| coverage of lines and branches | 90% | lines 100%, branches 99.5% (top); 100% and 100% (slice) | CI |
| routed netlist equal to the RTL | proven | slice (r26); both levels in CI | r26, CI |
| four-state reset run | no control output unknown after reset | pass | `tests/fourstate`, CI |
| density around the scheduler, slice | under 60% | 59.2% | s28, floorplan check |
| slice setup / hold at SS and FF (sign-off) | 0 or better | +2.5 / +6.3 ps | r26; the same on this machine's rebuild |
| slice LVS, DRC, routing, electrical | pass | pass, no router violation | r26 |
| slice static IR drop | at most 0.6% | 0.523% (VDD), 0.542% (VSS) | r26 |
| slice timing audit (clocks, sdc, constrained, exceptions) | pass | pass | r26 |
| top router violations | none | 0 (router's count), 0 wiring faults; the sign-off's routing check: pass: 0 rule violations, opens or shorts on 100,998 nets | t53 |
| top setup / hold at global route, SS | 0 or better | -83.7 / -123.2 ps (missed) | t51, the route of t53 |
| top setup / hold, sign-off slack check | 0 or better | -64.1 / -30.2 ps at SS, hold -32.9 ps at FF, output setup -25.3 ps on `op_ready[15]` (missed) | t53, `signoff run --only` |
| flat setup / hold, func, SS | 0 or better | -92.1 / -25.6 ps, TNS -34.8 ns (missed) | t53 |
| flat setup / hold, func, FF | 0 or better | +114.4 / -34.4 ps (hold missed) | t53 |
| far slice's dispatch path (R9), flat, SS | 0 or better | -53.8 ps (missed) | t53 |
| top static IR drop, bump sources | at most 2.4% | 2.15% (VDD), 2.55% (VSS) (missed) | t53, `signoff run --only` |
| top crossings (new APB reset synchronizer, snapshot registers) | pass | pass, 7 of 7 items | t41, `signoff run --only` |
| top LVS, DRC, audit, record | pass | not run on t53; r22's findings in `signoff/pending` | r22 |
| ECO cell count | at most 250 | 231 in a dry run with stand-ins for three nets; no ECO layout | e3 |
| scan chains, shift run | every chain returns its pattern | 32 of 32 (slice), 160 of 160 (top) | CI |
| RTL freeze | declared, checked | 20 files by their hashes, written again with each change after the freeze, which the plan lists | CI |

Closed: the interface and plan, the reference model and the self-checking
bench, the full RTL at 32 lanes with the mends of the four defects at the
block's ports, constraints in both modes at both levels, the 2:1 outline,
scan chains at both levels with a shift simulation through every chain,
clock trees, detailed routing and the GDS of both levels with no router
violation, equivalence of the routed netlists with the RTL, the four-state
reset run, the layout checks (each with broken copies in `make ci`), timing
views of the routed slice written one corner a session, flat timing across
the hierarchy, the RTL freeze with its check, the hand-off target
(`make handoff`, integration notes, section "Views"), the ECO revision's
sign-off configurations with their `[frozen]` tables, and the slice's
sign-off (run r26, SIGNOFF PASS).

Open:

- the top's timing: setup -92.1 ps (TNS -34.8 ns) flat at SS, the R9 path at -53.8 ps and -83.7 ps at
  global route, each still worse than run t38's (-45.6 ps, -17.7 ps, -80.5 ps), with the `op_ready` outputs
  and the dispatch into the far slices' windows behind most of the failing ends; the `op_ready` output budget missed by 25.3 ps in the sign-off (run t46: 19.9 ps); hold -25.6 ps at SS
  and -34.4 ps at FF (run t53);
- the top's whole sign-off: its timing audit (over two hours in its first
  mode in run r22), the VSS drop at the stack macros (2.55% against 2.4% on run t53's layout), five slews over 0.32 ns (the worst 0.415 ns), and
  LVS and DRC as the sign-off reads them, not run on run t53's layout; the slice's whole run on this machine, which the top's levels
  check needs;
- the starvation-guard ECO, which needs a base that keeps the select loop's
  lead nets (three are missing, run e3), and the guard's setup (-274.1 ps
  on placement's wires in run e3's dry run);
- the R9 test at 16 lanes, which is not built (`LANES` stays at 32);
- mutant survivors that no port-level test can reach, each with its reason
  in the runs record (mutants).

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
the ECO revision, the paths of the sign-off configurations, the ECO cell
count, the four-state reset run and the ECO revision's starve test. Each
check has broken copies that must fail (the starve test runs on the base
RTL for its case). The flow runs as
`make -j2`, so that the top's synthesis and placement run beside the
slice's tree and routing, and the top's tree, routing and extraction run in
the background beside the parts that need only the routed slice or the
placed levels. On a shared machine with the flow already built, the parts
beside the top's flow took 52 minutes and those after it 5 minutes. Built
from scratch, the slice's flow took 10 minutes at four threads (22 on a
busier machine) and the top's 59 minutes at six. A clean run of `.ci/run` on commit 71a6b72 (a fresh clone, an empty HOME,
from 20:08 to 20:51 on 25 December) passed all 48 parts (`ci: 48 passed,
0 failed`); its top flow took 1,831 s and rebuilt run t46's top bit for bit
(the same `final.def` checksum, `c87f6e10...`), and the top's flow gate
passed with setup and hold allowed by the pending slack row. The commits
since change the top's RTL, its synthesis constraints and its flow; no
clean run of `.ci/run` has been made of them here. On this machine's
build of commit d53848e the parts that these touch were run one by one and
passed: the flow gate and the equivalence of the top and its broken case,
the scan shift through 160 chains, the floorplan and layout checks and the
early sign-off of the placed top, the four-state run and its broken case,
the RTL freeze, and the sign-off's lock, design, bench, coverage and
mutant checks.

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

Each level's flow ends with a repair stage on the routed database
(`make repair-routed-slice`, `make repair-routed-top`, stage `5_3_eco`),
which the finish stage reads; the flow gate reads that stage's route
report. `make handoff` copies what chip integration takes of each routed
level to `build/handoff/base/` (integration notes, section "Views"). The rest is run by
hand: `make flat-timing` times the hierarchy flat, and
`signoff run signoff/vrf_slice.toml` and `signoff run signoff/vrf_top.toml`
judge the routed levels, one at a time.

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
kept nets (`u_regroup.lead` and `in_group`, 16 in all, and the `ready`
bits, which it rebuilds from registers where their nets are gone) and the
registers by name, adds the guard's gates, its six scan flops
(`guard_count`, `guard_pointer`) and a flag per window entry that its mask
holds all 32 threads (38 flops in all), puts muxes behind the kept lead and
group nets, places and legalizes the new cells alone, joins them to clock
leaves and scan chains of the scheduler, and routes and fills again (`1_guard`,
`2_route`, `3_fill`). `eco/vrf_slice/repair.tcl` repairs setup and hold on
the extracted wires, with only the guard's cells and nets free, and routes
and fills once more (`4_repair`, `5_route`, `final`, with `final.def` and
`final.v`), and `final.gds` is merged from that DEF by the finish stages'
script. `make eco-abstract-slice` writes the views of the ECO's routed slice
under `build/vrf_slice_eco/routed/`, as for the base. `make eco-top` writes
the ECO revision's top under `build/vrf_top_eco/`: its netlist synthesized
from `design_eco.json` with those views (`1_synth.v`), a copy of the base
top's `final.def`, whose layout the ECO leaves as it is, and that DEF merged
with the ECO slice's GDS (`final.gds`). `signoff/vrf_slice_eco.toml` judges
the layout under `build/vrf_slice_eco/` and `signoff/vrf_top_eco.toml` the
top under `build/vrf_top_eco/`, with the slice's views and GDS from
`build/vrf_slice_eco/`. `checks/signoff_paths.py` fails on a `build/` path
in `signoff/*.toml` that no make rule writes. The checks of the ECO's
layout are `make eco-timing-slice` (both layouts on
extracted wires), `make equiv-slice-eco` (its routed netlist against the
patched RTL), `make eco-scan-slice` (the scan shift through every chain,
the chains that take the guard's flops longer) and
`make eco-count ECO_DEF=build/vrf_slice_eco/final.def`.
`make equiv-case-slice-eco EQUIV_CASE=tests/cases/eco_issue_lead_select.sed`
and `make eco-case-scan-slice` run them on broken copies, which must fail.

The guard step first looks up the kept nets and stops with the list of
those it cannot find. The base flow does not yet hold these nets against
merging in synthesis or against repair, so the routed base slice lacks
three of them (run e3): synthesis merges `lead[0]` into `ready[0]`, which
is equal to it in the RTL, and the placement's repair rebuilds the drivers
of `lead[6]` and `lead[7]`. The ECO on the base is therefore open. It has been carried
through only on slices rebuilt with the kept nets held by name (runs
record, runs e1 and e2), and the flow that holds them has not been signed
off.
