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
     - 28,546
   * - cell area, um2
     - 4,042
     - 4,003
   * - utilization (cells, taps and macros over the core)
     - 46.0%
     - 48.7%
   * - SLVT share of cells
     - 17.9%
     - 17.9%
   * - WNS / TNS, ps
     - -1.0 / -1.5
     - +37.8 / 0
   * - worst hold at the fast corner before the tree, ps
     - -0.2
     - -0.3

The two runs also differ in a few RTL edits between them. On the smaller outline, repair
first stopped at +2.2 ps, since it aims at zero. It now aims 40 ps past zero, to leave room
for the skew of the clock tree still to come, which cost 0.8 um2 and 5 cells. Global routing of the placed
database on M2 to M6 (a scratch session, not part of the flow) ends with no overflow, at
18.6% of the resources, 30.7% on M2 and 30.4% on M3.

Runtimes, from ``build/tmr_part/runtimes.txt``: synthesis 46 s, floorplan 12 s, taps 10 s,
grid and pins 11 s, scan swap 11 s, global placement 95 s, stitching 11 s, repair and
detailed placement 33 s, a timing view 8 s a corner. The four chains hold 1,159 or 1,160
flops each.

Worst path
----------

The worst path lies in the heap, from the level 4 read data of the right bank through
stage 3's decision into a level 2 word of stage 2, with 37.8 ps to spare::

      0.0    0.0 ^ g_stage[4].u_stage/.../g_bank[1].g_ram.u_ram/u_macro_high/clk (fakeram7_64x28)
    239.8  239.8 v g_stage[4].u_stage/.../g_bank[1].g_ram.u_ram/u_macro_high/rd_out[16]
     22.2  262.0 v g_stage[3].u_stage/_2316_/Y (AND2x2_ASAP7_75t_SL)
    ...      (stage 3, eleven cells)
     16.7  603.4 v g_stage[3].u_stage/_2410_/Y (INVx3_ASAP7_75t_SL)
    ...      (stage 2, seven cells)
     49.2  913.9 v g_stage[2].u_stage/place3092/Y (BUFx10_ASAP7_75t_L)
     48.3  962.2 v g_stage[2].u_stage/_8179_/Y (OA211x2_ASAP7_75t_L)
     70.9 1033.1 v g_stage[2].u_stage/_8180_/Y (OA211x2_ASAP7_75t_SL)
     34.9 1068.0 v g_stage[2].u_stage/g_level.g_flops.bank_word[1313]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -35.1 1105.9   library setup time
                 37.8   slack (MET)

The macro's clock-to-output takes 239.8 ps with the 10% derate, stage 3's compare and
select 363.6 ps and stage 2's select and write 464.6 ps. In stage 2, 120 ps go to the select
net of 43 loads and the write-data net of 24.

Worst slack by stage of the endpoint:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - stage
     - slack, ps
     - worst path
   * - 0
     - 40.7
     - stage 3 carry to a stage 0 output entry
   * - 1
     - 72.7
     - level 4 read data to a stage 1 output entry
   * - 2
     - 37.8
     - level 4 read data to a level 2 word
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
port budget leaves. It meets with 51.1 ps here and missed by 1.0 ps on the larger outline,
where it was the worst path::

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
