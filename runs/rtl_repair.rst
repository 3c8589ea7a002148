Layout after the RTL repair
===========================

The RTL was repaired at ``98f0c8f`` (design review I26 to I29), so both levels are laid out
again from synthesis, on the flow whose stage scripts open through ``flow/common/stages.tcl``.
Every figure here comes from the main checkout's build at 8 threads.

Bench, coverage and mutants
---------------------------

``signoff run signoff/tmr_top.toml --only lock,design,bench,coverage,mutants`` and the same for
the partition, on the repaired RTL with the new tests:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - result
   * - top
     - bench 12 of 12 runs, 8.6 s together; coverage 100% of lines and branches; mutants 27 of
       30 and 15 of 20
   * - partition
     - bench 12 of 12 and the unit bench 5 of 5; coverage 237 of 237 lines and 167 of 167
       branches; mutants 28 of 30 and 19 of 20

Each new test failed on ``b63d3b6``, the RTL before the repair:

* ``+test=image``: ``weight 1 written to tenant 9 gave 0 events before the next write,
  expected 1`` (the counts were 0, 1, 3 and 7).
* ``+test=heap``, fairness section: ``due timer 1 of 20 under stale roots of tenant 28 ... did
  not expire in 2989 cycles``, and ``a timer behind a cancelled root beside the stale roots of
  tenant 0 ... did not expire in 2660 cycles``. With the repair all 20 expire within 405
  cycles, and the second case expires 29 cycles after its deadline in every partition.
* ``+test=core_reset``: ``status read in core reset 8: ARMS 0 and TICK 0``, and ``cmd_ready
  changed at 363.882 ns, between clk edges``. ``+test=fabric_reset``: ``ahb_hreadyout changed
  at 2510.010 ns, between hclk edges``.

A copy of the bench with monitors on the grant stage and the partitions' roots (not part of
the project) measured the waits that the interface bounds, on ``+test=random`` seeds 1, 2, 7
and 11, ``+test=workload`` and ``+test=tombstone``: a partition with a stale root purged at
least once in every 10 slots, a given stale root waited at most 30 slots, and a first
candidate held back by commands was granted within 4 slots.

Partition
---------

The first build on the repaired RTL met timing but failed ``electrical``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - stage
     - setup
     - hold
     - note
   * - detailed placement
     - +37.9 ps
     - 0.0 ps
     - 27,907 cells
   * - clock tree
     - +10.0 ps
     - +7.8 ps
     -
   * - global route
     - +10.4 ps
     - +9.8 ps
     -
   * - final
     - +16.8 ps
     - +11.9 ps
     - 32,895 cells, flow estimate

``signoff run signoff/tmr_part.toml`` without the bench checks passed 20 checks and failed
one::

    FAIL  electrical   7 of 13 items passed
    slew/func/SS: 28 pins over; worst g_stage[1].u_stage/_3673_/A1 0.3537 ns (at most 0.32)

All 28 pins are loads of ``g_stage[1].u_stage/net2674`` (64 loads on a BUFx6f). The
placement estimate gave 181.7 ps at the worst pin and the global route estimate 262.9 ps, so
``repair_design`` had left the net. An ECO that moved the far loads behind a BUFx4f and routed
the changed nets did not finish: its first attempt stopped on a pin without an access point
(``g_stage[2].u_stage`` ``bank_word[1206]``, SI) and its second stayed at 462, 447 and 447
markers after three passes of the detailed router. The partition's global route now repairs
slew to 75% of the limit (``repair_design -slew_margin 25``). On that build global route read
+8.3 ps and 9 cells more, and the detailed router started from 10,866 markers (1,666 and
1,251 after the next two passes).

The partition's whole run on that build, ``signoff run -j 8 signoff/tmr_part.toml --record``,
ended ``SIGNOFF PASS tmr_part: 29 passed`` (frozen, antenna, levels, faults and record not
applicable, the record being written):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - repaired RTL
   * - setup at SS
     - +14.7 ps
     - +7.1 ps
   * - hold at FF
     - +10.6 ps
     - +7.6 ps
   * - static drop
     - 0.41%
     - 0.41%
   * - cells placed and routed
     - 33,297
     - 32,904
   * - power
     - 41.1 mW
     - 41.1 mW
   * - port register skew
     - 23.0 ps
     - 28.3 ps
   * - mutants (with the unit bench)
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - cycles a command, workload run
     - 2.000
     - 2.013

The command rate falls by 0.7% because a partition whose first candidate is held back by
commands now asks for an empty slot also while another partition offers a candidate. Flat
timing read hold inside a partition 4 to 6 ps worse than the partition alone in earlier
runs, so the 7.6 ps left at FF is the figure to watch at the top.

