Ironwork-VRF plan
=================

Ironwork-VRF is the register file of one GPU compute unit in ASAP7. It
holds 32 registers of 32 bits for 8 resident warps of 32 threads in each of
four slices, one slice per sub-core, and delivers the two source operands of
one 32-thread warp instruction per cycle per slice. Warps that diverge are
compacted: each slice's regroup scheduler merges thread pairs of several
warps at one PC into a single issue, at most one pair per bank column. The
block closes at 847 ps (1.18 GHz) at SS, 0.63 V, 100 C.

What is seen at the ports and registers is specified in the *Ironwork-VRF
interface* document. This document gives the structure, the floorplan, the
clocking and the budgets behind it.

Partitions
----------

=============  =============  ==========================================
level          module         instances
=============  =============  ==========================================
slice          ``vrf_slice``  ``u_slice0`` to ``u_slice3``, all R0,
                              hardened once and placed four times
top            ``vrf_top``    the block
=============  =============  ==========================================

The slice is instantiated with no parameter override. ``LANES`` sits in the
package ``vrf_pkg`` at 32, which the architecture plans and the throughput
requires. At 32 lanes a warp issues in one cycle, and the crossbars, the
output register and the window are what sets the cell count (see *Size*).
The 16-lane form, in which a warp takes two cycles, is not built.

Slice units
-----------

==================  =========================  ==================================
unit                module                     content
==================  =========================  ==================================
regroup scheduler   ``vrf_regroup``            window of four ops per warp, head
                                               pending masks, PC match bits,
                                               select-and-clear loop
lane map            ``vrf_lane_map``           lane pair of each selected pair
bank array          ``vrf_bank_array``,        16 columns of an even and an odd
                    ``vrf_bank_column``        ``vrf_sram_128x64``
read crossbars      ``vrf_read_xbar`` (two)    parity swap, 16-way column to lane
                                               pair, 64 bits
operand collector   ``vrf_collector``          1,024-bit hold of operand A
operand output      ``vrf_operand_out``        output register, one skid beat,
                                               ``go``
write path          ``vrf_write_path``,        ``wr_`` register, lane pair to
                    ``vrf_write_xbar``         column crossbar, masked write
==================  =========================  ==================================

Top units
---------

======================  =====================  ================================
unit                    module                 content
======================  =====================  ================================
dispatch                ``vrf_dispatch``       dispatch register per slice,
                                               credits, ready per warp, mask
                                               attach
reconvergence stack     ``vrf_reconv_stack``   active masks, top row and the row
                                               below in registers, deeper rows
                                               in two ``vrf_sram_128x64``
load-return scatter     ``vrf_load_scatter``   ``ld_`` register, write
                                               multiplexer per slice
APB registers           ``vrf_apb_regs``       registers, snapshot handshake
synchronizers           ``vrf_sync``,          two-flop synchronizers, reset
                        ``vrf_reset_sync``     synchronizers
======================  =====================  ================================

Pipeline
--------

=====  ======  ==================================================================
edge   where   action
=====  ======  ==================================================================
E0     top     op taken into the dispatch register, its PC compared with the stack
               rows of every warp of its slice and the results registered
E1     slice   op and its active mask written into the warp's window
E2     slice   select-and-clear result registered
E3     slice   bank addresses captured by the macros, lane map registered
E4     slice   macro read, parity swap and crossbar into the output register
=====  ======  ==================================================================

Operands leave four cycles after acceptance, inside the five that the
requirements allow. The E0 to E1 path runs from the west column to the
window of the far slice, about 550 um, and closes in one cycle with no
repeater register, because the fifth cycle is kept for ops with two read
cycles.

The op's PC reaches the top 380 ps into the cycle, which leaves time for
the compare with the stack rows but not for the arrival decision behind
it. The compare results are therefore registered at E0, together with
one-hot selects that are known earlier in the cycle: the warp taken,
whether a push at E0 put a row over that warp's top, and the path bit of
the top. Between E0 and E1 the decision whether the op issues, and with
which mask, takes the compare registers at its first gates. ``op_data``
leaves the dispatch register directly, while ``op_valid`` and ``op_mask``
follow the decision and reach the slice later. The slice writes the op
into the free tail entry of its warp whatever ``op_valid`` is, and keeps
the ready bit and pending pairs of a head loaded from ``op_`` in
registers of their own, so that ``op_valid`` and ``op_mask`` reach a
register through a few gates.

Timing budgets
--------------

The period is 847 ps. Every register-to-register path loses 25 ps of setup
uncertainty and 5% on-chip variation on cells and nets; the macros, whose
only timing view is typical, are derated by 10%, so their 218 ps clock to
output counts as 240 ps.

