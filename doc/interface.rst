Ironwork-VRF interface
======================

Ironwork-VRF is the register file of one GPU compute unit. It holds 32
registers of 32 bits for each of 8 resident warps of 32 threads in each of
four slices, and delivers the operands of one 32-thread warp instruction per
cycle per slice. This document gives everything that can be seen at the
block's ports and registers. The slice ports, which only the top uses, are
given at the end.

All ports of the core domain are sampled and driven on the rising edge of
``clk``. The APB port is on ``pclk``. A transfer on a valid/ready port happens
at an edge where both are 1 at that edge. Every ``ready`` is decoded from
registers alone, so it changes only at an edge and never depends on the
same cycle's ``valid`` or data.

Sizes and numbering
-------------------

========================  ======  ==============================================
name                      value   meaning
========================  ======  ==============================================
``LANES``                 32      lanes per slice (package ``vrf_pkg``)
``PAIRS``                 16      lane pairs per slice, ``LANES/2``
``COLUMNS``               16      bank columns per slice, one per lane pair
``WARPS``                 8       resident warps per slice
``SLICES``                4       slices per block
``WINDOW_DEPTH``          4       ops held per warp in a slice, and credits
``SLICE_CHAINS``          32      scan chains per slice
``TOP_CHAINS``            32      scan chains of the top's own registers
========================  ======  ==============================================

A warp is named at the block ports by a 5-bit global number
``{slice[1:0], warp[2:0]}``. Thread ``t`` of a warp belongs to lane pair
``t/2``; the even thread of a pair is in the low half of the pair's 64 bits.
PCs are byte addresses of 32 bits whose two low bits are zero; where a PC is
carried in 30 bits it is ``pc[31:2]``.

Registers of warp ``w`` and lane pair ``j`` of one slice are held in column
``(j + w) mod 16``, in the even or odd macro of that column by ``r[0]``, at
row ``{w, r[4:1]}``. A row holds the two threads of the pair, the even
thread in bits 31:0.

Block ports
-----------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ===============================================
port              dir    bits   description
================  =====  =====  ===============================================
``clk``           in     1      core clock, 847 ps
``rst_n``         in     1      core reset, active low, asynchronous assertion
``pclk``          in     1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``       in     1      APB reset, active low, asynchronous assertion
``test_mode``     in     1      1 bypasses the reset synchronizers
``scan_en``       in     1      scan shift enable
``scan_in``       in     160    128 slice chains (32 a slice, slice 0 first),
                                then 32 top chains
``scan_out``      out    160    as ``scan_in``
================  =====  =====  ===============================================

Decoded ops (``op_``)
~~~~~~~~~~~~~~~~~~~~~

One port per slice. Slice ``s`` uses bits ``s*96 +: 96`` of ``op_data``.

==================  =====  =====  =============================================
port                dir    bits   description
==================  =====  =====  =============================================
``op_valid``        in     4      an op for slice ``s``
``op_data``         in     384    the op, format below
``op_ready``        out    32     bit ``8*s + w``: slice ``s`` takes an op of
                                  warp ``w``
==================  =====  =====  =============================================

An op of slice ``s`` transfers at an edge where ``op_valid[s]`` and
``op_ready[8*s + op.warp]`` are 1. A scheduler that drives ``op_valid[s]``
for a warp whose ready bit is 0 simply transfers nothing; it may change the
op in the next cycle.

======  ===========  ==========================================================
bits    field        description
======  ===========  ==========================================================
2:0     ``warp``     warp within the slice
32:3    ``pc``       ``pc[31:2]`` of the instruction
37:33   ``src_a``    first source register
42:38   ``src_b``    second source register
47:43   ``src_c``    third source register
52:48   ``dst``      destination register, passed to the lanes
54:53   ``nsrc``     number of sources, 0 to 3
95:55   ``ctrl``     41 control bits, passed to the lanes unchanged
======  ===========  ==========================================================

