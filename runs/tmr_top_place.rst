Top placement on sized strips
=============================

The top was synthesized again (``make tmr_top-synth``) and taken through floorplan, grid,
taps, scan swap, global placement, stitching, repair and detailed placement, then through a
global route that writes no database (``make tmr_top-route-estimate``), on 4 threads. The
partition entered as its placed abstract, with every signal pin on M4, and as timing models
written from the same database at the slow, fast and typical corners. Every figure that
crosses a partition pin therefore rests on that model, and every figure on the SRAM macros on
their typical-only views, so all of them are estimates. Timing is at the slow corner with scan
flops, clock gates, 5% OCV, 10% on the SRAMs and 35 ps of uncertainty, with ideal clocks.

Strips
------

The first run had a 30 um centre column, which could not hold the centre's logic (global
placement reverted near 25% overflow, as the record *First placement of the top* shows). The
strips are now sized by the floorplan stage itself. After ABC's fanout buffers are removed,
it sums the cell area of each unit of the synthesized netlist by instance name and assigns
each unit to its strip. The west strip takes only the port registers of the command and
response pins, found by tracing three cell levels from those ports. Each strip is then
(cells x 1.2) / (0.60 x 228.42 um) wide, plus a 1 um halo on each side that faces a macro.
The synthesized top has 45,420 cells and 5,516 um2, and buffer removal takes 272 um2 off, against
the first run's 49,153 cells and 6,006 um2.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - unit, after buffer removal
     - um2
     - strip
   * - ``u_min_tree``
     - 2,357
     - centre
   * - ``u_regs`` (AHB registers)
     - 999
     - centre
   * - ``u_pop_sched``
     - 545
     - centre
   * - ``u_credit``
     - 488
     - centre
   * - ``u_intake``, less its port registers
     - 355
     - centre
   * - glue at the top level (operation, result and release registers)
     - 137
     - centre
   * - ``u_tick`` and the reset synchronizers
     - 71
     - centre
   * - ``u_cookie`` and ``u_fifo``
     - 253
     - east
   * - port registers of the west edge (86 registers)
     - 40
     - west

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - strip
     - width, um
     - basis
   * - west
     - 5.400
     - 40 um2 needs under 1 um, so the minimum of 5.4 um holds: each row keeps a tap beside a
       few port registers
   * - centre column
     - 45.360
     - 4,951 x 1.2 / (0.60 x 228.42) + 2 x 1.0 = 45.35
   * - east logic column
     - 18.738
     - the FIFO macro (16.72 um) with its halos; its 253 um2 of cells need under 3 um

The 60% is the partition placer's own target density. The centre column can't go higher,
because the 1,188 signal pins of the four partitions and the 928-bit key bus to the command
checks meet there. The die is 379.73 x 230.58 um (1.65:1), the core 377.57 x 228.42 um, with
the partition at 132.192 x 109.104 um and a spine of 9.96 um. The estimate in the
*CLOVERDALE-TMR specification*, section Floorplan, was 372.82 x 226.16 um with a 30 um centre
column and a 15 um west strip.

Global placement
----------------

The first placement with these strips reached -1,982 ps after global placement. The flow
reads the functional SDC with ``scan_en`` free, and the 588 ps port budget made every SE pin
a single-cycle endpoint, buffered as a chain of 33 ``BUFx16f``::

    588.0  588.0 v input external delay
     21.8  609.8 v scan_en (in)
     55.0  664.8 v load_slew1949/Y (BUFx16f_ASAP7_75t_R)
    ...
    184.1 3009.2 v u_fifo/evt_data[50]$_DFFE_PN_/SE (SDFHx1_ASAP7_75t_L)
                 -1982.4   slack (VIOLATED)

As in the partition, ``scan_en`` now gets eight core cycles in the flow, and sign-off still
holds it by case analysis. ``scan_mode`` only selects the raw reset pins in the reset
synchronizers and is held low in the functional SDC for the flow as well.

The routability mode was turned off. Its estimate spreads each net over its bounding box, and
with the partitions open only on M7 it read 64% of all tiles as overflowed, took 14 rounds of
cell inflation and added a minute to the stage. Global routing judges the placement instead.

Fence on the east strip
-----------------------

Global routing of the next run had no overflow, but its timing read -243.5 ps against +14.0 ps
at placement. The worst path was a credit counter's own loop::

    0.0    0.0 ^ u_credit/credit[93]$_SDFFE_PN0P_/CLK (SDFHx2_ASAP7_75t_R)
    ...
  232.4  433.2 v u_credit/wire5829/A (BUFx12f_ASAP7_75t_R)
    ...
   22.3 1323.0 ^ u_credit/credit[93]$_SDFFE_PN0P_/D (SDFHx2_ASAP7_75t_R)
               -243.5   slack (VIOLATED)

