Run e2: the guard step on the slice of the merged flow
======================================================

The slice was rebuilt on commit 6bd8cc6, the flow of commit 465eea3 with
the scheduler's kept nets held by name in synthesis. All 24 nets reached
the floorplan (``nets kept by name: 24``), but the slice did not route: its
global route asked for more than detailed routing can fill on 23% of the
die, up to 152% near (76.4, 76.4) um in the south band, and the detailed
route ended with 172,581 violations after 8 rounds. The same flow without
the synthesis change had routed with none, so the layout is sensitive to
the netlist, and this base is no reference for routing or timing.

On it the guard step (commit 3559672) ran up to the detailed route, which
was then stopped:

* 198 cells, the loads of all eight kept leads moved behind their muxes,
  farthest legalization move 4.6 um;
* chain 16 from 419 to 425 flops, its 52 inverters between flops kept;
* the netlist of ``1_guard`` equal to the patched RTL (``make
  equiv-slice-eco EQUIV_ECO_DB=build/vrf_slice_eco/1_guard.odb``, exit 0,
  156 s), and the base's final netlist to the frozen RTL (exit 0, 35 s);
* the scan shift on ``1_guard``'s netlist: 32 of 32 chains, chain 16 after
  425 clocks.

Not run on this base: the ECO's routing and repair, its extracted timing
and the cell count of its final layout.

The synthesis change of this run (commits 380cbf5 and 6bd8cc6) and the
floorplan's hold on the kept nets (commit 8664ad1) are not part of the
flow of the signed-off slice.