Top
---

The first top build on the repaired RTL read +23.1 ps setup and +9.3 ps hold after the clock
tree. Its global route report showed ``u_fabric_reset/meta`` driving ``scan_out[19]``: with
the fabric reset synchronizer now clocked and in scan, its first stage came last in the
stitch order, which would fail ``crossings``. The stitcher now moves the last flop that is no
synchronizer's first stage to the end, and chain 19 ends on ``u_fabric_reset/stable``. The
second build read -1.8 ps setup and +17.9 ps hold after global route. It was stopped in
detailed routing, since the partition's views change with its new build.

First top on the partition's final views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-build-part signoff-build-top`` reused the partition and built the top from its
floorplan in about 112 minutes. Chain 19 ends on ``u_fabric_reset/stable``, as the crossings entry
expected.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - stage
     - setup
     - hold
     - note
   * - clock tree
     - +21.2 ps
     - +9.5 ps
     - 44,867 cells
   * - global route
     - +6.8 ps
     - +12.2 ps
     - no overflow, 47,748 cells
   * - ECO, routed
     - -74.7 ps
     - +4.8 ps
     - three passes of threshold swaps (41, 21, 7) to -1.2 ps
   * - final
     - +5.3 ps
     - +8.8 ps
     - 47,752 cells, flow estimate

The ECO's first attempt routed its 10 changed cells with no marker, so the shared ECO procs
ran clean on a routed top. The views stage wrote ``clk`` clock tree paths of 364.1 to 440.9 ps
at SS, 279.1 to 343.1 ps at TT and 226.2 to 288.3 ps at FF, and ``make handoff-clock-tree``
passed on them.

``signoff run -j 12 signoff/tmr_top.toml --record -D part_run=...`` then ended ``SIGNOFF
FAIL`` with 26 checks passed::

    FAIL  crossings    fail unlisted/func: 256 crossings with no [[crossing]] entry:
                       u_regs.image[79] (hclk) to u_regs.weight_load[9] (clk)
    FAIL  slack        output_hold/shift/FF: -0.019235 ns, u_fabric_reset/stable$_DFF_P_/QN
                       to scan_out[19] (-17.3 ps at SS, -18.3 ps at TT)
    FAIL  goals        bench_cycles_per_command: 2.013 (at most 2)

``exceptions`` failed as well, but only because the constraints were edited while the run
read them, and ``signoff run --only exceptions,constrained,sdc`` passed on the edited files.
``make checks-flat-timing`` failed on the same output hold and on one unconstrained endpoint,
``u_fabric_reset/meta`` D in functional mode. Flat hold inside the partitions read +4.9 ps at
FF, against +7.6 ps for the partition alone.

The causes and fixes:

* ``weight_load`` is now a register that compares the image with the core's weights in the
  cycle of the take, so it is a qualified crossing like the other image registers. The entry
  lists it and drops ``u_credit.credit``, which no longer reads the image.
* ``u_fabric_reset/stable`` sits on the ``hclk`` tree at 122 ps at FF, and ``scan_out[19]`` was
  timed against the mean ``clk`` arrival of 245.8 ps. It is now timed against ``hclk``, the
  clock of its last flop, in both modes: +116.6 ps at FF on the same database. The crossings
  entry for it goes, since no crossing remains.
* ``hresetn`` alone reaches the first synchronizer flop's data pin and had no input delay. It
  now has one of zero on ``hclk``, beside its 2,000 ps bound.
* Every empty command slot of the workload run came from a first candidate held back by a
  command while another partition's pop took the slot (three, by a monitor in a copy of the
  bench). The grant stage now lets such slots count only towards 15, with slots without a pop
  still counting towards 3 (``8deeb56``, design review I31). The workload run reads 2.000
  cycles a command and 2.000 an event, the 12 bench runs pass, coverage is 100% of lines and
  branches with the exclusion moved to ``defer_age``, and mutants are 27 of 30 and 15 of 20.
  The same monitor copy measured a first candidate's longest run of slots without its grant
  over the 12 runs: 16 slots, in the heap run's fairness section, against the bound of 34 in
  the interface.

The top is built again from synthesis with these changes.

Top on the grant stage change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build on ``8deeb56`` read +25.8 ps setup after the clock tree and -39.4 ps after the first
global route, but the stage ended at -2,523.3 ps with slew up to 3,202 ps on loads of the
west strip::

    u_intake/_4087_/A2                    320.00 3202.06 -2882.06 (VIOLATED)
    ...
    10_global_route: wns_ps -2523.3 tns_ps -152902.4 hold_ps 16.4

