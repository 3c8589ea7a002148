Partition sign-off run
======================

The partition was rebuilt to GDS on the grid with M5 and M6 straps every 2.7 um (``make
tmr_part-final tmr_part-handoff``, 8 threads, 68 minutes, of which detailed route took 50),
and the routed database went through the whole sign-off run::

    signoff run -j 6 signoff/tmr_part.toml --record --out build/tmr_part/signoff_full

It took 25 minutes and ended ``SIGNOFF OPEN``: 25 checks pass, and routing and ir stand on
the pending list. ``--record`` wrote the run's figures to ``runs/signoff.csv``. Before the
run, the feed points of the configuration were taken from the top's grid (see below), so
its drop is read where the top really feeds the partition.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - slack, ps
     - SS
     - TT
     - FF
   * - setup, functional mode
     - +2.5
     - +95.6
     - +137.1
   * - hold, functional mode
     - +9.7
     - +10.0
     - +0.6
   * - setup, shift mode
     - +4,414.5
     - +4,507.6
     - +4,549.1
   * - hold, shift mode
     - +9.7
     - +10.0
     - +0.6

TNS is zero in both modes at every corner. The worst setup path is the reset input to a
free-handle flop of the handle state, and the worst hold path runs between two level 5
registers. The other figures of the run:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - figure
     - value
   * - clock latency / skew at SS, ps
     - 280 / 47
   * - port register skew at SS, ps
     - 23
   * - worst clock-pin slew at TT, ps
     - 47.4
   * - placed cells / logic cells
     - 33,206 / 27,007
   * - utilization
     - 51.6%
   * - SLVT share of cells (flow's count on the final database)
     - 17.1%
   * - power (workload, TT), mW
     - 41.1, of which SRAMs 37.3 (estimate)
   * - static IR drop, VDD / VSS
     - 1.84% / 1.73%
   * - DRC markers beyond a stock block's
     - 0 (20,428 stock markers in 36 of 154 windows)
   * - LVS opens / shorts / ports
     - 0 / 0 / 0
   * - router markers
     - 3
   * - bench arm / expiry latency, cycles
     - 9 / 13

Open items
----------

The run prints::

    OPEN  routing      5 of 6 items passed, 1231 s
            fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt: inst:g_stage[4].u_stage/g_level.g_macros.g_bank[0].g_ram.u_ram/u_macro_low and read_left[212] at 67.060 102.552 um, ...
    OPEN  ir           0 of 2 items passed, 1306 s
            fail drop/VDD: 1.8426 % (at most 0.5), 12.9 mV at g_stage[3].u_stage/g_level.g_macros.g_bank[1].g_ram.u_ram/u_macro (128.72, 102.72)
            fail drop/VSS: 1.7317 % (at most 0.5), 12.1 mV at g_stage[3].u_stage/g_level.g_macros.g_bank[1].g_ram.u_ram/u_macro (128.72, 102.72)

* Each of the three M4 markers lies on the line where two stacked SRAMs abut (level 4 at
  y = 102.528 um, level 6 at y = 42.576 um). The first read-data pin of the upper macro is
  48 nm above that line, and the lower macro's M4 obstruction counts as wide metal, which
  wants 72 nm. The pin shape itself breaks the rule, so no route can mend it.
* The drop is worst at the small SRAMs (32x46 and 64x28), which draw about 3 mW each by
  their typical Liberty and the estimates of the specification, so it is an estimate too.
  A 32x46 macro takes its supply through 8 V5 vias of 2 cuts and 28 V4 vias of 2 cuts per
  rail, and the M6 straps carry its current up to 14 um from the nearest M7 strap of the top.

Feed points
-----------

The configuration had put the top's M7 straps at x = 10.8 + 21.6k um (VDD) in partition
coordinates, with VSS 0.928 um east of them. The top's grid database places them elsewhere,
and differently for the two columns of partitions, because the east column is mirrored:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - copies
     - VDD straps, um
     - VSS straps, um
   * - P0 (R0), P2 (MX)
     - 19.128 + 21.6k
     - 18.200 + 21.6k
   * - P1 (MY), P3 (R180)
     - 9.816 + 21.6k
     - 10.744 + 21.6k

``flow/tmr_part/power_sources.tcl`` now reads the straps from the top's grid database and
crosses them with the partition's own M6 straps. A scratch solve of the routed database with
sign-off's powers and layer resistances gave 1.60% and 1.73% (VDD, VSS) for P0's points and
1.83% and 1.61% for P1's, so the configuration takes P1's.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - figure
     - straps every 5.4 um, assumed feed points
     - straps every 2.7 um, the top's feed points
   * - detailed route
     - 37.6 min, 3 markers
     - 50 min, 3 markers
   * - setup / hold slack, ps
     - +7.1 / +3.1
     - +2.5 / +0.6
   * - static drop VDD / VSS
     - 5.02% / 4.53%
     - 1.84% / 1.73%

Not checked here: the drop of the top, which comes on top of the partition's, and the hold of
the top against these views.

Whole run on the wide-strap grid
--------------------------------

The partition was then rebuilt with the stacked SRAMs 0.096 um apart and with 0.408 um M5
and 0.544 um M6 straps every 2.7 um (record *Partition grid and stacked SRAMs*), and the new
final database went through a whole run of its own::

    signoff run -j 6 signoff/tmr_part.toml --record --out build/tmr_part/signoff_full

It ended ``SIGNOFF OPEN`` with 26 checks passed and only ir open::

    SIGNOFF OPEN tmr_part (not signed off): 26 passed; open: ir; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - figure
     - 2.7 um grid, 12:45
     - wide straps, 15:58
   * - setup at SS / hold at FF, ps
     - +2.5 / +0.6
     - +3.0 / +7.4
   * - router markers / DRC beyond stock
     - 3 / 0
     - 0 / 0
   * - static drop VDD / VSS
     - 1.84% / 1.73%
     - 0.88% / 0.96%
   * - placed cells / utilization
     - 33,206 / 51.6%
     - 33,362 / 51.4%
   * - port register skew at SS, ps
     - 23
     - 20.9

LVS, equivalence, the bench, coverage, mutants and gate simulation pass on the new netlist
too. The top was routed and signed off on the views of the 12:45 database, and the views of
this one have not been written yet (``make tmr_part-handoff``), so the top and flat timing
have not seen it.

Third whole run: the top's new grid
-----------------------------------

The layout is the wide-strap build of 15:58, unchanged. Only the feed points moved: the top
now has its own M7 straps every 5.4 um over each partition, so the crossings with the
partition's M6 pins are four times denser (record *Power grid from a drop budget*). The
views were written from this database first (``make tmr_part-handoff``), and the hand-off
copies in ``handoff/tmr_part`` compare equal to them.

::

    signoff run -j 6 signoff/tmr_part.toml --record --out build/tmr_part/signoff_full
    SIGNOFF PASS tmr_part: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - figure
     - feed every 21.6 um
     - feed every 5.4 um
   * - static drop VDD / VSS
     - 0.88% / 0.96%
     - 0.41% / 0.33%
   * - worst node
     - bank 1 upper level 4 SRAM, 6.15 mV
     - bank 0 upper level 4 SRAM, 2.86 mV
   * - setup at SS / hold at FF, ps
     - +3.0 / +7.4
     - +3.0 / +7.4

An earlier try of this run failed only on the two pending drop rows, which nothing failed
under any more, and one more stopped on a bench that was being edited at the time. Both
are left out of the table.

Fourth whole run: SRAM supply vias, budgets and ECO passes
----------------------------------------------------------

The partition was built again from synthesis (``make tmr_part-handoff``, 8 threads, 49
minutes, of which detailed route took about 35) with three changes:

* The M4-M5 vias on the SRAM supply bars are drawn one track tall and end 0.024 um short of
  the bars' ends (``flow/tmr_part/pdn.tcl``): 2,736 vias in 4 shapes, 18,684 of 18,866 V4
  cuts kept. Their 0.096 um M4 enclosures had drawn 1,927 markers of M4.W.3 and 34 of M4.S.2
  in the top's third run.
* The root bus and result outputs leave the top 820 ps and the partition 321 ps, and ``rst_n``
  leaves the top 440 ps and the partition 701 ps (the specification, section Port budgets).
  A first build with ``rst_n`` at 588 ps ended its ECO at -4.0 ps on the reset input's buffer
  chain (-29.3 ps routed) and was not used.
* The ECO repeats its swap passes until setup and hold are both 5 ps clear and undoes a pass
  that leaves the worse of them worse. Routed: setup +0.1 ps, hold -2.6 ps; after the first
  pass of 796 swaps +15.3 ps and +4.3 ps; three more passes (234, 4 and 2 swaps) left both
  as they were.

The run is the partition step of ``make signoff`` on this build (``signoff run -j 8
signoff/tmr_part.toml --out build/signoff_runs/tmr_part``, 17 minutes)::

    SIGNOFF PASS tmr_part: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - figure
     - third run, 15:58
     - fourth run
   * - setup at SS / hold at FF, ps
     - +3.0 / +7.4
     - +11.4 / +3.8
   * - worst setup / hold path
     - ``rst_n`` reset tree / not recorded
     - ``rst_n`` to ``free_q[109]`` / ``carry_kept`` to ``out_entry[27]`` (scan input)
   * - output setup at SS (``init_done``), ps
     - not recorded (588 ps outside)
     - +84.6 against 820 ps outside
   * - static drop VDD / VSS
     - 0.41% / 0.33%
     - 0.41% / 0.33%
   * - DRC beyond stock, windows
     - 0, 36 of 154
     - 0, 36 of 154
   * - placed cells / utilization
     - 33,362 / 51.4%
     - 33,209 / 51.2%
   * - port register skew at SS, ps
     - 20.9
     - 21.2
   * - power (workload at TT), mW
     - 41.1
     - 41.1

LVS (0 shorts, 0 of 33,616 nets open), equivalence, the bench, coverage (100% and 100%),
mutants (29 of 30, 19 of 20 with the unit bench) and gate simulation from every start pass.
The run's ``rebuilt`` item compared the hand-off copies with the views of the build before,
since it started before this build's views were written; it is read again below once the
copies are taken from this build.

Fifth whole run: reset tree, from an empty build
------------------------------------------------

The partition's ``rst_n`` input had reached about 2,000 reset gates through a chain of
BUFx16f. Its global route stage now takes the chain apart and builds a tree of 20 um leaves,
80 um trunks and one root, with the procedures that the top's reset tree uses
(``flow/common/trees.tcl``). The input pin then drives one buffer, so the top's share of the
path shrinks as well (record *Project checks*, port budgets).

The build is the first step of ``make signoff`` run at ``303ff3b`` in a clean checkout with
``build/`` empty. The partition took 51 minutes on 8 threads, 39 of them in detailed route.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - stage figure
     - fourth build
     - fifth build
   * - global route setup / hold after repair, ps
     - +2.2 / -2.6
     - +10.3 / +9.8
   * - routed, before the ECO, setup / hold, ps
     - +0.1 / -2.6
     - +16.4 / +6.7
   * - after the ECO (795 swaps in one pass), ps
     - +15.3 / +4.3
     - +16.4 / +11.5

The partition's step of that ``make signoff`` (``signoff run -j 8 signoff/tmr_part.toml --out
build/signoff_runs/tmr_part``, 17 minutes) failed only on ``rebuilt``, because the committed
Liberty views were still the fourth build's (769 entries differed, the clock pin's
capacitance among them). The views of this build were then committed, and the same run at
``5bf7219`` on the same build with ``--record`` (``signoff run -j 6 signoff/tmr_part.toml
--record --out build/signoff_runs/verify_part``, 22 minutes) ends::

    PASS  rebuilt      8 of 8 items passed
    SIGNOFF PASS tmr_part: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - figure
     - fourth run
     - fifth run
   * - setup at SS / TT / FF, ps
     - +11.4 / +147.3 / +208.9
     - +14.7 / +160.2 / +199.5
   * - hold at SS / TT / FF, ps
     - +18.5 / +10.5 / +3.8
     - +26.5 / +19.4 / +10.6
   * - worst setup path
     - ``rst_n`` to ``free_q[109]``
     - SRAM ``rd_out[44]`` of level 6 to ``out_entry[25]`` of level 4
   * - static drop VDD / VSS
     - 0.41% / 0.33%
     - 0.41% / 0.33%
   * - slew, worst pin at SS
     - under 320 ps
     - 282.2 ps, 0 pins over
   * - DRC beyond stock, windows
     - 0, 36 of 154
     - 0, 36 of 154
   * - placed cells / utilization
     - 33,209 / 51.2%
     - 33,297 / 51.3%
   * - port register skew at SS, ps
     - 21.2
     - 23.0
   * - power (workload at TT), mW
     - 41.1
     - 41.1

No reset path is among the worst any more. LVS, equivalence, the bench, coverage (100% and
100%), mutants (29 of 30, 19 of 20) and gate simulation from every start pass. The pending
list is empty. The run was not made from an empty ``build/`` at ``5bf7219``; that is the
release run's task.

.. image:: tmr_part_route.png