The select-and-clear loop stays one cycle. It keeps 10% of the period
(85 ps) in hand for the starvation guard, which adds a round-robin term
inside the loop later. Its logic budget is therefore about 700 ps from the
pending-mask registers back to themselves.

Slice port budgets follow from the block's. The values below are the
slice's input and output delays against the mean clock arrival; the top's
paths to and from the slice pins get the rest of the period.

===============  ========  =====================================================
slice port       delay     derived from
===============  ========  =====================================================
``op_data`` in   470 ps    dispatch register and about 550 um to the far slice
``op_valid`` in  600 ps    compare registers, arrival decision and about 550 um to
                           the far slice
``op_mask`` in   640 ps    as ``op_valid``, and the mask select behind the decision
``op_done`` out  450 ps    credit counters in the west column
``wr_`` in       420 ps    writeback or load register and the write multiplexer
``opnd_`` out    400 ps    block budget of 340 ps plus about 60 ps of south port
                           buffer and wire
``opnd_ready``   400 ps    block budget of 340 ps plus the same
``scan_``        40%       the specification's scan budget
===============  ========  =====================================================

Floorplan
---------

The block is a 2:1 rectangle, long edges north and south, first estimated at
600 x 300 um and fixed by the placed slice at 693.36 x 346.68 um.

* Four slices of 139.86 x 286.47 um stand in a row along the south edge,
  west to east, with plain channels of 10.476 um between them for straps
  and routing only.
* A west column 84.672 um wide holds dispatch, the reconvergence stack
  with its two macros, APB and the synchronizers, next to the ``op_``,
  ``br_`` and ``apb_`` pins.
* A north band 53.73 um tall carries the ``ld_`` register under the
  load-return pins at the centre, the load broadcast and the four dispatch
  buses, and above each slice its write multiplexer. The ``wb_`` pins of a
  slice sit directly above it, each on the track of the slice pin that it
  feeds.
* A south strip 6.48 um tall holds the ``opnd_`` port buffers, each pin in
  line with the slice pin that drives it.

The height closes as 6.48 + 286.47 + 53.73 = 346.68 um, and the width as
twice that, 84.672 + 4 x 139.86 + 3 x 10.476 + 17.82 = 693.36 um, the last
term being the east margin. The west column was first 46.656 um wide, with
an east margin of 55.836 um that no placement used; its logic then left the
router about 21,800 violations there, and the wider column about 1,400
(runs record, runs r14 and r18). The north band is taller than the first
estimate of 40 um because its horizontal routes (the load broadcast, the
dispatch buses and the band's own logic, about 2,000 at the channels
between the first three slices) fill 72% of the M4 tracks at this height
already, and would fill about 97% at 40 um.
The slices were first sized for 56% utilization of cells and macros, so
they became wider and shorter than first estimated. Their south band was
then made 27 um taller for the read crossbars (see below), which leaves
53% placed. The derivation is in the runs record.

The RTL was frozen at commit a148f0c, whose RTL is that of commit a530374,
on this outline: the block 693.36 x 346.68 um (240,374 um2), an aspect of
2.000:1 with the long edges north and south; each slice 139.86 x
286.47 um (40,066 um2) on a core of 39,606 um2, which its cells and macros
fill to 53.4% placed and 57.1% routed, the same in all four slices, as
they are one hardened layout. These are the layout checks' figures on run
r8's slice and run r21's top, rebuilt from commit 6e6a489.

After the freeze six changes were made to the RTL, and the freeze list was
written again with each. First, the select loop's ``ready``, ``lead`` and
``in_group`` nets carry a keep attribute, so that they stay named nets in
the slice's netlist. The starvation guard is taken as an ECO on the routed
slice, and its term joins the loop at exactly these nets. Synthesis then
gave 35 more cells in a slice (63,418 against 63,383) and the same
estimated miss of 19 ps.

A second change followed for timing. The operand output's two clock gates
took ``opnd_ready`` in their enables. A gate's clock pin stands about 200 ps
ahead of the registers it feeds, and its enable setup is about 85 ps, so
the 400 ps port budget left about 130 ps for the pin's wire and the enable
logic, and the layout missed by 204 ps there (run s24). The gates now open
on register outputs alone (a beat present, or a beat arriving while one is
held), and ``opnd_ready`` selects behind them, where a register's data pin
takes it. The registers load in exactly the same cycles as before.

A third change followed from the four-state run (no control output unknown
after reset). With the gates opening on register outputs, the output beat
no longer loaded while the core was in reset, so ``opnd_beat``,
``opnd_mask`` and ``opnd_map`` stayed unknown until the first beat. The
beat's select now also takes ``~rst_n`` on the side of the register
outputs, away from ``opnd_ready``, so that the beat loads in reset as it
did before the second change; the bench checks these outputs at the first
edge after a reset of two edges or more.

