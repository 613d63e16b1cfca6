Run t1: top floorplan and first placement
=========================================

The first top run, on the top RTL of commit d6d1754 and the placed slice of
run s9. The top was synthesized with the slice as a hard block, by the
abstract LEF and the SS timing view that the router wrote from the placed
slice (``make abstract-slice``), and placed with its scan flops swapped in
but its own 16 chains not stitched.

Synthesis gave 41,922 cells of the top's own (14,896 registers, of which 6
are the reset synchronizers' asynchronous flops) and 7,355 um2 of cell area,
besides the four slices and the stack's two macros:

=================  ======  =========  ==========
instance           cells   registers  area (um2)
=================  ======  =========  ==========
(top level)        8,007   0          1,001.1
``u_stack``        22,250  7,783      4,335.4
``u_scatter``      5,984   5,908      1,730.3
``u_dispatch``     3,391   572        505.4
``u_regs``         2,277   621        328.8
synchronizers      15      12         4.1
=================  ======  =========  ==========

``u_stack`` holds the two macros, at their Liberty area of 275.19 um2 each.

The outline follows the slice: a west column of 44.9 um, four slices of
123.984 x 292.95 um on a 1.728 um grid with 10.8 um channels, a south strip
of 6.48 um and a north band of 40.2 um, 577.152 x 339.66 um in all. The grid
is the least common step of the sites, the M3 and M5 pin tracks and the M7
tracks kept in threes, so every slice sees the same strap pattern. Each
``opnd_`` pin stands on the track of the slice pin that drives it, the
``wb_`` pins of a slice above it, ``ld_`` at the north centre. Every third
M7 track carries a full-height obstruction (3,002 of them), the top's M7
straps are one track wide beside them, and M9 carries 77 VDD and 66 VSS bump
pads of 16 um on the 50 um grid.

Placement::

    cells 57704 (flops 14896, clock gates 141), cell area 9956.4 um2
    setup wns -227.5 ps, tns -44593.1 ps
    opnd_valid[3] (output)                482.00  709.50 -227.50 (VIOLATED)
    u_stack.cur_active[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  785.85  987.86 -202.01 (VIOLATED)
    u_slice3/op_mask[21] (vrf_slice)      470.00  640.92 -170.92 (VIOLATED)

The project's floorplan check of the top misses four items: the two stack
macros stand MY (pins east, towards the logic) where its pattern
``u_stack_sram*`` does not reach their hierarchical names; 23 supply pin
shapes lie on M9, above the signal limit of M7; and the 16 top chains are
neither stitched nor able to be within the rules, because 14,890 scan flops
do not fit 16 chains of 512. Not run: the early sign-off of the top, and the slice views at TT and FF.
Global route is run t2.

==============  ============
figure          placement
==============  ============
WNS             -227.5 ps
TNS             -44.6 ns
hold (ideal)    -8.3 ps
cells           57,704
cell area       9,956 um2
==============  ============
