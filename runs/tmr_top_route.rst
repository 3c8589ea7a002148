Top routing, ECO and final database
===================================

The top was taken from its clock tree to GDS with ``make tmr_top-final``, first on the
partition's views of the morning and then, once the partition had been rebuilt with its final
grid, again from the floorplan on the new views (``make tmr_top-route TMR_TOP_THREADS=8``).
Figures are the flow's own, both corners loaded, with 5% OCV, 10% on the SRAMs and the
partition as its slow and fast timing models, so every path through a partition pin or an
SRAM is an estimate.

Reset chain at global route
---------------------------

On the clock tree database WNS was +20.8 ps at SS, and the first global route read -193.8 ps
(TNS -18,787.5 ps) before repair. Every failing endpoint was a synchronous reset gate fed by
the core reset register ``part_rst_n[0]``, which drives 1,635 reset gates over the whole die.
Placement had buffered that net as a chain, each buffer feeding a few dozen gates and the
next buffer, and on routed wires each hop cost 40 to 60 ps::

    523.6 ^ part_rst_n[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    562.9 v _1484_/Y (INVx8_ASAP7_75t_L)
    666.4 v place2914/Y (BUFx6f_ASAP7_75t_SL)
    ...
   1540.4 v u_regs/place2911/Y (BUFx10_ASAP7_75t_SL)
   1701.3 v u_regs/counter[210]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
          -193.8   slack (VIOLATED)

The stage's repair on routed parasitics then sat in ``repair_design`` for over 20 minutes
without finishing a pass, and was stopped. The global route stage now removes the chain's
buffers and feeds the reset gates through a tree before routing: one BUFx4f on the gate
nearest the centre of each 20 um tile of gates, and one BUFx12f on the leaf nearest the centre
of each 80 um tile of leaves. Legalization and repair do the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - global route, first views
     - reset chain
     - reset tree
   * - WNS / TNS at SS before repair, ps
     - -193.8 / -18,787.5
     - -86.6 / -3,963.1
   * - repair_design
     - not finished after 20 min
     - 226 buffers in 140 nets, 54 s
   * - WNS / TNS at SS after repair, ps
     -
     - +5.5 / 0
   * - worst hold at FF after repair, ps
     -
     - +8.7

Global routing had no overflow in either run.

Final partition views
---------------------

The partition's final views arrived while the first detailed route ran (iteration 0 at 80%
with 12,677 markers after 14 minutes on four threads). That route was stopped, and the top was
built again from the floorplan on the new views. The stage keys no longer hold the thread
count, so a change from four to eight threads kept synthesis.

Two things changed on the way:

* The reset register now drives its inverter through a buffer, so the tree is found by
  following buffers from the register to the first inverter.
* Repair at global route stopped with ``DPL-0036`` on seven ``wire`` buffers at y = 229.5 um,
  over partition P1. The router had taken four status nets from the east logic column to the
  AHB registers round P1 through the die's 1.08 um north margin, which holds no rows. A failed
  pass is now followed by a legalization that may move a cell 140 um, into the nearest strip,
  and another pass.

Stitching put one lockup latch into chain 16, where it passes from the ``hclk`` flops to the
``clk`` flops.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - final views
     - placement
     - clock tree
     - global route, before repair
     - global route
   * - WNS / TNS at SS, ps
     - +40.5 / 0
     - +14.9 / 0
     - -463.5 / -775.5
     - +12.2 / 0
   * - worst hold at FF, ps
     - -14.2
     - +6.8
     - -5.0
     - +10.0
   * - cells
     - 44,526
     - 46,021
     - 46,034
     - 46,178
   * - SLVT share
     - 20.2%
     - 19.6%
     - 19.5%
     - 19.5%

The balancing loop of the tree stage added one buffer at the root and left the partition
flops 2.9 ps after the top's mean register arrival (partition insertion 289.9 ps in the slow
model).

Detailed route
--------------

Detailed routing on the final views converged to no marker in 25 passes and 2,709 s on eight
threads::

    [INFO DRT-0199]   Number of violations = 21813.
    [INFO DRT-0199]   Number of violations = 4276.
    [INFO DRT-0199]   Number of violations = 3379.
    [INFO DRT-0199]   Number of violations = 370.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The signal wires total 391,736 um with 551,583 vias, M7 carrying 7,271 um across the
partitions.

Extracted slack and the first ECO
---------------------------------

On the fill stage's extraction, setup read -10.1 ps and hold -28.7 ps, against +12.2 ps and
+10.0 ps at global route. The hold misses are on the command input ports at FF, whose port
registers in the west strip are clocked about 90 ps after the top's mean register arrival
(their branch runs about 140 um from the centre column along the spine), and on scan hops
between the east strip's units. The first ECO swapped 216 cells to another threshold flavour,
which brought setup to +9.0 ps and left hold at -24.9 ps.