Each warp has ``WINDOW_DEPTH`` credits. A credit is taken when an op of the
warp transfers and returned at the edge after that op has fully issued, or
at once when the op is discarded at a reconvergence point. ``op_ready[8*s + w]`` is 1
when the warp has a free credit counting the transfer of the current edge,
the warp's stack is not refilling, no outcome of the warp is held back, and
no op of the warp arrived at a reconvergence row at the last edge (see
*Reconvergence*).

Branch outcomes (``br_``)
~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ===============================================
port              dir    bits   description
================  =====  =====  ===============================================
``br_valid``      in     1      an outcome
``br_ready``      out    1      the block takes an outcome
``br_warp``       in     5      global warp
``br_report``     in     32     threads whose outcome this transfer reports
``br_taken``      in     32     threads of ``br_report`` that take the branch
``br_rpc``        in     32     reconvergence PC
``br_taken_pc``   in     32     first PC of the taken path
``br_fall_pc``    in     32     first PC of the fall-through path
================  =====  =====  ===============================================

Bits of ``br_taken`` outside ``br_report`` are ignored. The scheduler
reports each thread at most once before the block decides (see *Outcomes*).
``br_ready`` is 1 whenever the core domain is out of reset, except while
an outcome is held back (see *Outcomes*): it is 0 from the second edge after
the held outcome transferred until the edge at which the last held outcome
goes back to its decision.

Writeback (``wb_``)
~~~~~~~~~~~~~~~~~~~

One port per slice, on the north edge above the slice. Slice ``s`` uses
bits ``s*1024 +: 1024`` of ``wb_data``, ``s*32 +: 32`` of ``wb_mask``,
``s*144 +: 144`` of ``wb_map`` and ``s*5 +: 5`` of ``wb_dst``.

================  =====  =====  ===============================================
port              dir    bits   description
================  =====  =====  ===============================================
``wb_valid``      in     4      a result for slice ``s``
``wb_ready``      out    4      slice ``s`` takes a result
``wb_data``       in     4096   64 bits per lane pair, lane pair 0 lowest
``wb_mask``       in     128    threads written, one bit per lane
``wb_map``        in     576    the thread map of the issue, as on ``opnd_map``
``wb_dst``        in     20     destination register
================  =====  =====  ===============================================

Lane pair ``L`` of a result writes, when its map entry is valid, the threads
of ``wb_mask[2L+1:2L]`` of home pair ``home`` of warp ``warp`` into register
``wb_dst``. Lane pairs whose map entry is not valid write nothing.

Load return (``ld_``)
~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ===============================================
port              dir    bits   description
================  =====  =====  ===============================================
``ld_valid``      in     1      a load return
``ld_ready``      out    1      the block takes it
``ld_data``       in     1024   in home-lane order: bits ``64*j +: 64`` are
                                threads ``2j`` and ``2j+1``
``ld_mask``       in     32     threads written
``ld_warp``       in     5      global warp
``ld_dst``        in     5      destination register
================  =====  =====  ===============================================

Operands (``opnd_``)
~~~~~~~~~~~~~~~~~~~~

One port per slice, on the south edge below the slice. Slice ``s`` uses the
``s``-th slice of each bus.

================  =====  =====  ===============================================
port              dir    bits   description
================  =====  =====  ===============================================
``opnd_valid``    out    4      a beat for slice ``s``
``opnd_ready``    in     4      the lanes of slice ``s`` take the beat
``opnd_a``        out    4096   first operand, 64 bits per lane pair
``opnd_b``        out    4096   second operand, 64 bits per lane pair
``opnd_mask``     out    128    threads that execute, one bit per lane
``opnd_map``      out    576    9 bits per lane pair, below
``opnd_dst``      out    20     destination register of the op
``opnd_pc``       out    120    ``pc[31:2]`` of the op
``opnd_ctrl``     out    164    the op's control bits
``opnd_beat``     out    4      0: operands A and B, 1: operand C
================  =====  =====  ===============================================

