Partition grid and stacked SRAMs
================================

The sign-off run on the grid with straps every 2.7 um (record *Partition sign-off run*) left
two layout items open: three M4 spacing markers at SRAM pins, and a static drop of 1.84% on
VDD and 1.73% on VSS against the partition's 0.5%. Both were traced in the reports, and a
fix for each was taken into a rebuild from the floorplan stage, which the flow now builds.

M4 markers at stacked SRAMs
---------------------------

The router's report places each marker between a macro and a net::

    violation type: Metal Spacing
        srcs: net:read_left\[212\] inst:g_stage\[4\].u_stage/g_level.g_macros.g_bank\[0\].g_ram.u_ram/u_macro_low
        bbox = (67.0420, 102.5280) - (67.0780, 102.5760) on Layer M4

The box runs from y = 102.528 um, where the two level 4 macros of bank 0 abut, to the first
read-data pin of the upper macro, 48 nm above. The other two markers sit on the same kind of
line (level 4 bank 1, and the two level 6 macros at y = 42.576 um). The lower macro's M4
obstruction covers the whole macro, so it counts as wide metal, and the technology LEF wants
72 nm between wide metal and a minimum wire. The pin shape itself breaks the rule, so neither
more router passes nor an ECO reroute could mend it, as the earlier ECO found.

The fix is to leave two M4 pitches (0.096 um) between stacked macros in the floorplan
script, which keeps every origin on the 48 nm grid and puts each pin 144 nm from the
neighbour's obstruction. On the rebuild the detailed router ended with no marker, against
the three of every earlier run.

Static drop
-----------

We solved the routed database again in scratch sessions with the powers, layer resistances
and feed points of the sign-off run, to see where the drop builds up. Per macro, VDD, at
P1's feed points:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - macros
     - power each, mW
     - drop, mV
   * - level 3 (32x46), bank 1, by the north-east corner
     - 3.0
     - 12.8
   * - level 4 (64x28), bank 0
     - 3.0
     - 9.2 to 10.8
   * - level 3 bank 0, level 4 bank 1, handle state
     - 3.0 to 5.3
     - 5.1 to 6.0
   * - levels 5 and 6 (128x64, 256x64)
     - 3.0 to 3.9
     - 0.7 to 2.5
   * - worst standard cell
     -
     - 4.8

The large macros are tall and are crossed by many straps, so they are fed well. A 32x46
macro (6.1 x 11.2 um) is crossed by two or three M5 straps and four M6 straps a rail, and
took its 4.3 mA through 8 V5 vias of 2 cuts and 28 V4 vias of 2 cuts. The 11.8 ohm cuts
alone account for about 4 mV of its drop, and the rest lies in the 0.288 um M6 straps
between the macro and the M7 straps of the top, 8 to 14 um away. In P0 and P2 an M7 strap
runs right over that macro, which then dropped 3.2 mV, and the level 4 macros of bank 1,
about 10 um from the nearest M7 strap on either side, dropped 11.2 mV.

Three changes were tried, each on the placed database with the grid rebuilt by the pdn
stage's own commands and solved as above (VDD / VSS, at the feed points of P1 and of P0):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - grid, width @ pitch in um
     - P1 VDD
     - P1 VSS
     - P0 VDD
     - P0 VSS
   * - M5 0.12 @ 2.7, M6 0.288 @ 2.7 (signed off)
     - 1.83%
     - 1.61%
     - 1.60%
     - 1.73%
   * - 1: more cuts at the SRAM bars, M5 0.408 @ 2.7
     - 1.33%
     - 1.19%
     -
     -
   * - 2: wider M6 as well, 0.544 @ 2.7
     - 0.87%
     - 0.82%
     - 0.84%
     - 0.95%
   * - 3: both layers every 1.35 um, M5 0.408, M6 0.544
     - 0.48%
     - 0.43%
     - 0.46%
     - 0.77%

