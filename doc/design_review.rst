Design review
=============

The plan was reviewed against the requirements before design work started,
and again later by a second reading of the plan. Each finding below was
shown with a concrete failing case. The table gives the case, its severity,
the fix now in the specification and the test or run that covers it. A
finding whose test is not yet in place says so in the last column.

Bench runs are named by their plusargs (``test=split``); they are the runs
of the block's testbench. Runs of the flow are named in the runs record.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Warps 2 and 5 of one slice, both masked to pairs 0 to 7, meet at one
       branch PC. Lead 2 takes columns 2 to 9, so warp 5 issues threads 10
       to 15 first and the rest a cycle later. With all 16 threads taken,
       the first outcome (taken 0xFC00) looks like a divergence and pushes
       a false mask.
     - The map marks the piece that completes a warp's op (``done``), each
       outcome carries the mask of the threads it reports, and the stack
       collects outcomes until they cover the active mask.
     - ``test=split``, stack masks against the reference model
   * - R2
     - high
     - With dispatch driven by the level of a free bit, a second op of
       warp 3 is sent to the far slice before the first has been written,
       and overwrites it while warp 1 leads.
     - Credits counted at the top on send and returned by the one-cycle
       ``op_done`` pulse.
     - ``test=window``: back-to-back ops of one non-lead warp into
       ``u_slice3``; every accepted op reaches ``opnd_``
   * - R3
     - high
     - One window entry per warp lets a warp issue every other cycle, and
       the dispatch register blocks the other warps meanwhile (six ops in
       nine cycles for w0, w0, w1, w1, w2, w2).
     - Four window entries per warp cover the credit round trip; ready
       is registered, one bit per warp.
     - ``test=window`` and ``test=workload``: issues per cycle with one,
       two and eight eligible warps, latency 5 or less
   * - R4
     - high
     - Sources r2, r6 and r8 need three reads of the even macros; with two
       read cycles planned, C collides with the next issue's read.
     - Read cycles follow the larger parity group, and a three-source op
       whose A and B share a parity takes three (see S4).
     - ``test=parity``: the four parity patterns back to back with
       two-source ops of another warp, checked against the model
   * - R5
     - high
     - A reset synchronizer of plain flops leaves ``op_ready``,
       ``br_ready``, ``ld_ready`` and ``wb_ready`` at their old values for
       up to three edges, X at power-up; top and slices leave reset on
       different edges; registers behind a closed clock gate are never
       reset.
     - Asynchronous-assert synchronizer of the kit's reset flop, bypassed
       by ``test_mode``, gating every ready and valid output; one release
       edge for the core domain, through a third stage of copies that
       samples the second, so that the first stage feeds the second alone;
       clock gates forced open in reset.
     - ``test=reset_core`` and ``test=reset_apb``: each reset alone in
       mid-traffic, then an access in the first accepting cycle; a
       four-state power-up run (project script)
   * - R6
     - high
     - A full 16 by 16 crossbar moves up to 512 bits each way across the
       slice's centre line. The south band's read crossbars need about
       2,048 horizontal wires against about 2,060 M4 and M6 tracks in
       60 um, and the north band's write crossbar 1,056 against 1,030.
     - Taller bands, M6 over the macro stacks kept for horizontal column
       distribution, scheduler clear of the write crossing.
     - Slice global route: overflow and M2, M4 and M6 usage along the
       centre line of both bands (runs record). Runs s17 and s19 found
       every vertical cut of the south band at or over its tracks and
       4,676 gcell edges short at 61.44 um; with the band at 88.44 um,
       run s21 has no short edge and M4 at 79% and 84% of its tracks at
       the two centre lines, and run r8 routes the slice with no short
       edge
   * - R7
     - medium
     - Warps in four slices, each at depth 2, reach their reconvergence
       PCs together; all need level 1 from the one odd-level SRAM, and the
       fourth op leaves at E7. Refusing the op instead leaves 62 ps for a
       PC compare between ``op_`` in and ``op_ready`` out.
     - The row below the top of stack is held in registers and refilled in
       the background; after a pop only that warp's ready bit is low until
       the refill lands.
     - ``test=reconverge``: four slices reconverge in one cycle at equal
       depth, latency 5 or less
   * - R8
     - medium
     - A one-cycle overflow pulse is caught by a ``pclk`` synchronizer with
       probability 0.847/10, and counters kept in ``pclk`` miss events.
     - Status and counters kept in ``clk``, read and cleared through a
       snapshot handshake.
     - ``test=apb``: one overflow at each of 12 ``pclk`` phase offsets,
       each read back
   * - R9
     - medium
     - At 16 lanes the second half of a warp leaves at E5, so a repeater
       between top and slice would push it to E6.
     - No repeater; the far-slice path from E0 to E1 closes in one cycle.
     - Flat timing of that path at SS (project script). Run t20 tried a
       send register after the dispatch decision and was not taken, as it
       moved E1 to E0 + 2; from run t23 the decision is made between E0
       and E1 from registered compares, and the slice takes ``op_valid``
       and ``op_mask`` later than ``op_data``. ``make flat-timing`` reports
       the worst path through the far slice's ``op_valid``, ``op_data`` and
       ``op_mask`` pins at SS: on run r21's layout (run r22) it misses by
       162.0 ps, from a stack probe register through the decision and six
       BUFx12f repeaters (about 390 ps) and the slice's own hold padding
       at its input (73 ps) into ``u_regroup.loaded_nonempty`` (open). The
       slice's ``op_`` inputs now have a minimum delay of 75 ps from the
       real path to the nearest slice, so that no hold padding sits on
       them; the slice alone then missed by 20.0 ps at SS on the PC
       compare behind ``op_data`` into the match registers (run r23,
       against 108.2 ps in run r10). With the compare registered in two
       halves and the capturing registers clocked later (run s28), the
       slice missed by 12.2 ps on ``opnd_ready`` paths (run r24), and after
       the repair stage on the routed slice its slack check passes with
       +2.5 ps (run r25, checks alone), and the slice's whole sign-off
       passes on that layout (run r26). Flat timing at the top reads
       -53.8 ps on this path in run t53 (open): 326 ps of decision logic
       from the stack's probe register, whose synthesis now allows for the
       route (runs record, runs t47 to t53), six repeaters (354 ps) and
       118 ps inside the slice. The 16-lane elaboration is
       not built: ``LANES`` is 32 (see the plan), so its latency test is
       open.
   * - R10
     - medium
     - The top grid's drop with the compute unit's bumps scales to about
       2.7% over a slice, against a top share of 2.0%.
     - Split 0.6% slice and 2.4% top; M8 and M9 sized for the density over
       the slices.
     - Sign-off ``ir`` at both levels with sources under the bumps and
       3 mW per macro: run r3 read 40.2% at the top, from a grid that had
       lost its M7 straps outside the slices; run r5 reads 2.99% (VDD) and
       4.24% (VSS) on r3's layout with the corrected grid, and 0.88% at
       the slice. On the committed grids and their own routed layouts the
       slice reads 0.733% and 0.705% (run r10) and the top 3.12% and 4.17%
       (run r11), both still over their shares. With M5 straps at 2.7 um
       the slice passes its share (run r23). At the top, with the stack
       macros' own M5 straps and three VSS straps on M9 along the west
       edge, run t53's layout reads 2.15% on VDD, within its share, and
       2.55% on VSS, worst at ``u_stack.u_stack_sram1`` (open)
   * - R11
     - medium
     - A slice north band of 125 x 30 um with about 2,500 scan flops and
       the write crossbar reaches 67 to 77% after routing growth, while the
       later starvation-guard change needs under 60% around the scheduler.
     - North band of about 45 um.
     - Placed density over the ``u_regroup`` region, in the floorplan check
   * - R12
     - low
     - Writing the old top of stack and the other path's entry at each
       divergence uses two rows, so only four nested divergences fit in
       eight rows.
     - One row per level: mask at the divergence and reconvergence PC, with
       the path bit in bit 0 of the stored PC.
     - ``test=reconverge``: five nested divergent branches, no overflow,
       masks equal to the model
   * - R13
     - low
     - 35 + 4 x 125 + 3 x 12 = 571 um exceeds a 570 um outline, and the
       slice's cells and macros alone fill 57% of 125 x 235 um.
     - Slices grow in height (the macro row fixes the width): first
       estimate 130 x 255 um a slice and 600 x 300 um for the block, set
       from the first synthesis.
     - First synthesis area of ``vrf_slice``; utilization check on the
       floorplan. The core was sized for 56% (run s9), and the south
       band's 27 um for R6 leaves 53.2% placed in a 139.86 x 286.47 um
       slice and a 693.36 x 346.68 um block (run s21)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A warp splits into threads 0 to 15 and 16 to 31 with reconvergence
       PC 0x300. When the first path sends the op at 0x300, neither the
       old mask (the op runs twice for threads 0 to 15) nor the new one
       (threads 16 to 31 run it before their own path) is right, and the
       plan did not say which path runs first.
     - The taken path runs first. The op of the first arrival is taken
       and discarded, with its credit returned; the scheduler then sends
       the other path, and the second arrival pops and issues with the
       saved mask.
     - ``test=reconverge``, divergence with both arrivals
   * - S2
     - high
     - Groups a, b and c diverge at an outer branch ({a,b} first) and {a,b}
       diverges again at an inner one, both reconverging at 0x300. The
       second arrival of the inner row pops it, and the same op would then
       issue for {a,b} although it is also the outer row's first arrival,
       so c never runs.
     - After a pop the same op is compared with the new top row, and the
       rule repeats until no row matches (the op issues) or a first
       arrival discards it.
     - ``test=reconverge``, nested branches sharing a reconvergence PC
   * - S3
     - high
     - A loop with its exit at 0x300 and trip counts 1 to 10 diverges in
       each of nine iterations; each divergence would push a row with PC
       0x300, and the ninth overflows although the program nests only
       once.
     - Outcomes carry both path PCs. A path that starts at the
       reconvergence PC has arrived at once; when the top row has that PC
       and its path bit is set, the threads leave the active mask without
       a push.
     - ``test=reconverge``, the loop case, no overflow
   * - S4
     - high
     - A three-source op with A and B of one parity (r2, r4, r1) followed
       by a two-source op: A/B leaves at the end of its second read cycle
       and C can only follow a cycle later, where the next op's beat
       arrives, so the skid beat fills and a beat is lost at the next drop
       of ``opnd_ready``.
     - Such an op takes three read cycles whatever the parity of C; the
       interface document gives the schedule.
     - ``test=parity`` with ``opnd_ready`` dropping in random spells
   * - S5
     - high
     - With one ready per slice, a warp whose window is full either blocks
       the slice's only dispatch register or makes the slice refuse every
       warp.
     - ``op_ready`` carries one registered bit per warp of each slice, set
       only when the warp has a free credit counting transfers in flight.
     - ``test=window``: warp 7 without credits while warps 0 to 6 go on