A fourth change is for the PC compare behind ``op_data`` (design review
R9), which the slice alone missed by 20.0 ps at SS (run r23). The match
bits between two warps' entries are registered in two halves of the PC,
15 bits each, so that each compare is a shallower tree behind the pins, and
the halves join behind the registers in the head select, where the path to
the select loop had about 70 ps to spare. This adds 448 registers (13,860
against 13,412 in a slice), and the floorplan's strip for the scheduler
grows from 38 to 42 um, so that the placed density around it stays under
60% (59.2% in run s28). The tree then clocks the registers that take
``op_`` inputs straight from the pins, and the window's entry gates, one or
two buffers later than the rest (run s28).

A fifth change mends three defects at the top's ports (runs record, four
defects at the block's ports), in the top's RTL alone. The reconvergence
stack holds back an outcome whose warp has an op that pops rows, until
that op has acted. The APB registers raise the snapshot request at the
write's own edge, and clear the snapshot registers only while both domains
are in reset. The slice's RTL is unchanged.

A sixth change is for timing at the top, in the top's RTL alone, and
follows the second: four of the top's clock gates took a late signal in
their enables. The dispatch register's gate took the transfer, which waits
for the ready bits behind the stack's compare registers; the stack's mask
registers' gate took the same transfer; the load scatter's load and
writeback gates took ``ld_valid`` and ``wb_valid`` with their ready
registers. Each gate's clock pin stands 140 to 260 ps ahead of its
registers and its enable setup is 70 to 87 ps, so these enables missed by
47 to 213 ps after the tree and at global route (run t50). The
gates now open on earlier terms: the dispatch register's on the port's
``op_valid`` while no op waits or starts to wait, the masks' on
``op_valid`` or a waiting op, the load and writeback registers' on their
ready registers alone. Every transfer or accepted beat falls in a cycle in
which its gate is open, so each of these registers takes, at the edge
before each cycle that reads it, the value that it took before; in other
cycles it may take an input that is not accepted, which nothing reads
before its next load (the dispatch register and the masks are read only in
the cycle after a transfer or while their op waits, the load and writeback
registers only while their valid register holds, which only an accept
sets). The ports behave in every cycle as before: the bench passes
unchanged, and the routed netlist is proven equal to this RTL.

Inside a slice the data flows north to south. A north band of about 62.5 um
holds the ``op_`` and ``wr_`` input registers, the write crossbar and the
regroup scheduler, which takes a 38 um strip under the north edge, clear of
the write crossbar's central crossing. The 32 macros (8.36 x 33.6 um) stand
in eight stacks of four, as four facing pairs: an MY stack with its pins
east, a 17.97 um channel, and an R0 stack with its pins west. Each channel
serves four columns, the even macros on one side and the odd on the other,
with their address, write-enable and hold logic. Back-to-back stacks of
neighbouring pairs abut, so the macro row is 4 x (2 x 8.36 + 17.97) =
138.76 um wide. A south band of 88.44 um holds the parity swaps, both
read crossbars, the collector and the output registers, with the ``opnd_``
pins ordered by lane pair from west to east.

The band's height is set by the crossbars. Each crossbar takes 1,024
column bits, and a general column to lane pair map can send any half of
them across the centre line, so about 2,048 horizontal routes and some 600
others cross it. M4 gives 20.8 tracks a micron of height and M6 15.6. At
61.44 um the band's M4 was 121% full at the centre and the router left
4,676 gcell edges short; at 88.44 um it is 79% full and none are short
(runs s19 and s21).

A full crossbar moves up to half its bits across the slice's centre line,
which the M4 and M6 tracks of one band cannot carry alone, so M6 over the
macro stacks is kept for horizontal distribution of column data beyond the
slice's own supply straps. Row pieces beside a macro get no taps from the
stock command where they are short, so the floorplan script places them.

Layers and power
----------------

Slices route M1 to M6 and have their supply pins on M6. The top routes M1
to M7 and keeps every third M7 track over the whole die free for the chip's
L2 buses, by a routing blockage that its floorplan script draws. M8 and M9
carry power only, and the top's M7 power uses only the free tracks.

Static IR drop is at most 3% per rail, counting 3 mW per SRAM macro. The
drops of the two levels add, so the slice is allowed 0.6% from its M6 pins
and the top 2.4% from the bumps to the slice pins. The bumps are the compute
unit's: for each rail a 50 um square grid of 16 um pads on M9, VSS offset by
25 um in x and y from VDD. At 130 macros the block carries 390 mW of macro
power alone, about 3.3 W/mm2 over a slice, so the M8 and M9 mesh is sized
from the drop over the slices rather than the die average.