Placement estimates of the same database read no violation. A fresh global route of it
overflowed 39 times, 37 of them on M6, and its congestion report named the die-edge column
beside the command pins at y = 81.5 um (capacity 27, usage 29) with ``cmd_data`` nets and the
repair's buffers. The 5.4 um west strip held its cells at 63% of its rows between y = 80 and
110 um, and its routing on M2 to M6 ends at the partitions, so the repair's buffers tipped
it over and the incremental route detoured the nets. The run was stopped in detailed
routing.

The west strip now keeps at least 7.56 um (design review I34), so the die is 381.35 x 230.58
um (87,931 um2 against 88,500). On that floorplan the global route ended with no overflow and
no slew violation:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (``8deeb56``)
     - setup
     - hold
     - cells
   * - clock tree, 5.4 um strip
     - +25.8 ps
     - +9.5 ps
     - 44,896
   * - global route, 5.4 um strip
     - -2,523.3 ps
     - +16.4 ps
     - 48,048
   * - clock tree, 7.56 um strip
     - +25.3 ps
     - +9.3 ps
     - 44,875
   * - global route, 7.56 um strip
     - +7.7 ps
     - +11.1 ps
     - 47,970

The rest of that build routed clean. The ECO's two rounds swapped the threshold of 33 cells
and needed no reroute:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (``8deeb56``, 7.56 um strip)
     - setup
     - hold
     - cells
   * - ECO, routed
     - -26.0 ps
     - +10.5 ps
     - threshold swaps 21, 10 and 2
   * - final
     - +5.6 ps
     - +10.5 ps
     - 47,970

The views stage wrote ``clk`` clock tree paths of 344.0 to 431.9 ps at SS, 261.7 to 326.1 ps at
TT and 214.9 to 272.5 ps at FF. ``make checks-flat-timing`` passed on both final databases:
setup +5.6 ps at SS, hold +5.0 ps at FF in both modes (inside a partition), no endpoint
unconstrained.

The top's whole run, ``signoff run -j 11 signoff/tmr_top.toml --record -D part_run=...``,
ended ``SIGNOFF FAIL`` with 28 checks passed and two failed::

    FAIL  electrical   capacitance/func/FF: 1 pins over; worst u_min_tree/_34095_/Y
                       23.24 fF (at most 23.04)
    FAIL  levels       tmr_part: build/signoff_runs/tmr_part/report.json says PASS, but
                       changed since: rtl/tmr_pop_sched.sv

``levels`` fails because the partition's whole run was made before ``8deeb56``, and the
partition's bench runs in the top. ``slack`` (setup +5.6 ps, hold +10.5 ps), ``crossings``,
``goals`` (2.000 cycles a command and an event), ``coverage``, ``mutants``, ``gatesim``,
``drc``, ``lvs`` and the rest passed, and power reads 187.6 mW. The record rows that the run
wrote are not kept. The driver is an AOI21x1 with 23 loads, the largest AOI21 of
the kit. The flow's extraction gives its net 20.3 fF (6.1 fF of wire), so neither the global
route's repair nor the ECO saw it. The ECO needs a capacitance check with a margin on the
extracted nets, or the global route's repair a capacitance margin, before the next build.

The partition's whole run was made again on ``8deeb56``, ``signoff run -j 8
signoff/tmr_part.toml --record``: ``SIGNOFF PASS tmr_part: 29 passed``, with the same setup
(+7.1 ps) and hold (+7.6 ps), 2.000 cycles a command and an event, and mutants 28 of 30 and
19 of 20.

Top on the cut-write repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data-phase write is gated by the raw ``hresetn`` since ``e8cddd4`` and ``dd3dcf2`` (design
review I35), so the top was laid out again from synthesis with ``make signoff-build-top`` on
8 threads. The same build carries two changes of the flow. Global route and the ECO repair
20% under the capacitance limit, and the ECO moves half the loads of a driver within 15% of
its limit behind a buffer (I36). The floorplan gave a centre column of 45.036 um for 4,909
um2 of synthesized cells, and a die of 381.564 x 230.580 um.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - stage
     - setup
     - hold
     - note
   * - clock tree
     - +46.6 ps
     - +9.0 ps
     - 46,186 cells
   * - global route
     - +12.7 ps
     - +14.2 ps
     - no overflow, 48,982 cells, worst capacitance 16.41 of 23.04 fF
   * - ECO, routed
     - -23.3 ps
     - +1.8 ps
     - five threshold swaps to +5.9 ps
   * - final
     - +5.9 ps
     - +5.0 ps
     - 48,982 cells, flow estimate

