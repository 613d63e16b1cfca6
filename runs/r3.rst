Run r3: top from placement to GDS and a whole sign-off
======================================================

The top of run t16 (run t15 with the M9 straps centred under their own
rail's bumps; placement and global route gave t15's figures again,
-159.8 ps and -201.1 ps, with no gcell edge short) carried through the
clock tree, routing and GDS by ``make final-top`` on commit 01b5d18, on the
slice views of run s16 and with run r2's slice GDS merged in. The whole
stage chain took 18 minutes.

Clock tree
----------

One tree from ``clk``, bounded at 20 ps of skew, to the top's 15,156
registers, the stack's two macros and the four slice pins, and one from
``pclk``. The slices' timing views come from their placement, with ideal
clocks, so the tree balances the slice pins against the top's registers and
not against the slices' own 350 ps of insertion::

    slow: 15156 registers at 445.6 to 464.2 ps, mean 457.1; 8 macro clock
    pins at 358.7 to 450.1 ps, mean 406.0; macros lead by 51.1 ps

Hold repair after the tree left -65.4 ps, and after routing -111.7 ps.

Routing
-------

Global route found no gcell edge short. The router stopped after its first
round with 1,175 markers, all at places it cannot move::

    [WARNING DRT-9910] 1175 violations are left after 1 rounds; this layout does not close.
    [INFO DRT-0267] cpu time = 00:16:22, elapsed time = 00:03:32

1,093 of them lie within 20 um of the west edge between y = 140 and 240 um,
among the ``op_``, ``br_`` and scan pins (904 on M4): the pins of that edge
stand too close for their wires. Spreading them (more of the edge, or both
horizontal layers in turn) is the next step.

Flat timing
-----------

``make flat-timing`` reads both routed netlists and each level's extracted
parasitics (each slice instance's by its path; the slice's from a layout
with its router faults, see run r2):

=========  ==========  ==========  =========
mode       corner      setup       hold
=========  ==========  ==========  =========
func       SS          -287.3 ps   -26.4 ps
func       FF          -70.9 ps    -33.2 ps
shift      SS          +535.4 ps   -26.4 ps
shift      FF          +684.5 ps   -33.2 ps
=========  ==========  ==========  =========

The worst setup end is ``scan_out[82]`` from slice 2's chain, then the
dispatch's ``issue_q``, ``hit_top`` and ready bits. The hold misses are on
scan inputs of the load scatter's registers. The same script under OpenSTA
alone gave -247.3 ps and -26.4 ps at func SS (14 min against 27 s); the
difference in setup was not traced.

Sign-off
--------

``signoff run signoff/vrf_top.toml`` on this layout had run for 2 h 15 min
when this record was written, with the IR, routing and timing-audit checks
still at work. What it had reported by then:

==============  ===========================================================
check           finding
==============  ===========================================================
lock, size,     passed; the design, bench (14 of 14), coverage and mutant
design, bench,  checks on the RTL of commit 6b316a6
coverage,
mutants
gatesim,        failed only on pending rows that no longer had a failure
equiv, rtl,     under them: the routed netlist passes the gate-level bench
placement,      and the equivalence and RTL checks
grid, power,
antenna,
parasitics,
corners,
macros
structure       8 unread inputs, the byte address bits; now listed with a
                reason, and ``--only structure`` passes
crossings       each reset synchronizer's stage 1 feeds more than its
                stage 2
slack           setup -239.2 ps at SS (``path_top`` to ``u_slice3/op_mask``,
                566 of 36,157 ends); hold -72.0 ps at SS on ``ld_data``
                inputs (6,491 ends); minimum pulse width on the slice clk
                pins; ``rst_n`` removal in shift mode -56.7 ps
electrical      slew up to 2.25 ns on the slices' ``test_mode`` pins;
                74.7 fF on a reset driver in shift mode; ``wb_valid[0]``
                and ``wb_valid[2]`` without a port buffer
lvs             61 shorts among the west-edge pins
drc             route spacing (2,791 M4.S.2, 1,022 M5.S.2), 5,990 V6
                spacing faults in the grid's M6 to M7 via arrays, 297 V7
                enclosures, and 66 M9.W.5: the 16 um bump pads are wider
                than the 2 um that M9 allows
==============  ===========================================================

The IR check then reported, with the 78 VDD and 72 VSS feed points under
the bumps::

    fail drop/VDD: 40.222 % (at most 2.4), 282 mV at load_slew35030 (328.428, 317.79)
    fail drop/VSS: 43.679 % (at most 2.4), 306 mV at clkbuf_leaf_5_u_scatter__00015_ (376.92, 316.98)

The worst points lie in the north band above the last row of bumps
(y = 275 um), among the top's own cells, and the slices draw their current
through the top's M7 straps, one track wide each, between the reserved
tracks. The clocks, sdc, constrained and exceptions checks did not run: the
timing audit did not finish within its time-out (60 minutes at patience 3). R10's split needs a far stronger path
from M8 to the slices' M6 pins, and the bump pads should stay out of the
block's own M9 (the feed points can sit on the straps under them).
