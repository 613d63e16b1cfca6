Ironwork-VRF integration
========================

Ironwork-VRF is delivered as one hard block, ``vrf_top``, for the ASAP7
compute unit. It contains four hardened slices (``vrf_slice``, instances
``u_slice0`` to ``u_slice3``) and the top's own logic, and it is signed off
at 847 ps at the SS corner. The ports, registers and cycle behaviour are
given in the *Ironwork-VRF interface* document. This document gives what the
chip needs to place, clock, power and time the block.

Numbers marked *estimate* come from the floorplan plan or from synthesis,
and will be replaced by figures of the routed block.

Outline and pins
----------------

The block is a 2:1 rectangle of 693.36 x 346.68 um with its long edges
north and south. The four slices (139.86 x 286.47 um each) stand in a row
along the south edge, west to east, with channels of 10.476 um between
them. A west column of 84.672 um holds dispatch, the reconvergence stack,
the APB registers and the synchronizers, a north band of 53.73 um holds the
load and writeback registers, and a south strip of 6.48 um holds the
operand port buffers. The outline follows the slice until the slice is
routed (*estimate*).

==========  ==============================================================
edge        ports
==========  ==============================================================
west        ``op_*``, ``br_*``, ``apb_*``, ``pclk``, ``presetn``,
            ``test_mode``, ``scan_en``, and ``scan_in`` and ``scan_out``
            bits 128 to 159
north       ``clk`` and ``rst_n`` at the centre; ``ld_*`` over the two
            middle slices, west to east in the order of the lane pairs
            that they write (64 ``ld_data`` bits and two ``ld_mask`` bits a
            pair), with ``ld_valid``, ``ld_ready``, ``ld_warp`` and
            ``ld_dst`` between pairs 7 and 8, each load pin three tracks
            from any other pin on its layer; ``wb_*`` of each slice
            directly above it; and ``scan_in`` and ``scan_out`` bits
            ``32*s +: 32`` above slice ``s``, in line with the slice pins
            that they meet
south       ``opnd_*`` of each slice, each pin in line with the slice pin
            that drives it
==========  ==============================================================

Every signal pin is on M7 or below. M8 and M9 carry power only. This is the
pin placement of the top's floorplan from run t32 on; the runs before it
had the load pins at the north centre and every scan pin on the west edge.

Clocks
------

========  ========  ==========  ==========  ==================================
clock     port      func        shift       domain
========  ========  ==========  ==========  ==================================
``clk``   ``clk``   847 ps      10,000 ps   every register but the APB side
``pclk``  ``pclk``  10,000 ps   10,000 ps   APB registers
========  ========  ==========  ==========  ==================================

The two clocks are asynchronous. Every path between them passes a two-flop
synchronizer or a register that the snapshot handshake holds, and is
bounded to 847 ps without clock latency. Uncertainty is 25 ps for setup and
8 ps for hold in both modes. The block's port budgets count from the mean
arrival of the clock at its registers, so the chip's tree must deliver
``clk`` to the block pin balanced against that insertion delay, which the
routed block's timing views give.

Resets
------

``rst_n`` and ``presetn`` are active low. Each asserts at once and is
released on the third rising edge of its own clock after the pin rises,
through a two-flop synchronizer of asynchronous-reset flops and a third
stage of copies. The pins therefore
need no timing against the clocks, and the constraints bound the pin to the
synchronizer to one period of the clock it serves (847 ps for ``rst_n``,
10,000 ps for ``presetn``). Either domain can be reset alone.

``test_mode`` high bypasses both synchronizers, so that the tester drives the
resets directly. It must be low in functional operation and high
throughout scan.

Power
-----

The rails are ``VDD`` and ``VSS``. The block takes them from the compute
unit's bumps: for each rail a 50 um square grid of 16 um pads on M9, with
``VSS`` offset from ``VDD`` by 25 um in x and in y. The first ``VDD`` pad is
centred 25 um from the block's south-west corner in x and y, and every pad
lies wholly inside the die (78 ``VDD`` and 72 ``VSS`` pads on the current
outline). The pads are the compute unit's and are not drawn in the block.
Under each pad run five M9 straps of its rail, 2 um wide, the middle one
centred on the pad. The sign-off feeds each rail on every strap that passes
under one of its pads, at the pad's centre and 6 um either side of it along
the strap.

The static drop is at most 3% of the supply on each rail. The top takes
2.4% from the bumps to the slice pins on M6, and each slice 0.6% from its
pins. Each register file macro counts 3 mW, and the block holds 130 of them
(128 in the slices and 2 in the reconvergence stack).

Routing
-------

Slices route M1 to M6 and have their supply pins on M6. The top routes M1
to M7. Every third M7 track over the whole die is kept free by a routing
blockage, for the chip's buses across the block, and the top's own M7
power uses only the other tracks.

The register file macros' abstract puts each M4 signal pin 0.024 um from
the end of one of the macro's own M4 supply rails. A route into such a pin
breaks the M4 spacing and end-of-line rules against the rail, and where it
touches the rail it shorts, so the slice's routing and layout checks report
markers at the macro pin edges (run r10: 4,742 of 5,442). The macros have
no drawn view, so the DRC deck does not see the rails. The chip's own
checks will report the same markers until the macro's abstract changes.

Port budgets
------------

Budgets are the time outside the block, against the mean clock arrival at
the block's registers. An input budget is the latest arrival at the pin
after the clock edge, and an output budget is the time that the receiver
needs before the next edge. Every minimum is 0. The block is timed with
each input driven by a ``BUFx4_ASAP7_75t_L`` and each output loaded with
10 fF, so the chip must drive inputs at least that strongly and load each
output with no more than 10 fF.

