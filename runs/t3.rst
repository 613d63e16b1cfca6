Run t3: 2:1 outline, writeback pins over their slice pins
==========================================================

The first top run on the 2:1 outline of run s10 (639.36 x 319.68 um) and on
the committed RTL of b8b5522, with the top's own 32 chains stitched.

Cause of the overflow in run t2
-------------------------------

Of the 54,675 tracks that run t2 was short, 51,056 were horizontal ones in
the north band, and almost all of those lay over slice 0 (x 75 to 175 um).
The placement shows why. ``place_pins`` had spread each slice's 1,207
``wb_`` pins along its north edge in its own order, so the writeback bits
ran sideways to their registers and multiplexers, and the stack had spilled
7,044 of its cells out of the west column into the band over slice 0, where
every dispatch bus and the west half of the load broadcast also pass. The
326 top cells placed in the south strip had to reach the north band over
the slices, on the two thirds of M7 that the reservation leaves. Vertical
overflow was small (1,597 tracks), so the pin density at the slices' north
edges was not the limit.

Fix
---

* The outline is fixed by the slice and is exactly 2:1 (run s10 gives the
  derivation). The floorplan checks the grids and the east margin and stops
  if they do not close.
* Every ``wb_`` pin stands on the track and layer of the slice's ``wr_`` pin
  that it feeds, so the writeback register and the write multiplexer of a
  bit sit in one vertical column of the band.
* The west edge is cut into bands from north to south: the slices' chains,
  ``br_``, ``op_``, the top's own chains with ``scan_en`` and
  ``test_mode``, and APB.
* Placement regions held, for global placement only, each slice's
  multiplexers over it and the stack, dispatch and registers in the west
  column.
* The top's 32 chains are stitched by location after a first global
  placement, 31 of ``clk`` flops and the last one (159) of the 70 ``pclk``
  flops, which the constraints time against ``pclk``. A chain never ends on
  a synchronizer's first stage.
* ``buffer_ports`` gives every port its own buffer.

Result
------

The regions made it far worse. The placer keeps every cell that is not a
member out of a region's boxes, so the load register, the grant logic and
2,000 unnamed cells that synthesis had moved out of their units had
nowhere to go but the gaps over the channels and the south strip::

    16% of the die asks for more than detailed routing can fill, up to 3686%
    near (183.5, 6.8) um ... and 194329 gcell edges short of free tracks
    setup wns -740.4 ps, tns -808971.2 ps                  (placement)

Global route was stopped after its first pass. Run t4 drops the write
regions, since the multiplexers follow their pins without them.

==============  ============  ============
figure          t2            t3
==============  ============  ============
die (um)        577 x 340     639 x 320
placed WNS      -227.5 ps     -740.4 ps
placed TNS      -44.6 ns      -809.0 ns
edges short     18,278        194,329
cells           57,704        84,257
==============  ============  ============