=====  ========  ==============================================================
bits   field     description
=====  ========  ==============================================================
0      valid     the lane pair carries a pair of some warp
3:1    warp      warp within the slice
7:4    home      home lane pair of the threads carried
8      done      this issue completes the op of that warp
=====  ========  ==============================================================

Lane pair ``L`` of a beat carries, when valid, threads ``2*home`` and
``2*home+1`` of warp ``warp``. Their values stand in ``opnd_a`` and
``opnd_b`` at bits ``64*L +: 64``, and ``opnd_mask[2L+1:2L]`` marks which of
them execute. A lane pair that is not valid carries zero in every field. A
source that the op does not have (beyond ``nsrc``) is zero. An op with three
sources leaves as two beats, A and B first, then C in ``opnd_a`` with
``opnd_b`` zero, with the same map, mask and fields.

APB (``apb_``)
~~~~~~~~~~~~~~

APB3, on ``pclk``.

=================  =====  =====  ==============================================
port               dir    bits   description
=================  =====  =====  ==============================================
``apb_psel``       in     1
``apb_penable``    in     1
``apb_pwrite``     in     1
``apb_paddr``      in     12     byte address; bits 1:0 are ignored
``apb_pwdata``     in     32
``apb_prdata``     out    32
``apb_pready``     out    1      1 outside reset: no wait states
``apb_pslverr``    out    1      1 on an access to an unmapped address
=================  =====  =====  ==============================================

Registers
---------

=======  ============  ======  ================================================
offset   name          access  description
=======  ============  ======  ================================================
0x000    ``ID``        RO      0x5652_4601
0x004    ``SCRATCH``   RW      32 bits, reset 0, no effect
0x008    ``SNAP``      RW      bit 0 ``request``, bit 1 ``clear``, bit 8
                               ``busy`` (RO); ``request`` reads 1 until
                               the copy, ``clear`` reads as last written
0x00C    ``STATUS``    RO      snapshot of the sticky status, below
0x010    ``ISSUES0``   RO      snapshot of slice 0's issue count; slices 1 to 3
                               at 0x014, 0x018, 0x01C
0x020    ``OPS0``      RO      snapshot of slice 0's completed op count;
                               slices 1 to 3 at 0x024, 0x028, 0x02C
=======  ============  ======  ================================================

Writes to read-only registers are ignored without an error. Every other
offset answers with ``apb_pslverr`` and reads zero.

The status and the counters live in the ``clk`` domain. Software reads them
through a snapshot. A write to ``SNAP`` with ``request`` set starts a
handshake, and ``busy`` reads 1 until the ``clk`` domain has copied the
status and all eight counters into the snapshot registers. With ``clear``
set as well, the live status and counters are cleared in the same ``clk``
cycle as the copy, so no event is lost between two snapshots. A write to
``SNAP`` while ``busy`` is 1 is ignored. ``STATUS``, ``ISSUES*`` and
``OPS*`` read the snapshot registers, which change only at a copy. While
``busy`` is 1 they read zero. A core reset alone leaves them unchanged, so
they read the last snapshot while the core domain is in reset and after it.
They are cleared while both domains are in reset together, and read zero
until the first copy after that. An event reaches its counter up to two
cycles after it is seen at the ports, so a copy may leave out the events of
its last two cycles; they are counted in the next. An outcome that is held
back (see *Outcomes*) sets ``overflow`` or ``report`` at its decision.

====  ==============  ===========================================================
bit   name            set when
====  ==============  ===========================================================
0     ``overflow``    a divergence found all eight rows of its warp in use
1     ``report``      an outcome reported a thread that is not active in its warp
====  ==============  ===========================================================

``ISSUES`` counts the A/B beats that a slice's ``opnd_`` port transferred,
one per issue, and ``OPS`` the ops that the slice completed or retired. An
op is counted at the select edge that completes or retires it, and reaches
the counter up to two cycles later. Both wrap at 2^32.