=============  ======  ============  ============  ============================
ports          edge    input (ps)    output (ps)   clock
=============  ======  ============  ============  ============================
``op_*``       west    380           380           ``clk``
``br_*``       west    425           425           ``clk``
``apb_*``      west    5,000         5,000         ``pclk``
``opnd_*``     south   340           340           ``clk``
``wb_*``       north   340           340           ``clk``
``ld_*``       north   465           465           ``clk``
``scan_*``     any     40%           40%           ``clk``, chain 159 ``pclk``
=============  ======  ============  ============  ============================

In the shift mode every port takes 40% of the period of its clock, in and
out.

Slice budgets
-------------

The slice is timed alone against budgets derived from the block's. Each
budget adds up the top's part of the path, with repeated wire at SS taken
as 0.65 ps per um (BUFx4 repeaters on M4 and M5, from the kit's Liberty and
wire resistance and capacitance), and the slice keeps the rest of the
period less 25 ps of uncertainty. All figures are *estimates* until the top
is placed.

===============  =====  ======  ===========================================
slice port       dir    delay   derivation
===============  =====  ======  ===========================================
``op_data``      in     470 ps  dispatch register clock to output (60) and
                                about 550 um from the west column to the
                                far slice (360), with 50 ps in hand
``op_valid``     in     600 ps  compare register clock to output (60), the
                                arrival decision (180) and the same 550 um
                                (360)
``op_mask``      in     640 ps  as ``op_valid``, and the mask select with
                                its fanout to 32 bits (40)
``op_done``      out    450 ps  about 450 um back to the credit counters
                                in the west column (290), counter and ready
                                logic (130), setup (30)
``wr_*``         in     420 ps  load register clock to output (60), up to
                                250 um of load broadcast (165), the write
                                multiplexer with its grant fanout (130), and
                                about 100 um down to the slice pin (65)
``opnd_*``       out    400 ps  the block's 340 ps plus 60 ps for the south
                                port buffer and its wire
``opnd_ready``   in     400 ps  the block's 340 ps plus the same 60 ps
``rst_n``        in     300 ps  synchronizer clock to output (70), test
                                bypass (30) and about 300 um from the north
                                centre to the farthest slice pin (200)
``scan_*``,      both   50%     the block's 40% and 10% for the top's port
``test_mode``                   buffer and about 85 um of wire from scan pins
                                on the north edge above the slice
every port,      both   50%     as for scan
shift mode
===============  =====  ======  ===========================================

The ``rst_n`` budget holds only if the core reset synchronizer is placed
near the north centre, where ``rst_n`` enters, and not in the west column.
The scan budget holds only if the scan pins of each slice's chains stand on
the north edge above that slice, as they do from run t32 on. Every chain
starts and ends on a flop beside its pins, those through the slices on core
flops, so the slice's ``scan_out`` is a full-cycle path to that flop.

The slice gates ``opnd_valid`` with ``rst_n`` directly, which makes a path
from the north edge to the south edge. Its timed sum (300 ps in, 400 ps
out) leaves about 120 ps for some 290 um of wire, which cannot close. The
path is false in the functional mode, because the output register is
cleared while ``rst_n`` is low, so a release never raises ``opnd_valid``,
and an assertion comes unclocked from the top's synchronizer. The slice's
functional constraints cut it. In the shift mode the path is cut too,
because the tester holds ``rst_n`` and ``presetn`` steady while it shifts.

Test
----

The block has 160 scan chains: 32 in each slice (``scan_in`` bits
``32*s +: 32`` for slice ``s``) and 32 of the top's own registers (bits 128
to 159). A slice chain through the top is one flop longer than in the
slice, as it ends on a top flop. Each chain holds at most 512 flops of one
clock domain. The last
chain (159) carries the APB registers and is timed against ``pclk``, every
other chain against ``clk``. ``scan_en`` high shifts every chain and opens every clock
gate. Shift runs at 10,000 ps on both clocks with ``test_mode`` high and
both resets held steady (high).

Views
-----

Each level is delivered with the views below, once it is routed.
``make handoff`` builds both levels and copies each one's routed database,
DEF, GDS, netlist and extracted parasitics, the slice's abstract and its
timing views of the routed layout, and the constraints of both modes to
``build/handoff/base/``, with a manifest of their SHA-256 checksums. The
kit's extraction rules are typical only, so one parasitics file serves
every corner, as it does at sign-off. The constraints source the sign-off
command's SDC procedures (below), which a reader of them needs too. Which
level is signed off, and on which run, the README says.

=====================  ==========================================  ========
view                   contents                                    level
=====================  ==========================================  ========
netlist                the routed gate netlist                     both
database, DEF          the routed layout                           both
SPEF                   extracted parasitics, typical rules         both
LEF                    outline, pins, obstructions                 slice
GDS                    the layout, with the macros merged          both
Liberty                one view per corner (SS, TT, FF), written   slice
                       from the constraints without the clock
                       port's driver
SDC                    ``constraints/vrf_top.func.sdc`` and        top
                       ``constraints/vrf_top.shift.sdc``
SDC                    ``constraints/vrf_slice.func.sdc`` and      slice
                       ``constraints/vrf_slice.shift.sdc``
=====================  ==========================================  ========

The constraints source the sign-off command's SDC procedures for port budgets. Before the
clock tree exists they time against the ideal clock, and after it they take
the register nearest the mean arrival as the reference pin. They are read
once before the tree and once after it (with ``clock_tree_built`` set), and
never a third time in one session, because an input delay with a reference
pin cannot be replaced.
