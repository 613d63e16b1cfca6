Run r1: slice from placement to GDS and a first sign-off
========================================================

The placed slice of run s9 (81,420 cells) carried through the new stages
``cts.tcl``, ``route.tcl`` and ``finish.tcl`` to a routed layout and a GDS,
then judged by one whole ``signoff run``. The layout does not route clean,
and the run was made to find the work that closure will do, not to close.

Clock tree
----------

The register tree was built from ``clk`` with its skew bounded at 20 ps
(``CTS_ARGS="-max_skew 20"``). The 32 bank clock gates were taken off it,
moved into the channel between the clock pins of their two macros, and
given a branch of their own: a root buffer amid the gates, a leaf buffer at
each macro clock pin (each pin loads 25 fF, which an ICGx4 alone drives with
a 127 ps slew at SS), and a tree to the gates. The branch was tapped from the
register tree where the macros lead the registers by about 50 ps::

    branch on clk: macros lead the registers by 103.6 ps
    branch on clknet_0_clk: macros lead the registers by 81.8 ps
    branch on clknet_1_0_0_clk: macros lead the registers by 44.8 ps

Arrivals are the midpoint of early and late, with clock wires estimated on M5
after the tree and on the global routes after repair:

===========================  ==================  ==================
figure                       after the tree      global route
===========================  ==================  ==================
registers, SS                323.2 to 336.0 ps   342.8 to 400.3 ps
macro clock pins, SS         280.6 to 287.4 ps   303.5 to 324.0 ps
macro lead, SS / FF          44.6 / 30.5 ps      47.0 / 31.9 ps
clock buffers                1,035 + 107 branch  n/a
===========================  ==================  ==================

Sign-off, on extracted wires, found a latency of 324 ps and a skew of
43.6 ps at SS, a clock slew of 47.5 ps and 26.1 ps of port skew, and passed
the ``clocks`` check.

Repair and routing
------------------

After the tree the constraints were read again with ``clock_tree_built``,
setup was repaired at SS, and hold at SS and FF with a margin of 6 ps and
the scan enable free, so that the QN to SI paths were mended too. Hold took
13,087 buffers, mostly on ``u_write_path.pair_data`` (``wr_data`` has a
minimum input delay of 0) and on chains that pass between clock gates. Repair
on the global routes added 8,461 setup and 2,453 hold buffers.

Detailed routing did not close. Global route already found 36% of the die
over the adjusted capacity before repair (148% near (63.8, 76.4) um), and
the router stopped after six rounds::

    [WARNING DRT-9910] 93926 violations are left after 6 rounds; this layout does not close.
      150 at ( 41.51 40.32 ) - ( 43.23 41.71 ): more nets than tracks

Of the 93,926 markers, 62% lie between y = 20 and 50 um, in the south band
under the lane pair outputs, and about 1,000 in each 10 um of the macro row.
The south band needs more room than this floorplan gives it.

=================  ============  ============  ============
figure             tree          global route  sign-off
=================  ============  ============  ============
setup WNS, SS      -71.0 ps      -98.4 ps      -72.3 ps
setup TNS, SS      -30.1 ns      -59.6 ns      -35.2 ns
hold worst         +0.8 ps       -6.0 ps       +1.7 ps (FF)
cells              94,636        100,981       100,981
cell area          13,465 um2    14,119 um2    14,119 um2
=================  ============  ============  ============

The figures at the tree and at global route are on estimated wires with
both scenes loaded, sign-off's on extracted wires. At sign-off the func mode
meets setup at TT (+52.5 ps) and FF (+115.4 ps) and misses at SS on 811 of
30,993 endpoints, the worst from ``u_regroup.iss_col_warp`` to
``u_lane_map.map_bus`` as in run s9. Hold is met in both modes at every
corner (+1.7 ps at FF, +15.2 ps at SS).

Sign-off
--------

``signoff run signoff/vrf_slice.toml --out build/slice_route/signoff`` on
``build/vrf_slice/final.def`` and ``final.gds`` (copies of this run's
outputs) ended in ``SIGNOFF FAIL``. Thirteen checks fail only because their
pending rows have nothing left to cover (gatesim, equiv, crossings,
placement, macros, grid, antenna, power, corners, clocks, sdc, constrained
and exceptions). The items that fail on the layout or the design are these:

============  ==========================================================
check         failing items
============  ==========================================================
slack         setup func SS -72.3 ps; output setup shift from ``rst_n``
              to ``opnd_valid`` -383.4 ps at SS, -298.7 at TT, -251.3 at FF
routing       34 items: 94,667 router markers and 12 open nets
lvs           911 shorts, 12 of 104,435 nets open
drc           4,024 markers in 7 rules (78 of 390 windows), 70,052 more in
              rules that stock blocks break
parasitics    12 nets without parasitics (the open ones), at each corner
ir            VDD 1.02%, VSS 1.06% against 0.6%, worst at a bank branch leaf
              buffer at (21.2, 182.3) um
electrical    81 inputs (``op_data`` among them) reach logic with no buffer
structure     17 unread inputs (``test_mode`` and ``wr_map`` bits)
rtl           5,600 of 13,012 registers' next states differ from the RTL
record        no row for the slice in ``runs/signoff.csv``
============  ==========================================================

Power came to 300.9 mW over the workload, of which the macros take
240.6 mW. Equivalence of the final netlist with the synthesized one
passed.

Run times
---------

Each stage ran with 4 threads beside other runs on the machine.

==============  ========  ==========================
stage           wall      peak memory
==============  ========  ==========================
``cts.tcl``     2:17      1.6 GB
``route.tcl``   23:25     3.6 GB
``finish.tcl``  0:58      1.3 GB
sign-off        1:46:15   12.9 GB in its own process
==============  ========  ==========================

Detailed routing took 16 of the 23 minutes. The GDS holds 401,892 filler
cells and is 238 MB.

Not checked
-----------

Timing on the router's own extraction was not read, because the extractor
refuses a layout with shorts and opens. The shift mode's hold was repaired
only through the free scan enable in the func constraints. The branch's
buffers in front of its root, used when no tap falls within 8 ps of the
lead, were tried on this placement with a lead of 66 ps (one BUFx4 moved it
from 81.8 to 51.8 ps) but were not needed here.
