First placement of the top
==========================

The top was synthesized with the partition as a black box (``make tmr_top-synth``, 110 to
180 s on 4 threads) and taken through floorplan, grid, taps, scan swap, global placement,
chain stitching and detailed placement (``make tmr_top-place``). The partition entered as an
abstract and timing models written from its scan-swapped floorplan database, so every figure
here that crosses a partition pin is an estimate.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 49,153
   * - standard-cell area, um2
     - 6,006
   * - of which the min-tree, um2
     - 2,994
   * - flops swapped to SDFH
     - 5,970 (4 asynchronous synchronizer flops left out)
   * - chains 16 to 19
     - 1,495 or 1,496 flops each

An earlier RTL gave 70,444 cells and 8,441 um2, of which the min-tree was 5,680 um2. The
rewritten min-tree halved that.

Floorplan
---------

The outline follows from the partition abstract (142.992 x 118.26 um) by query. With the
west strip (15 um), the centre column (30 um), the spine (10 um), the logic column (22 um)
and the two cookie macros with a 3 um pin channel between them, the die is 398.84 x
248.94 um (1.60:1) and the core 396.68 x 246.78 um. After track snapping the spine is
9.864 um wide.

The first run stopped in ``place_macro``::

    [ERROR MPL-0005] Couldn't align pin u_part2/root_deadline[222] from the RightWayOnGridOnly layer M6 with the track-grid.

The partition has its signal pins on M4 (48 nm pitch, 12 nm offset) and on M6 (64 nm pitch,
16 nm offset). A copy mirrored about the x axis maps a pin at y to H - y, and no position puts
both grids on track, since that needs Y + H to be 24 nm modulo 48 and 32 nm modulo 64 at once.
The south copies (MX and R180) are now placed exactly with their M4 pins on track, and their
M6 pins sit between tracks. The fix belongs in the partition: all signal pins on one
horizontal layer.

The second run gave a spine of 10.008 um, because ``place_macro`` moved the north copies up
to the track grid, and the floorplan check failed it. The north row now stands on the 192 nm
grid that holds both pin layers, just low enough for the spine.

Placement
---------

Global placement reverted twice near 25% overflow::

    [WARNING GPL-0999] Revert to iter:  355 overflow: 0.247 HPWL: 562937776

The strips hold 8,629 um2 of padded cells in about 17,900 um2, and the 30 um centre column
alone would need about 5,400 um2 of its own logic in 7,400 um2. The placer spreads the overflow
into the west strip and the logic column, and repair then inserted 2,540 buffers on 1,022
nets. The centre column must widen, or its logic shrink, before the top can place cleanly.

Not checked
-----------

Timing with the partition's placed views, the scan flush, IR drop against the bump sources,
and routing were not run.
