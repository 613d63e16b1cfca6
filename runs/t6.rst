Run t6: unnamed cells join their unit's region
==============================================

Run t5 with each cell that has no unit in its name added to the stack's or
the registers' region when most of its pins meet that region's cells (four
rounds, nets of more than 64 pins not counted). The regions took 1,653 more
cells. The top now routes: no gcell edge is short of free tracks, and the
north band's busiest cut, the channel between slices 1 and 2, uses 82% of
its M4 tracks::

    361 gcell edges exceed the adjusted capacity by 364 tracks; all have
    free tracks.

    cut      layer    routes   tracks    usage
    west     M6          335      814    41.2%
    west     M4          498     1086    45.9%
    west     M2          470     1351    34.8%
    channel0 M4          806     1086    74.2%
    channel1 M6          536      814    65.9%
    channel1 M4          895     1086    82.4%
    channel1 M2          761     1351    56.3%
    channel2 M4          478     1086    44.1%
    centre   M4          795     1086    73.2%

Timing is far from the bar, and the worst paths are not the floorplan's:

* ``opnd_valid`` and ``u_regs.issue_seen`` (-488 ps) run through the
  slice's ``rst_n`` to ``opnd_valid`` arc. The slice's constraints cut
  that path, but its timing view keeps the arc, and the top's constraints
  do not cut it. With the arc disabled in an analysis session the placed
  WNS is -280.8 ps.
* ``u_stack.cur_taken`` (-281 ps) and the dispatch's ``ready`` registers
  (-280 ps) are logic-bound: from ``br_warp`` or ``op_data``, which arrive
  at 425 and 380 ps, they take 14 to 16 cells, with wires of a few
  femtofarads.
* ``u_slice3/op_mask`` (-273 ps) is the E0 to E1 path, dispatch logic
  ahead of 520 um of wire to the far slice.
* ``wb_ready``, ``ld_ready``, ``op_ready`` and ``br_ready`` miss by 78 to
  240 ps, and the slices' ``rst_n`` pins by 167 ps, on paths from the
  ``rst_n`` port through the test bypass of the reset synchronizer and its
  long nets.

The dispatch change under way, which registers the active mask with the
op, turns the E0 to E1 path into one from a register to the wire. The
others are left to the RTL and the constraints.

==============  ============  ============
figure          t5            t6
==============  ============  ============
placed WNS      -419.9 ps     -488.2 ps
routed WNS      -387.3 ps     -368.9 ps
placed TNS      -80.9 ns      -81.7 ns
routed TNS      -96.1 ns      -79.7 ns
edges short     2,294         0
cells           74,203        73,777
==============  ============  ============
