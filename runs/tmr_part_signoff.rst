Partition sign-off run
======================

The routed partition (``build/tmr_part/14_final.odb`` and its GDS, after the threshold-swap
ECO) went through the whole sign-off run::

    signoff run -j 8 signoff/tmr_part.toml --record --out build/tmr_part/signoff_full

It took 35 minutes and ended ``SIGNOFF OPEN``: 24 checks pass, and structure, routing and ir
stand on the pending list. A first run of the same database without ``--record`` gave the
same checks, and record failed there for want of a recorded row.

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
     - +7.1
     - +119.7
     - +170.9
   * - hold, functional mode
     - +8.6
     - +8.3
     - +3.1
   * - setup, shift mode
     - +4,422
     - +4,532
     - +4,583

TNS is zero at every corner. The other figures of the run:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - figure
     - value
   * - clock latency / skew at SS, ps
     - 278 / 56
   * - port register skew, ps
     - 27
   * - worst clock-pin slew, ps
     - 41.7
   * - placed cells / logic cells
     - 33,235 / 27,007
   * - utilization
     - 51.6%
   * - power (workload, TT), mW
     - 41.1, of which SRAMs 37.3
   * - static IR drop, VDD / VSS
     - 5.02% / 4.53%
   * - DRC markers beyond a stock block's
     - 0 (12,604 stock markers)
   * - router markers
     - 3
   * - bench arm / expiry latency, cycles
     - 9 / 13

Open items
----------

The run prints::

    OPEN  structure    5 of 6 items passed, 37 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
    OPEN  routing      5 of 6 items passed, 1104 s
            fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt: inst:g_stage[4].u_stage/g_level.g_macros.g_bank[0].g_ram.u_ram/u_macro_low and read_left[212] at 67.060 102.552 um, ...
    OPEN  ir           0 of 2 items passed, 1422 s
            fail drop/VDD: 5.0224 % (at most 0.5), 35.2 mV at g_stage[3].u_stage/g_level.g_macros.g_bank[1].g_ram.u_ram/u_macro (128.72, 102.72)
            fail drop/VSS: 4.5346 % (at most 0.5), 31.7 mV at g_stage[3].u_stage/g_level.g_macros.g_bank[1].g_ram.u_ram/u_macro (128.72, 102.72)

* ``scan_mode`` is a partition pin by the interface, and only the top's reset synchronizers
  read it. The configuration needs an allow entry for it.
* The three markers sit at SRAM read-data pins, 48 nm apart on the macro edge. The detailed
  router left them after 64 passes, and rerouting those nets in the ECO did not converge.
* The drop is worst at the SRAMs, which draw 37.3 mW of the 41.1 mW by their typical Liberty
  and the estimates of the specification, so it is an estimate too. Each macro takes its
  supply through the few V4 cuts where an M5 strap crosses its M4 bars, and the top feeds
  the M6 straps only where its M7 straps cross them, every 21.6 um.

Grid trials
-----------

Sign-off's own IR script was run again in scratch sessions on the placed database with the
grid rebuilt, and the same powers and source points:

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - grid
     - VDD drop
   * - M5 and M6 straps every 5.4 um (signed off)
     - 5.02%
   * - M5 and M6 straps every 2.7 um
     - 2.10%
   * - M5 every 2.7 um, M6 every 1.35 um
     - 1.57%
   * - M5 every 1.08 um over the macros only
     - 5.77%

No grid tried meets 0.5%, so the limit needs more feed points from the top or a smaller SRAM
power. The macro-only straps made it worse, because the macro grid took the place of the
core straps over the macros.

The grid with M5 and M6 straps every 2.7 um was then taken through the whole flow in a scratch
build (6 threads, beside other jobs), and sign-off's slack, routing and ir checks were run on
it from a scratch copy of the configuration. The source points follow the grid, since the
top's M7 straps cross every M6 strap: 240 a net instead of 120.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - figure
     - straps every 5.4 um
     - straps every 2.7 um
   * - global route usage, overflow
     - 20.3%, 0
     - 21.2%, 0
   * - WNS at global route, ps
     - -8.0
     - -10.1
   * - detailed route
     - 37.6 min, 3 markers
     - 65 min, 3 markers
   * - sign-off setup / hold slack, ps
     - +7.1 / +3.1
     - +2.5 / +0.6
   * - static drop VDD / VSS
     - 5.02% / 4.53%
     - 1.78% / 1.61%

The flow now builds the denser grid. The three router markers are the same in both, at the
same SRAM pins. The whole sign-off run above is of the 5.4 um grid, and the denser one has
not had a whole run yet. Its placement, grid, drc and lvs checks pass as well.
