# Ironwork-VRF

Ironwork-VRF is the register file of one GPU compute unit: four hardened
slices under a shared top, in ASAP7 at 847 ps (1.18 GHz, SS, 0.63 V, 100 C).
Each slice holds 32 registers of 32 bits for 8 warps of 32 threads in 32
two-clock 128x64 SRAM macros, and delivers the two source operands of one
warp instruction per cycle. Diverged warps are compacted by a regroup
scheduler that merges thread pairs of several warps at one PC into one
issue; the top dispatches ops, keeps each warp's reconvergence stack in two
more macros, scatters load returns and holds the APB registers.

The specification is in doc/: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`). The runs record is in runs/.

## Status

Work in progress: the RTL, testbench and flow are being brought up. Nothing
is signed off. The table below is filled from the runs as they are made.

| target | limit | measured | run |
| --- | --- | --- | --- |
| warp ops per cycle, sustained workload | at least 1.0 | not yet run | |
| operand latency without conflicts | at most 5 cycles | not yet run | |
| slice cells at first synthesis | estimate 70,000 | not yet run | |
| top cells at first synthesis | estimate 30,000 | not yet run | |
| placed worst setup slack at SS, slice | within 5% of 847 ps | not yet run | |
| placed worst setup slack at SS, top | within 5% of 847 ps | not yet run | |

## Tools

The project needs the `signoff` command installed on the machine; only its
verdict SIGNOFF PASS counts as signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each one runs
are listed in `tools/README.rst`. The open tools used besides them are
OpenROAD (pictures), Verilator, Yosys and KLayout.

## Test

The test command, which CI runs from a clean checkout:

    make ci
