Power grid of both levels
=========================

Both whole runs missed their static drop share: the partition 0.88% on VDD and 0.96% on VSS
against 0.5% (run ``tmr_part_signoff_wide``), the top 4.05% and 3.17% against 1.5% (run
``tmr_top_signoff_second``). We wrote a drop budget from bump to SRAM into the specification
(section "Power") and chose the top's grid from it. The partition grid is unchanged.

Cause
-----

In the partition the worst nodes were the level 4 SRAMs of bank 1 (6.15 mV at
``u_macro_high``). Their 4.3 mA ran up to 10 um sideways in the M6 straps, 0.6 to 0.86 mA a
strap, to the top's M7 straps, which stood 21.6 um apart a rail.

At the top, sign-off injects each partition's 58.7 mA at its pins, and the worst node was the
partition terminal of P3. A resistor model of the M8/M9 mesh alone, with straps every
21.6 um and the mean load, dropped 34 mV on VDD and 20 mV on VSS, most of it in the strip
along the south edge, where VDD's first bump row stood 54 um in. The mesh was the main
cause, and the M7 straps, 5.4 um segments now, the second.

Change
------

* M8 and M9: 1.6 um straps every 5.4 um a rail (were every 21.6 um), spaced 1.0 um as wide
  M8 and M9 need. Neither layer carries signals.
* M7 over each partition: a macro grid of its own, 0.544 um pairs every 5.4 um, with the
  kit's cut pitch for V6. It blocks about 30% of the M7 tracks there. The routed top had one
  M7 signal segment over a partition (14.6 um), and the *Bus plan* has none.
* Bumps: still 43.2 um apart a rail, now in five rows shared by both rails and centred on
  the die (28.9 um from the north and south edges), alternating VDD and VSS every 21.6 um
  along a row. Each pad feeds the three M9 straps of its rail under it at nine points.
* ``make power-sources`` writes ``signoff/tmr_top.power.toml`` and
  ``signoff/tmr_part.power.toml`` from the top's grid database, and both configurations
  include them. The partition takes the points of ``u_part0``, which gave the larger drop.
  The partition script now ignores top M7 shapes outside the copy's outline, since the top's
  own M7 straps stop at the partitions and stood in the list as extra crossings.

The grid was built by ``flow/tmr_top/pdn.tcl`` on a copy of the rebuilt floorplan
(``build/tmr_top/2_floorplan.odb`` of 17:50) in ``build/grid_s3/3_pdn.odb``. pdngen gave no
warning. Every one of the 40 M6 pins of each rail of each copy has 25 via stacks (6 before).
No DRC ran on the new grid, since nothing is routed on it yet. Widths, spacings and cut
pitches are those that passed sign-off DRC on the old grid, except the 1.0 um M8/M9 spacing,
which is the technology LEF's value for straps wider than 1 um.

Results
-------

Partition: ``signoff run -j 2 signoff/tmr_part.toml --only ir --out build/grid_s3/part_ir``
on the current final database (``build/tmr_part/14_final.odb``), from an export of the
committed tree, because the working tree's bench then failed the workload. The run took
700 s, most of it in the workload. The same with ``u_part1``'s points is
``build/grid_s3/part_ir_p1``.

The top is an estimate: OpenROAD's ``analyze_power_grid`` on a copy of the routed top of
the second whole run (``build/tmr_top/signoff_full/layout/final.odb``), with the sign-off
run's instance powers, the sign-off resistances and each partition at 41.1 mW. On the old
grid and bumps it reproduced sign-off's figures, then pdngen rebuilt the grid with the new
commands (``build/grid_s3/top_est_old``, ``top_est_new``).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - static drop, VDD / VSS
     - limit
     - before
     - after
     - run
   * - partition, ``u_part0``'s points
     - 0.5%
     - 0.88% / 0.96%
     - 0.41% / 0.33%
     - ``part_ir``
   * - partition, ``u_part1``'s points
     - 0.5%
     -
     - 0.40% / 0.32%
     - ``part_ir_p1``
   * - top, estimate
     - 1.5%
     - 4.06% / 3.18%
     - 0.92% / 0.66%
     - ``top_est_*``
   * - block
     - 2%
     - 4.94% / 4.14%
     - 1.33% / 0.99%
     -

::

    Worstcase IR drop: 2.86e-03 V      (partition VDD, g_stage[4] bank 0 u_macro_high)
    Worstcase IR drop: 2.32e-03 V      (partition VSS, same SRAM)
    u_part3,VDD,M1,250.1280,56.0970,0.693548          (top VDD estimate, 6.45 mV)
    u_fifo/u_sram/u_macro,VSS,M1,324.5840,208.1760,0.004615   (top VSS estimate)

In the partition the worst node is now the upper level 4 SRAM of bank 0 (2.86 mV VDD,
2.32 mV VSS), and bank 1's, the old worst, reads 2.23 mV on VSS. Every SRAM terminal is under
the 0.5% share, so no partition grid change is proposed. The pending rows
``tmr_part:ir:drop/VDD`` and ``drop/VSS`` fail in this run because nothing fails under them.

The resistor model of the mesh (``build/grid_s3/mesh_die.py``) gives 2.4 mV on VDD and
4.0 mV on VSS with the mean load over each partition. With each SRAM's current placed
under it, it gives 8.1 and 8.3 mV at the SRAM rows by the north and south edges. That case
is not what sign-off sees at either level, and it leaves out the M7, M6 and M5 straps,
which share the sideways current, so it is an upper bound for a flat solve.

Rebuilt top
-----------

The top was built again from synthesis on this grid (grid stage at 18:36, final database at
21:42), and ``make power-sources`` on its own ``3_pdn.odb`` wrote feed point files equal to the
committed ones. Its whole run (``signoff run -j 12 signoff/tmr_top.toml --record``) measured
the static drop with the partitions at the 41.13 mW of their own run::

    Worstcase IR drop: 4.62e-03 V      Percentage drop  : 0.66 %      (VDD)
    Worstcase IR drop: 4.53e-03 V      Percentage drop  : 0.65 %      (VSS)

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20 10

   * - rail
     - partition
     - top
     - sum
     - limit
   * - VDD
     - 0.41%
     - 0.66%
     - 1.07%
     - 2%
   * - VSS
     - 0.33%
     - 0.65%
     - 0.98%
     - 2%

The estimate above read 0.92% and 0.66% for the top on the earlier routed top with the new
grid pasted in, so the budget holds with 0.84% of the top's 1.5% unused on VDD. The partition
rows were removed from the pending list and the partition's third whole run passes; the top's
rows were removed before its third whole run, in which ``ir`` passes.

Open
----

* DRC of the new M7, M8 and M9 shapes and of the V6 to V8 stacks is judged in the top's third
  whole run (record *Top sign-off*).
* The SRAM currents are the specification's estimates, so every drop here is an estimate.