Two mixes between them (M6 every 1.35 um with M5 every 2.7 um at 0.12 or 0.408 um) read
0.75% and 0.59% at P1's points. Wider M5 straps give each crossing with an SRAM bar 7 cuts
instead of 2, and each crossing with M6 about 50 instead of 2. The M6 straps are at the
largest width in the technology's table.

The third grid was taken through the flow first. Its first try was still overflowing in
global routing after 29 extra iterations: pdngen draws the via stack from each M2 rail to a wide M5 strap as wide as the
strap on M3 and M4, 0.38 um a shape, and M3's resources fell from 378,032 to 166,083 against
a demand of 132,874. With two columns of cuts in that stack the shapes are 0.067 um wide,
M3 kept 339,131 of its resources, and the drop is unchanged in the scratch solve. Global routing still
overflowed, now for want of M5 and M6, which kept 104,192 and 32,430 of 300,140 and 201,250
with the pair of M6 straps filling every 1.35 um. After three rounds of 50 extra iterations,
in which it dropped the non-default rule of level 2 clock nets, the stage was stopped::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_stage\[2\].u_stage\/g_level.g_flops.g_bank\[0\].g_word\[7\].g_used.word_clk

The second grid, with the two-column via stacks, and the spaced macros were then taken
through the flow in ``build/tmr_part`` (``make tmr_part-final``, 8 threads), after the
signed-off stage databases had been kept aside. Detailed routing took longer, but ended
clean, and the threshold-swap ECO brought setup back:

.. list-table::
   :header-rows: 1
   :widths: 40 22 22

   * - figure
     - signed-off grid
     - wide straps, spaced macros
   * - WNS / hold after the clock tree, ps
     - +10.4 / +6.9
     - +4.3 / +7.8
   * - global route usage, overflow
     - 21.2%, 0
     - 23.6%, 0 (M5 7.8%, M6 5.0%)
   * - WNS / hold at global route, ps
     - -10.1 / +0.3
     - -36.7 / -4.0
   * - detailed route
     - 50 min, 3 markers
     - 67 min, 0 markers
   * - WNS / hold after the ECO (flow's extraction), ps
     - +8.4 / +5.6
     - +7.4 / +5.8
   * - cells, utilization, SLVT
     - 33,206, 51.6%, 17.1%
     - 33,362, 51.4%, 16.9%
   * - sign-off setup / hold, ps (``--only slack``)
     - +2.5 / +0.6
     - +3.0 / +7.4
   * - sign-off static drop VDD / VSS (``--only ir``, P0's points)
     - 1.84% / 1.73% (P1's points)
     - 0.88% / 0.96%
   * - sign-off router markers, DRC beyond stock, LVS
     - 3, 0, clean
     - 0, 0, clean

The worst path at global route ran from the controller's generation read register into the
handle state (``u_ctrl/gen_read_tenant[0]`` to ``u_handle_state/read_sub_q[0]``), and the
ECO mended it with 21 threshold swaps. At the ECO's first margin of 5 ps,
sign-off read the reset input to the handle state 11 ps worse than the flow, -3.7 ps, and
at 10 ps still -0.04 ps, so the ECO now mends endpoints within 15 ps (114 swaps before the
last step, WNS +13.9 ps in the flow's extraction).

The checks were run on the final database with ``signoff run -j 8 signoff/tmr_part.toml
--only slack,routing,ir,drc,lvs,placement,grid,macros --out build/part_s2/signoff_wide``,
and slack again after the last ECO. Placement, grid, macros, routing (apart from the pending
row it removes), DRC and LVS pass. The drop is now worst at the upper level 4 macro of
bank 1 (6.15 mV on VDD, 6.7 mV on VSS), which stands about 10 um from the nearest M7 strap
on either side, so the row stays on the pending list with these figures. The whole run
(bench, coverage, mutants, equivalence and gate simulation on the new netlist) was not
repeated on this layout.

Not tried: M7 straps over the partitions at a finer pitch, which belong to the top's grid.