Issue
-----

Window and credits
~~~~~~~~~~~~~~~~~~

An op that transfers at edge E0 is written into its warp's window in its
slice at edge E1 = E0 + 1, with the warp's active mask as it stood after
edge E0. The window holds the ops of each warp in order. The first op of
each warp is its head, and the head's pending mask starts as its active
mask.

The select loop
~~~~~~~~~~~~~~~

At each select edge the slice chooses one issue from the heads whose pending
mask is not empty. A head written at edge E1 can be chosen at edge E1 + 1
at the earliest.

1. The lead is the head of the lowest-numbered warp.
2. The group is every head with the lead's PC.
3. A pair of warp ``w`` is pending in column ``(j + w) mod 16`` when either
   thread of its lane pair ``j`` is pending.
4. In each column, the lowest-numbered warp of the group with a pending pair
   in that column is selected, and both threads of that pair are cleared from
   its pending mask.

The issue carries the lead's op fields (``pc``, sources, ``dst``, ``nsrc``,
``ctrl``). An op is complete when its pending mask becomes empty. Its
warp's next op then becomes head at the same edge, and can be chosen at the
next select edge. A head whose active mask was empty is retired at the next
select edge without an issue. ``op_done`` pulses for each warp whose op
completes or is retired.

Starvation guard (ECO revision)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Under the base rule a warp at another PC than the lowest-numbered ready
warp can wait without bound. The ECO revision of the slice adds a
starvation guard, which gives every eighth merge to one diverged warp
alone. All other behaviour is that of the base revision.

A merge is a select edge that makes an issue, because at least one head has
a pending mask that is not empty. A select edge that only retires empty
heads is not a merge. A warp is diverged when its head's pending mask is
neither empty nor all 32 threads. A head whose active mask holds some but
not all of the 32 threads is diverged until its op completes, even when every
lane pair holds a pending thread (an active mask of ``5555_5555``, for
example). A head loaded with a full mask is diverged once part of it has been
issued.

Each slice keeps two 3-bit registers for the guard:

=================  =====  =====================================================
register           reset  update
=================  =====  =====================================================
``guard_count``    0      plus 1 modulo 8 at every merge, guard merges included
``guard_pointer``  7      the chosen warp's number, at a guard merge that has
                          a chosen warp
=================  =====  =====================================================

The merge at which ``guard_count`` reads 7 is a guard merge. After reset
the first guard merge is the eighth merge, then the 16th, the 24th and so on.
At a guard merge the chosen warp is the first diverged warp in the order
``guard_pointer`` + 1, ``guard_pointer`` + 2 and so on, modulo 8, so the
warp named by the pointer comes last.

1. The chosen warp is the lead, and the issue carries its op fields.
2. The group is the chosen warp alone. No other warp is selected, even one
   with the same PC.
3. In each column where the chosen warp has a pending pair, that pair is
   selected and cleared. A column where it has no pending pair stays empty
   in that issue.
4. The chosen warp's op is complete at that edge, and ``op_done`` pulses
   for it.

When no warp is diverged at a guard merge, the base rule chooses the issue
and ``guard_pointer`` keeps its value, while ``guard_count`` still wraps to
0. Empty heads are retired at a guard merge as at any select edge, and the
read cycles and the thread map of a guard merge's issue follow from its
selection as for any other issue.

A diverged warp that is the only diverged warp therefore gets an issue
within 8 merges, whatever the fixed priority does. With k diverged warps,
each gets one within 8k merges.

Read cycles
~~~~~~~~~~~

An issue needs one read cycle for each register it reads from one macro
parity, in this order:

=========================  ===========  ========================================
op                         read cycles  beats
=========================  ===========  ========================================
``nsrc`` 0 or 1            1            A/B in cycle 1
2, A and B differ in r[0]  1            A/B in cycle 1
2, A and B alike           2            A/B in cycle 2 (A held in the collector)
3, A and B differ          2            A/B in cycle 1, C in cycle 2
3, A and B alike           3            A/B in cycle 2, C in cycle 3
=========================  ===========  ========================================