With each macro's own Liberty power on top of the 3 mW, a slice draws
304 mW on the bench workload (run r2), 0.43 A a rail at 0.7 V, or
11 uA/um2 over its 139.86 x 286.47 um. A bump of either rail then feeds
30 mA from its 50 x 50 um. The top's grid:

=====  ===========================================  ===================
layer  straps                                       copper a rail
=====  ===========================================  ===================
M9     2 um wide, five a bump column at 4.1 um,     20%
       the middle one centred on the pads
M8     1.6 um wide, both rails in turn at 2.6 um    31%
M7     one track wide, midway between two           one strap a 1.152 um
       reserved tracks                              over the slices,
                                                    a 2.304 um elsewhere
M6     0.288 um wide at 5.4 um, where the top has   as the slice
       cells
M5     0.12 um wide at 5.4 um, where the top has    as the slice
       cells
=====  ===========================================  ===================

M8 and M9 together act as a sheet of 1.3 ohm a square along x and 2.0
along y for each rail (0.4 ohm a square of metal). A periodic sheet model
of one bump's 50 um cell, fed at the 15 points under the pad, puts the
drop between bumps over a slice at about 7.5 mV. Each M7 strap carries the
current of its 1.152 um strip over at most 2.6 um to the nearest M8 strap
of its rail, about 0.6 mV, and the via arrays add less than that. The
remainder of the 16.8 mV (2.4% of 0.7 V) is left for the top's own cells,
whose clock buffers in the rows just above the slices and whose stack
macros draw their current along cell rails and macro pins to the nearest
M5 strap. The sign-off solver hangs each slice's current on its M6 pins at
the slice's centre line, so it reads a larger drop at the slice pins than
this estimate (run r5).

M9 straps can be no wider than 2 um, so the bumps are not drawn in the
block. Each M9 group covers the pads of its column, and the other rail's
group lies 6.6 um away.

Inside a slice the macros' current runs from their M4 pins to M5 straps
at 2.7 um a rail over the macro stacks, twice as close as over the rest of
the slice, and from there to the M6 supply pins. The south band keeps the
5.4 um pitch, as its routing is over capacity.

Clocking
--------

==========  ========  =========  ==========  ==========================================
clock       port      func       shift       domain
==========  ========  =========  ==========  ==========================================
``clk``     ``clk``   847 ps     10 ns       everything but the APB registers
``pclk``    ``pclk``  10 ns      10 ns       APB registers, top only
==========  ========  =========  ==========  ==========================================

Uncertainty is 25 ps for setup and 8 ps for hold in both modes. ``clk`` and
``rst_n`` enter on the north edge at the centre, ``pclk`` and ``presetn`` on
the west edge.

The core clock tree of a slice starts at its ``clk`` pin on the north edge.
The macro clock pins hang on a branch of their own, aimed about 50 ps ahead
of the flops, which helps the macros' 50 ps input hold and the read into the
crossbar. The top's tree starts at the ``clk`` pin, runs along the north
band to the four slice pins, and is balanced against the slices' internal
insertion delay.

Resets are ``rst_n`` for the core and ``presetn`` for APB, both active low.
Each is synchronized by ``vrf_reset_sync``, two stages of the kit's
asynchronous-reset flop, so it asserts at once and releases on a clock edge;
``test_mode`` bypasses it. The first stage feeds the second alone, and a
third stage of copies, one for the domain's registers and one beside each
group of reset-gated outputs, samples the second. Scan flops in ASAP7 have no asynchronous reset,
so every other register takes a synchronous reset from that output. The
core reset reaches the top's registers and every slice's ``rst_n`` through
the same stages, so the whole core domain leaves reset on one edge. A clock
gate is forced open while its domain is in reset.

Test
----

Full scan: every register but the reset synchronizers' is a scan flop, in
chains of at most 512 flops of one clock domain, stitched by location after
the first global placement. Each slice has 32 chains and the top 32 of its
own, the last of them for the ``pclk`` registers. The block has 160 scan
inputs and outputs. The scan budget of 40% holds in the functional mode
too, and the far slice lies about 550 um from the west edge, so each slice
chain ends on the top's ``clk`` flop nearest its ``scan_out`` pin, and each
of the top's own chains starts and ends on the flops of its domain nearest
its two pins. A slice's ``scan_out`` then reaches a scan input within the
full cycle. The slices' ``scan_in`` pins stay on the top's ports, which the
equivalence check of the top needs. Clock gates take their test
enable from ``scan_en``.

Size
----

The requirements estimate 70,000 cells a slice and 30,000 for the top, about
310,000 as placed. The figures of the first synthesis are given in the runs
record and in the README.
