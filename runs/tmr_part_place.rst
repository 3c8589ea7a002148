Partition placement at six tenants
==================================

The partition was taken through detailed placement at six tenants (``make tmr_part-place``,
8 threads). Timing is at the slow corner with scan flops, clock gates, 5% OCV, 10% on the
SRAMs and 35 ps of uncertainty, with ideal clocks and placement parasitics.

Outline
-------

The first run used (3,918 x 1.2 + 200 + 100 + 2,848) / 0.52 = 15,100 um2, a core of
135.432 x 111.510 um. Placement then reached only 46.0% against the 52% target, held to
within 4 points before the tree:

    FAIL utilization: 46.0% of 15102 um2 against 52% +/- 4

The synthesized area had counted 402 um2 of ABC fanout buffers, which the floorplan stage
removes and repair rebuilds where placement needs them, so the 1.2 margin counted them
twice. Without them the rule gives (3,517 x 1.2 + 200 + 95 + 2,848) / 0.52 = 14,160 um2, and
the core is now 131.328 x 108.000 um (die 132.192 x 109.080 um). The north channels are
18.6 um wide, above the 14 um that rows need for their taps.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - figure
     - 135.4 x 111.5
     - 131.3 x 108.0
   * - cells after scan swap and repair (no taps)
     - 28,952
     - 28,536
   * - cell area, um2
     - 4,042
     - 4,001
   * - utilization (cells, taps and macros over the core)
     - 46.0%
     - 48.7%
   * - SLVT share of cells
     - 17.9%
     - 17.8%
   * - WNS / TNS, ps
     - -1.0 / -1.5
     - +2.2 / 0
   * - worst hold at the fast corner before the tree, ps
     - -0.2
     - -0.3

The two runs also differ in a few RTL edits between them. Global routing of the placed
database on M2 to M6 (a scratch session, not part of the flow) ends with no overflow, at
18.6% of the resources, 30.7% on M2 and 30.4% on M3.

Runtimes, from ``build/tmr_part/runtimes.txt``: synthesis 46 s, floorplan 12 s, taps 10 s,
grid and pins 11 s, scan swap 11 s, global placement 95 s, stitching 11 s, repair and
detailed placement 33 s, a timing view 8 s a corner. The four chains hold 1,159 or 1,160
flops each.

Worst path
----------

The worst path now lies in the heap, from stage 4's ``carry_kept`` through stage 4's select
and stage 3's decision into a level 2 word, with 2.2 ps to spare. The launching flop drives
16 loads, so its clock-to-output and the fanout buffers after it take a quarter of the
cycle::

      0.0    0.0 ^ g_stage[4].u_stage/carry_kept$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
    141.3  141.3 v g_stage[4].u_stage/carry_kept$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
     53.3  194.6 ^ g_stage[4].u_stage/_1656_/Y (INVx3_ASAP7_75t_SL)
     59.0  253.7 ^ g_stage[4].u_stage/place3812/Y (BUFx5_ASAP7_75t_L)
     71.7  325.3 ^ g_stage[4].u_stage/_2515_/Y (AO21x1_ASAP7_75t_R)
    ...      (stage 3, ten cells)
     16.7  617.2 v g_stage[3].u_stage/_2410_/Y (INVx3_ASAP7_75t_SL)
    ...      (stage 2, ten cells)
     48.7 1071.5 ^ place3063/Y (BUFx3_ASAP7_75t_L)
     22.8 1094.4 ^ g_stage[2].u_stage/g_level.g_flops.bank_word[545]$_DFF_P_/D
    -44.4 1096.6   library setup time
                  2.2   slack (MET)

Stage 4 takes 184 ps after the flop, stage 3 292 ps and stage 2 477 ps, of which 119 ps are
the buffers to the 14 and 24 loads of the write select. The same endpoint from the level 4
read data (239.8 ps with the 10% derate) has 16.0 ps.

Worst slack by stage of the endpoint:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - stage
     - slack, ps
     - worst path
   * - 0
     - 25.9
     - stage 3 carry to a stage 0 output entry
   * - 1
     - 49.8
     - stage 4 carry to a stage 1 output entry
   * - 2
     - 2.2
     - stage 4 carry to a level 2 word
   * - 3
     - 71.0
     - stage 5 carry to a stage 3 output entry
   * - 4
     - 115.1
     - level 6 read data to a stage 4 output entry
   * - 5
     - 103.3
     - level 6 read data to a stage 5 output entry

The reset input is next. ``rst_n`` is the one input that is not registered at the partition
boundary, and it drives about 4,600 flops and the clock-gate enables in the 588 ps that the
port budget leaves. It met with 8.3 ps here and missed by 1.0 ps on the larger outline, where
it was the worst path::

    588.0  588.0 v input external delay
      1.2  589.2 v rst_n (in)
     38.8  627.9 v input4038/Y (BUFx2_ASAP7_75t_L)
    ...      (ten BUFx16f and BUFx24)
     33.0 1110.9 ^ u_handle_state/_15052_/Y (NAND2x1_ASAP7_75t_R)
    -31.1 1109.9   library setup time
                 -1.0   slack (VIOLATED)

A boundary register for ``rst_n``, duplicated as its fanout needs, would give that tree a
whole cycle.

Not run here: the clock tree, hold repair, routing and sign-off timing with extracted
parasitics. ``signoff run --early`` on the stitched database of the 131.3 x 108.0 um run
passed its sdc, constrained, exceptions and tap checks in both modes, with a scratch
configuration that names the two SDC files.