Review of the closure changes
-----------------------------

The changes made to close timing and routing after the RTL freeze were
read against the specification in the same way. These cases were found by
reading only; the last column says what covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high, only with the fallback register
     - With a register stage after the dispatch decision, an op
       transferred at edge n enters the window at n + 2, is chosen at
       n + 3 and returns its credit at n + 4. With four credits and a
       registered per-warp ready, one warp alone transfers at edges 0 to 3,
       finds no credit for edge 4 and issues four ops in five cycles (0.8
       of the goal). With five credits and a four-entry window, an
       ``opnd_ready`` stall lets the fifth op reach a full window, which
       drops it and loses its credit.
     - Window and credits at depth 5, the head match in the select loop
       timed again against the loop's margin, and a sustained one-warp
       test under ``opnd_ready`` stalls. Applies only if the register is
       added; the dispatch path is first closed inside the cycle.
     - Not applicable while the register is not added: the dispatch
       path's flat timing (R9) decides
   * - C2
     - high, only with the fallback register
     - At 16 lanes a warp's pairs take two issues: accepted at E0, in the
       new register at E1, in the window at E2, issues chosen at E3 and
       E4, the second half at the pins after E6, against the limit of 5.
       A two-read-cycle op at 32 lanes also moves from 5 to 6 cycles.
     - Close the path inside the cycle; if the register is needed, the
       16-lane latency is listed as a miss with its figure.
     - As C1
   * - C3
     - low
     - Denser M6 straps over the slice's macro row take tracks that the
       crossbars' column data uses, and the south band's routing has
       little to spare.
     - Every grid change is judged at global route by the centre-line
       track use (R6) before routing.
     - The slice runs that change the grid record their global route
       figures in the runs record
   * - C4
     - low
     - The north edge above slice 1 carries about 1,207 ``wb_``, 1,068
       ``ld_`` and, once the chains through each slice have their pins
       above it, 64 scan pins.
     - Pin density per layer is checked against the tracks in the
       floorplan check when the scan pins move.
     - Open: the top's pin change is judged in the top's next run
   * - C5
     - medium
     - Once the operand output's clock gates open on register outputs (the
       second change after the freeze), the output beat loads only with a
       beat, so after reset ``opnd_beat``, ``opnd_mask`` and ``opnd_map``
       stay unknown until the first operand leaves; the four-state run
       reports them after reset and after the first ops. This case was found
       by that run, not by reading.
     - The beat's select takes ``~rst_n`` beside the register outputs, so
       the beat loads while the core is in reset, as before the change.
     - The four-state run (``tests/fourstate``) passes; the bench fails at
       the first edge after reset if one of these outputs is unknown, and
       does so with ``~rst_n`` inverted in the select