A whole run of that build (``signoff run -j 11 signoff/tmr_top.toml``, stopped after
``ir``, before ``drc``, ``mutants``, ``goals`` and ``levels``) passed ``electrical`` (the pending row was then stale) and failed
``clocks`` on port register skew::

    FAIL  clocks       port_skew/func/SS/clk: 0.066551 ns (at most 0.0588),
                       u_fifo/evt_data[56]$_DFFE_PN_/CLK at 0.3802, mean 0.4468;
                       44 of 176 port registers over

The tree stage had balanced the strips within 10 ps on the placement estimate (east +6.6 ps,
west -7.3 ps), but on the routed and extracted nets the east strip's registers came 60.0 ps
early on average and the west strip's 24.5 ps. The flow's own extraction reads the same
figures as sign-off's, so the ECO now measures each strip and delays a strip that is more
than 20 ps early (I37). On the ECO's next build it put one BUFx4 ahead of the west branch and
two ahead of the east branch, and its first attempt stopped on two pins without access, so
the second attempt routed them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at SS, on the extracted nets
     - before the delays
     - after
   * - west strip registers after the mean
     - -24.5 ps
     - -6.6 ps
   * - east strip registers after the mean
     - -60.0 ps
     - -15.6 ps
   * - worst port register
     - -66.6 ps
     - -22.3 ps (sign-off)
   * - setup, hold (flow)
     - +5.9 ps, +5.0 ps
     - +5.9 ps, +9.8 ps

The final database holds 48,989 cells.

``make signoff SIGNOFF_FLAGS=--record`` on that build (started at ``8b63692``, with the
pending list emptied at ``7755b7b`` before the top's whole run read it) passed both whole runs
(``SIGNOFF PASS tmr_part: 29 passed``, ``SIGNOFF PASS tmr_top: 30 passed``), the gate-level
latency check and flat timing (setup +5.9 ps at SS, hold +4.9 ps at FF), and failed two of the
project's checks:

* ``checks-bus-plan``: the plan's table still came from an earlier database (38 cells
  differ), so it is generated again (``make bus-plan-table``) on each new top.
* ``checks-port-budgets``: the root and result outputs of every partition reached the top's
  registers up to 32.4 ps under the partition's hold budget of -20 ps at FF
  (``u_part0`` root, ``root_deadline[56]`` to ``u_min_tree/g_key[2].key_q[28]``), where
  release 1.1 read +3.9 ps.

The tree stage balances the partitions with the slow model's latest clock tree path (301.0
ps), while their registers sit at 266.7 ps after the pin on average at SS and 156.8 ps at FF.
On the routed top the partitions' registers came 13.2 ps before the mean register arrival at
FF, taking the middle of the fast model's clock tree paths. The ECO now delays the partitions'
branch as it does the strips', until they are 5 ps after the mean at FF (two BUFx4 on the
final database of that build, hold from the partitions' outputs 9.8 to 35.6 ps, setup into
the min-tree 115 ps).

On the ECO's next build (``9a494cd``) the first attempt put two BUFx4 ahead of the partitions'
branch as well (-9.7 to +13.6 ps at FF) and routed with no marker. The second round read the
partitions +15.5 ps, the east strip -14.4 ps and the west strip -4.7 ps, with setup +5.9 ps
and hold +15.7 ps, and changed nothing. The final database holds 48,991 cells. Flat timing
passed (setup +5.9 ps at SS, hold +4.9 ps at FF, inside a partition), and so did the port
budgets: the worst root hold share is now -1.8 ps against -20 ps, and the core reset takes
207.0 of its 440 ps.

``make signoff SIGNOFF_FLAGS=--record`` on ``3199a7b`` then passed every step:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - verdict
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - setup at SS, hold at FF
     - +7.1 ps, +7.6 ps
     - +5.9 ps, +15.3 ps
   * - port register skew at SS
     - 28.3 ps
     - 21.1 ps (``u_fifo/evt_data[56]``)
   * - worst capacitance at FF
     - within limits
     - 17.0 of 23.04 fF
   * - static drop, VDD / VSS
     - 0.41% / 0.33%
     - 1.13% / 1.13%
   * - mutants, all / control
     - 28 of 30, 19 of 20 (with the unit bench)
     - 27 of 30, 15 of 20
   * - cells, synthesized / routed
     - 31,843 / 32,904
     - 45,253 / 48,991

The top's power on the workload at TT is 187.5 mW, the partitions' runs included. Every
project check of the run passed: gate-level latency (arm 9, expiry 13 cycles), flat timing,
bus plan, port budgets, scan shift, the four-state reset check, SLVT share, utilization,
channels and the key unit proof.