After an issue with ``k`` read cycles the next select edge comes ``k``
advancing cycles later. With no stall, a slice therefore makes a select
edge every cycle for one-cycle ops.

Operand latency and stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~

An op chosen at edge E2 has its first read at edge E3 and its first beat at
the ``opnd_`` pins after edge E4. An op that transfers at E0 and is chosen
at the first opportunity therefore shows its operands four cycles after
acceptance, and a two-read-cycle op five.

Each slice's operand output holds two beats. The beats leave in order, and
none is lost. The slice advances in a cycle (makes a select edge, issues a
read, moves a beat towards the output) only when its ``go`` register is 1.
``go`` is set at each edge to 1 when, after that edge, the output holds no
beat, or holds one beat and ``opnd_ready`` was 1 at that edge; otherwise it
is 0. While ``opnd_ready`` stays 1, ``go`` stays 1.

Thread map
~~~~~~~~~~

The map of an issue is computed from its selection. Each selected pair
takes its home lane pair unless a selected pair of a lower-numbered warp has
the same home. The pairs displaced so then take the lane pairs left free, in
increasing order of their column, the first displaced pair taking the
lowest free lane pair.

Writes
------

Each slice has one write per cycle. A result that transfers at ``wb_`` at
edge T, or a load that transfers at ``ld_`` at edge T, waits in a register
of the top. Each cycle, for each slice, one waiting write is sent to the
slice. When both a writeback and a load wait for one slice, the one that was
not sent at the last such conflict on that slice goes; the writeback goes at
the first conflict on each slice after reset. ``wb_ready[s]`` is 1 when the slice's writeback
register is empty or is being sent in that cycle, and ``ld_ready`` likewise
for the load register.

A write sent at the edge T + 1 is in the macros at edge T + 3. A read whose
address is captured at that same edge returns the old data, and one captured
at T + 4 or later returns the new data. Each cycle that a write waits behind
a conflict adds one cycle. An op that transfers at E0 reads at E3 or later,
so it sees every write that transferred, without a conflict, before E0.

A load writes threads ``2j`` and ``2j+1`` of ``ld_data`` into home pair
``j`` of warp ``ld_warp[2:0]`` in slice ``ld_warp[4:3]``, register
``ld_dst``, for the threads in ``ld_mask``.

Reconvergence
-------------

Each warp has an active mask, all ones after reset, and a stack of up to
eight rows. A row holds the mask at a divergence, the reconvergence PC, and
a path bit that is 1 once one path has arrived at that PC.

Outcomes
~~~~~~~~

A branch of one op may be reported in several transfers, because an op can
issue in pieces. The block collects a warp's outcomes until their
``br_report`` masks cover its active mask, and decides then. Reported
threads that are not active are ignored and set ``report``. The taken set
``T`` is the collected ``br_taken`` within the active mask ``A``, and the
other set is ``N = A & ~T``. The PCs of the last transfer are used.

============================================  =================================
outcome                                       action
============================================  =================================
``T`` empty or ``T = A``                      none
both paths start at ``br_rpc``                none
the fall-through path starts at ``br_rpc``    the threads of ``N`` have arrived:
                                              see below, with the running path
                                              ``T``
the taken path starts at ``br_rpc``           as above with ``T`` and ``N``
                                              exchanged
neither path starts at ``br_rpc``             push a row (``A``, ``br_rpc``,
                                              path 0); ``A`` becomes ``T``
============================================  =================================

When one path has arrived at once and the top row has the same
reconvergence PC with its path bit set, the warp is already running the
second path of that row: ``A`` becomes the running path and nothing is
pushed. Otherwise a row (``A``, ``br_rpc``, path 1) is pushed and ``A``
becomes the running path. A loop whose exit is the reconvergence PC
therefore uses one row however many iterations diverge.