A repair on the routed database
-------------------------------

Sign-off then found 431 pins over the slew limit and hold misses of up to 19.0 ps (record
*Top sign-off run*). A second ECO repaired them on the extracted parasitics, with the stage's
old scheme: every unchanged cell locked, ``repair_design -slew_margin 30 -cap_margin 20`` and
``repair_timing -hold``, legalization of the new cells, and the detailed router on their nets.

* Repair found 216 slew and 2 capacitance violations, resized 53 cells and put 232 buffers on
  210 nets, and put 326 hold buffers on 171 endpoints.
* The detailed router stopped 40% through its first pass, on two pins of untouched flops::

      [ERROR DRT-1231] Pin u_credit/period_count\[13\]$_SDFFE_PP0P_/SE does not have access point
      [ERROR DRT-1231] Pin pres_gen\[1\]$_DFF_P_/SE does not have access point

* With those two nets released as well, the router ended its first pass with 6,125 markers
  and had 2,853 left 80% through the second, 30 minutes in on four threads. It was stopped
  there for time.

The ECO stage is therefore the flavour swap alone, which made the database that sign-off
judged. The repair belongs before detailed routing instead: the global route stage should
repair slew with a margin of about 30% (the extracted slew of the spine legs was up to 1.85
times the estimate) and hold with one of about 40 ps, and the reset trunk wants a level more.

Final database
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - figure, flow's extraction
     - value
   * - WNS / TNS setup at SS, ps
     - +9.0 / 0
   * - setup at FF, ps
     - +258.5
   * - worst hold at FF / at SS, ps
     - -24.9 / -0.8
   * - hold TNS at FF, ps
     - -1,679.6
   * - cells (no taps or fill) / cell area
     - 46,178 / 6,008 um2
   * - utilization (partitions and SRAMs as macros)
     - 82.7%
   * - SLVT share of cells
     - 19.5%
   * - router markers
     - 0

Runtimes on the final views, from ``build/tmr_top/runtimes.txt``: global placement 127 s,
detailed placement 119 s, clock tree 140 s, global route 332 s, detailed route 2,709 s, fill
and extraction 39 s, ECO 56 s, final database 80 s, GDS 13 s.

The routed layout is in ``runs/tmr_top_route.png``. Not checked here: flat timing of both
levels, which the project's own flat timing script covers.

Rebuilt on the wide-strap partition
-----------------------------------

The top was built again from synthesis on the hand-off views of the wide-strap partition
(15:58), with the core reset stage cleared by the synchronizer, the denser grid (record
*Power grid from a drop budget*) and the new tree, global route and ECO stages (record *Top
clock branches, slew and hold ahead of routing*). Figures are the flow's own, as above.

Global route added a second slew repair after the hold repair, since the hold buffers left
30 pins over the limit, the command registers' scan enables at 444 ps among them. Detailed
routing then converged to no marker in 2,025 s on eight threads, and the fill stage's
extraction read -36.7 ps at SS against -0.1 ps at global route. The misses lie on min-tree
paths in the centre column whose placement buffers drive 29 to 75 loads.

The ECO went through three versions:

* Threshold swaps, then slew and hold repair and the reroute of every changed cell's nets
  and its neighbours'. The stage failed at its very end, because its script was edited while
  it ran, and OpenROAD reads a script as it goes.
* The same, with ``repair_timing -setup`` before the hold repair. It cloned a NAND2x1 onto ten
  loads, and the 1,265 rerouted neighbour nets detoured (74 ps on one wire), so the result
  read -62.8 ps where the repair had estimated +5.2 ps.
* Three passes of swaps (-19.8, -15.6 and -11.9 ps), sizing alone (13 cells, 4 up), and the
  reroute of the 54 nets of the 16 changed cells. The router's messages are now captured as
  they print, so a pin without an access point (DRT-1231) names the net to release. None
  came up, and the first round ended with no marker.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - global route
     - routed
     - final (third ECO)
   * - setup WNS at SS, ps
     - -0.1
     - -36.7
     - -1.3 (1 endpoint)
   * - hold WNS at FF, ps
     - +16.3
     - +12.8
     - +12.8
   * - pins over 320 ps at SS
     - 12
     - 8 after the first ECO
     - 8
   * - router markers
     -
     - 0
     - 0
   * - cells
     - 47,607
     - 47,607
     - 47,611

The eight slew misses are the ``scan_mode`` port net, which runs from its pin across the die
to the fabric reset synchronizer and which ``repair_design`` does not buffer, four
spine-mouth repeaters whose legs were routed again, and two scan inputs of command registers.
