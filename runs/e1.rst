Run e1: the starvation guard as an ECO on the routed slice
==========================================================

``make final-slice`` rebuilt the slice on commit 8664ad1 with four router
threads, and ``make eco-slice`` added the starvation guard to its final
database (commit 0645bb5). The checks were then run by hand, one at a time:
``make eco-timing-slice``, ``make equiv-slice-eco``, ``make equiv-slice
EQUIV_SLICE_DB=build/vrf_slice/final.odb``, ``make eco-scan-slice``,
``make eco-count ECO_DEF=build/vrf_slice_eco/final.def`` and the two broken
cases.

Kept nets
---------

The first build on the flow of commit a69a35d lost ``u_regroup.in_group[1]``
in the repair after the clock tree, which rebuilt the cone around it, and
the guard step stopped there::

    Error: guard.tcl, 226 no net u_regroup.in_group[1]

The floorplan now holds the 24 kept nets against repair (``nets kept by
name: 24``), and all of them reach the final netlist. The rebuilt slice
placed at +12.9 ps, read -23.1 ps after the tree and -25.0 ps at global
route, and routed with no violation.

The guard
---------

The guard step added 198 cells, 6 of them flops, legalized them with every
other cell locked (farthest move 3.5 um), and put the flops into chain 22::

    scan chain 22: 6 flops added ahead of u_regroup.tail\[7\]\[2\]$_SDFFE_PP0P_, 425 in all, 8 inverters between flops
    nets touched: 392, wires removed: 194

Detailed routing after the guard and after the repair each ended with no
violation. The repair resized 10 of the guard's cells and added 8 hold
buffers; the rest of the slice was held.

The first form of the guard fed the group's own logic from the lead behind
its mux and built its or gates as OR4 trees, and read -435.5 ps after
repair. Keeping the group's fan-in on the kept lead, as the RTL does,
NOR and NAND levels for the pending-pair tests, AOI22 muxes, and the step
in place of the merge in the mux select took that to -245.6 ps.

Results
-------

==========================================  ============  ============
figure                                      base          ECO
==========================================  ============  ============
cells (fill excluded)                       98,498        98,704
cells added, removed, resized or moved      n/a           206 (pass)
router violations                           0             0
setup, SS, extracted (ps)                   -24.4         -245.6
TNS (ns)                                    -6.3          -41.1
select loop, pending to pending (ps)        +84.4         -52.4
through the kept lead and group (ps)        +11.3         -63.0
hold, FF (ps)                               4.6           4.6
equivalence with the RTL                    exit 0, 35 s  exit 0, 148 s
scan shift, chains returned                 32 of 32      32 of 32
==========================================  ============  ============

The base is compared with the frozen RTL and the ECO with the patched RTL.
Both broken cases failed as they must: the swapped lead mux with exit 1
(``NOT-EQUIVALENT``, 82 s), the cut guard chain with ``SCAN FAIL: 1 of 32
chains: 22``.

The worst path runs from a loaded pair's register through the pending-pair
test, the diverged test and the round-robin choice into warp 2's lead mux
and on to the issue fields (``iss_pc[11]``). The choice reaches the mux at
772.9 ps, about 200 ps after the base's lead, and the issue fields behind it
take the rest::

    u_regroup.chosen[2]/Y (AO33x2_ASAP7_75t_L)          772.86
    u_regroup.issue_lead_n[2]/Y (AOI22x1_ASAP7_75t_L)   821.45
    u_regroup.iss_pc[11]$_DFF_P_/D                      1354.87   slack -245.64

Open
----

* Setup misses by 245.6 ps on extracted wires. The guard's select path is
  seven levels longer than the base's lead, which the rule's diverged test
  and round-robin choice need, and the held base logic behind the muxes
  cannot make it up within the ECO's 250 cells.
* Sign-off was not run on the ECO's layout, so DRC, LVS, antennas beyond
  the router's own check and IR drop are unchecked.
* The base of this run holds the kept nets from the floorplan on (commit
  8664ad1), which the flow of the signed-off slice does not. The guard
  step therefore stops on the signed-off slice, where five kept nets are
  missing.
* The equivalence checks now read each layout's routed netlist
  (``EQUIV_SLICE_NETLIST``, ``EQUIV_ECO_NETLIST``) in place of the
  databases named by ``EQUIV_SLICE_DB`` and ``EQUIV_ECO_DB`` here.