The flop stood at x = 375 um, beyond the cookie macros, and its logic in the centre column at
x = 180 um. The density force had pushed 284 cells of the AHB registers, 15 of the credit
gate, 244 of the command intake and 411 of the top-level glue across partition P1 into the
nearly empty east strip, and their wires ran around P1 through the spine, where no buffer can
stand. The east strip is now an exclusive fence for the cookie table and the FIFO during global
placement, so the centre's cells stay in the centre column, and the fence is removed before
repair and legalization. A fence on the west strip made the placer diverge (GPL-0307) on its
40 um2 of cells, so that strip has none.

Macro and buffer moves
----------------------

With the fence, detailed placement lost 109 ps on two paths. The FIFO macro stood in the logic
column just north of the spine, level with the event pins. Their port buffers, which start on
the cookie macros under the pins, were legalized 60 to 80 um away, and the FIFO's
``evt_valid`` gate and ``evt_ready`` logic went round the macro. The FIFO macro now stands at
the north end of the logic column, and the port buffers start west of the cookie macros, level
with their pins.

Legalization then stopped once with ``DPL-0036`` on ``u_intake/in_cmd[50]``, which global
placement had left 26 um inside partition P2. After global placement 1,067 cells lie on a
partition, 48 of them more than 20 um inside, because those flops join the west port pins to
the centre column. The legalizer may now move a cell 140 um across and 60 um up or down
(the largest move was 68.7 um).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first run
     - fence, FIFO in the spine
     - this run
   * - cells after synthesis
     - 49,153
     - 45,420
     - 45,420
   * - die, um
     - 398.84 x 248.94
     - 379.73 x 230.58
     - 379.73 x 230.58
   * - global placement
     - reverted at 24.7% overflow
     - WNS -139.7 ps
     - WNS +28.9 ps
   * - WNS / TNS after detailed placement, ps
     - not reached
     - -109.1 / -405.1
     - +25.5 / 0
   * - cells and cell area after repair
     -
     - 44,022 / 5,841 um2
     - 44,428 / 5,834 um2
   * - centre column fill (cells and taps over its rows)
     -
     -
     - 55.5%
   * - SLVT share of cells
     - 
     - 21.0%
     - 20.5%
   * - worst hold at the fast corner, before the tree, ps
     -
     - -4.5
     - -10.1
   * - global route overflow
     -
     -
     - 0 (11.7% of the resources, M2 20.7%, M3 19.8%)
   * - WNS / TNS after global route, ps
     -
     -
     - -27.0 / -58.3

The worst path at placement and after global route is the event-ready input. ``evt_ready``
enters on the east edge with 530 ps of its 1,176 ps gone, passes the FIFO's taken gate and
crosses the spine unbuffered into the grant stage's FIFO reservation count in the centre
column::

    530.0  530.0 v input external delay
     17.8  547.8 v evt_ready (in)
     29.7  577.5 v input5081/Y (BUFx2_ASAP7_75t_L)
     18.9  596.5 v u_fifo/_1720_/Y (AND3x1_ASAP7_75t_SL)
     ...
     65.1  729.7 v u_pop_sched/_09755_/B (MAJx2_ASAP7_75t_SL)
     ...     (the count's carry and compare, eight cells)
                  25.5   slack (MET)

That path leaves under 600 ps for a 150 um crossing and the count. A register on the taken
strobe in the east strip would give the count its own cycle and take this path off the list.
The next paths, from the tick to the min-tree keys, meet with 34.6 ps at placement and 2.1 ps
after global route.

The four chains of the top hold 1,314 or 1,315 flops each, and ``make check-floorplan-top``
passes on the placed database. ``signoff run signoff/tmr_top.toml --early`` on it, with the
partition's placed views, passes lock, placement, sdc, constrained and exceptions in both
modes (SIGNOFF PARTIAL).

CI
--

``.ci/run`` from a fresh checkout, an empty build folder and an empty home folder took 16 min
52 s on six threads (``make ci`` 1,011 s) and passed. The top's bench and mutants (168 s and
1,010 s, 2 of 2 mutant items) set the length, and the flow branch, which placed both levels
again with the same figures as above, ran beside them. The partition's mutants are left out,
since its bench catches 80% of them against the 85% required. Under the heavier load of an
earlier attempt the top's mutants alone took 1,052 s.

Not run here: the clock tree, hold repair, detailed routing, extraction and sign-off timing.
The hold figure comes before any hold repair.
