Run r2: slice from placement to GDS and a whole sign-off
========================================================

The placed slice of run s16 carried through the clock tree, routing and
GDS by the make stages ``4_cts``, ``5_2_route`` and ``final`` (commit
395bf9b), then judged by one whole ``signoff run`` in both modes. As with
run r1, the aim was to find the work that closure will do.

Clock tree
----------

The register tree, bounded at 20 ps of skew, and the bank branch hung on
``clknet_1_0_0_clk``, where the macros lead the registers by 57 ps::

    branch on clk: macros lead the registers by 122.4 ps
    branch on clknet_0_clk: macros lead the registers by 95.2 ps
    branch on clknet_1_0_0_clk: macros lead the registers by 57.1 ps

===========================  ==================  ==================
figure                       after the tree      global route
===========================  ==================  ==================
registers, SS                342.4 to 353.2 ps   362.9 to 451.0 ps
macro clock pins, SS         287.2 to 294.1 ps   300.7 to 313.8 ps
macro lead, SS / FF          57.0 / 34.2 ps      78.3 / 47.1 ps
setup WNS, SS                -39.4 ps            -49.4 ps
hold worst                   +6.3 ps             +0.6 ps
cells                        90,184              92,259
===========================  ==================  ==================

Routing
-------

Global route after repair still finds a third of the die over the adjusted
capacity, worst at the top of the south band below the central stacks::

    33% of the die asks for more than detailed routing can fill, up to 156%
    near (77.5, 58.1) um. With 90280 tracks over 115% and 231 gcell edges
    short of free tracks ...

The router gave up after eight rounds (12 min wall on eight threads)::

    [WARNING DRT-9910] 223432 violations are left after 8 rounds; this layout does not close.

That is more than run r1 left (93,926 after six rounds), on a placement
with fewer short gcell edges. The south band carries the two read crossbars
and the operand registers of all 16 lane pairs, and at 59% utilization its
centre has no room for the crossing that the plan gives it. The fix is a
floorplan one (a taller south band, or a wider slice at RTL freeze) or the
crossbar's wiring, not a router setting.

Sign-off
--------

``signoff run signoff/vrf_slice.toml`` took 86 minutes and ended::

    SIGNOFF FAIL vrf_slice (not signed off): 7 passed; failed: gatesim, equiv,
    rtl, crossings, placement, macros, grid, antenna, power, corners; open:
    structure, routing, ir, drc, lvs, parasitics, slack, clocks, electrical,
    sdc, constrained, exceptions, record

The ten failed checks failed only on pending rows that no longer had a
failure under them, so the routed netlist passes the gate-level bench, the
equivalence and RTL checks, the crossing, placement, macro, grid, antenna,
power and corner checks. The open items, each now a row of
``signoff/pending``:

==============  ===========================================================
check           finding
==============  ===========================================================
slack           setup -49.6 ps at SS in func mode, 595 of 31,408 ends
                (``op_data[0]`` to a regroup clock gate); shift mode misses
                rst_n to opnd_valid by 388 ps
ir              0.93% (VDD) and 0.90% (VSS) at the bank macros, against 0.6%
electrical      slew over 0.32 ns on 92 pins at SS (worst 0.449 ns)
routing         22 open nets and the router's spacing faults
lvs             600 shorts and 20 opens
drc             spacing faults of the unfinished route near (85, 55) um
structure       17 unread inputs (``test_mode``, 16 ``wr_map`` done bits)
clocks, sdc,    the timing audit did not finish within its time-out (60
constrained,    minutes at patience 3), so these did not run
exceptions
==============  ===========================================================

Equivalence of the routed netlist (``final.odb``) with the RTL, by the
project's own target (``make equiv-slice EQUIV_SLICE_DB=build/vrf_slice/final.odb``),
was proven in 40 s of checker time.

Not checked: the layout picture shows the routed slice but not the markers;
hold on the routed wires is only what the sign-off's corners check passed.
