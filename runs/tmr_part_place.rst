Partition placement at six tenants
==================================

The partition was taken through detailed placement at six tenants, on the outline derived
from its synthesis: (3,918 x 1.2 + 200 + 100 + 2,848) / 0.52 = 15,100 um2, so the core is
135.432 x 111.510 um. The run is ``make tmr_part-place`` on 8 threads. Timing is at the slow
corner with scan flops, clock gates, 5% OCV, 10% on the SRAMs and 35 ps of uncertainty, with
ideal clocks and placement parasitics.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - figure
     - value
   * - cells after scan swap and repair (no taps)
     - 28,952
   * - cell area, um2
     - 4,042
   * - utilization (cells, taps and macros over the core)
     - 46.0%
   * - SLVT share of cells
     - 17.9%
   * - scan flops, in four chains
     - 4,639
   * - WNS / TNS, ps
     - -1.0 / -1.5
   * - worst hold at the fast corner before the tree, ps
     - -0.2
   * - global-route overflow estimate at global placement
     - 0

Runtimes, from ``build/tmr_part/runtimes.txt``: synthesis 53 s, floorplan 11 s, taps 11 s,
grid and pins 12 s, scan swap 11 s, global placement 107 s, stitching 13 s, repair and
detailed placement 43 s. Each partition view a corner takes 8 s.

Worst path
----------

The worst path runs from ``rst_n`` to the reset of a free-bitmap flop of the handle state.
The pin drives about 4,600 flops and the clock-gate enables directly, and the tree takes 11
buffers in the 588 ps that the port budget leaves::

    588.0  588.0 v input external delay
      1.2  589.2 v rst_n (in)
     38.8  627.9 v input4038/Y (BUFx2_ASAP7_75t_L)
     35.1  663.0 v wire1138/Y (BUFx16f_ASAP7_75t_SL)
    ...
     38.9 1077.9 v u_handle_state/wire1116/Y (BUFx16f_ASAP7_75t_SL)
     33.0 1110.9 ^ u_handle_state/_15052_/Y (NAND2x1_ASAP7_75t_R)
    -31.1 1109.9   library setup time
                 -1.0   slack (VIOLATED)

The cause is in the RTL: ``rst_n`` is the one input that is not registered at the partition
boundary. A boundary register for it, duplicated as its fanout needs, gives the tree a whole
cycle. Until then the reset tree, not the heap, sets the partition's slack.

Heap forward loop
-----------------

The one-comparator loop meets timing with margin at every stage. Worst slack by stage of the
endpoint:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - stage
     - slack, ps
     - worst path
   * - 0
     - 67.6
     - stage 2 carry to a root entry
   * - 1
     - 75.9
     - stage 3 carry to a level 1 word
   * - 2
     - 39.2
     - stage 4 carry to a level 2 word
   * - 3
     - 70.4
     - level 6 read data to a level 3 output entry
   * - 4
     - 86.7
     - level 6 read data to a level 4 output entry
   * - 5
     - 176.1
     - ``rst_n`` to the stage valid
   * - 6
     - 757.0
     - stage 5 entry to the carry

The tightest path through a macro goes from the level 5 read data (239.8 ps with the 10%
derate) through stage 4's compare and stage 3's select into the level 3 write data, with
21.5 ps to spare.

Not run here: the clock tree, hold repair, routing and sign-off timing with extracted
parasitics. ``signoff run --early`` on the stitched database passed its sdc, constrained,
exceptions and tap checks in both modes, with a scratch configuration that names the two
SDC files.