The taken path runs first. A push with all eight rows in use sets
``overflow``; the row is not written and ``A`` is unchanged.

An outcome that transfers at edge t takes effect for ops that transfer at
edge t + 2 and later; an op of that warp that transfers at edge t + 1 takes
the mask from before the outcome. Such an op, and one that transfers in the
same cycle as the outcome, meets the stack rows as they stood before the
outcome, and the outcome is decided on the stack as their arrivals leave
it, after every row that they pop. An outcome whose warp has an op that
pops a row at the outcome's decision, or that waits in the top to pop a
further row, is held back until that op has acted, and the later outcomes
of that warp wait behind it. Up to three outcomes are held back at once.

Arrivals
~~~~~~~~

An op whose PC equals the reconvergence PC of its warp's top row arrives at
that row.

* With the path bit 0, this is the first arrival. The op is discarded: it
  is not issued and its credit returns. ``A`` becomes the row's mask less
  the threads of the finished path, and the path bit is set. The scheduler
  then sends the other path.
* With the path bit 1, this is the second arrival, and the row is popped:
  ``A`` becomes its mask. The same op is then compared with the new top
  row, and the rule repeats, so that the op issues only once no row
  matches, with the mask of the outermost row that it completed.

An op that transfers at E0 and pops a row is issued with the popped mask.
After a pop, ``op_ready`` of that warp stays 0 until the row below the new
top has been refilled from the stack memory, which takes at most five
cycles from the edge at which the popping op transferred, when every slice
pops in one cycle. An op that pops a second row waits in the top until the
row below is refilled, and again for each further row, so each further row
that it pops adds at most five cycles to its wait. While it waits,
``op_ready`` of every warp of its slice is 0.

The scheduler sends a warp's ops in program order, keeps to the path order
above, and sends no op of a warp after a branch op until it has sent the
outcome. An op that transfers in the same cycle as an outcome of its warp
takes the mask from before the outcome.

Resets
------

``rst_n`` and ``presetn`` each assert at once and release on the third
rising edge of their clock after the pin rises. ``test_mode`` bypasses both
synchronizers.

While the core domain is in reset, ``op_ready``, ``br_ready``, ``wb_ready``,
``ld_ready`` and ``opnd_valid`` are 0, from the edge of ``rst_n`` on. The
windows, credits, stacks, waiting writes, output beats, live status and
counters are cleared. The snapshot registers and the register contents of
the macros are kept. The whole core
domain leaves reset on one edge, and every ready is 1 in the first cycle
after it.

While the APB domain is in reset, ``apb_pready`` is 0 and ``SCRATCH`` and
``SNAP`` are cleared. A snapshot whose ``SNAP`` write completed before the
reset still copies into the snapshot registers, and with ``clear`` set it
clears the live status and counters. Only ``SNAP`` does not show it. Either domain can be reset alone; the
other keeps running, and a handshake in progress ends cleanly.

Slice ports
-----------

Each slice is instantiated as ``u_slice0`` to ``u_slice3``.

==================  =====  =====  =============================================
port                dir    bits   description
==================  =====  =====  =============================================
``clk``             in     1
``rst_n``           in     1      synchronous core reset from the top
``test_mode``       in     1
``scan_en``         in     1
``scan_in``         in     32
``scan_out``        out    32
``op_valid``        in     1      an op and its mask, no ready
``op_data``         in     96     as at the block
``op_mask``         in     32     active mask
``op_done``         out    8      one-cycle pulse per warp
``wr_valid``        in     1      a write, no ready
``wr_data``         in     1024
``wr_mask``         in     32
``wr_map``          in     144
``wr_dst``          in     5
``opnd_*``          both          as at the block, one slice wide
==================  =====  =====  =============================================

A write on ``wr_`` at edge W is in the macros at edge W + 2.
