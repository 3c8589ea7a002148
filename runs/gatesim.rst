Netlist simulation and the latency bounds
=========================================

The requirement asks that both latency bounds hold in netlist simulation. The bench measures
them in ``+test=latency`` and prints ``FIGURE arm_latency_max`` and
``FIGURE expiry_latency_max``. Sign-off's gatesim check reads only the verdict of each run,
so the figures below come from the run logs.

How each level is simulated
---------------------------

Sign-off's gatesim check runs every bench run on ``files.synth`` and on the netlist of
``files.odb``, from three random starts and from all ones.

* At the partition, the top bench runs with the four copies of ``tmr_part`` replaced by the
  partition's netlist, and the rest of the top as RTL.
* At the top, the top's netlist runs with ``tmr_part`` as its RTL, as sign-off treats a
  hardened block at the level above.

We tried the partition's netlist as the ``model`` of ``[[macro]] tmr_part`` in a scratch copy
of the top's configuration. The model file is only included as source, so its kit cells have
no model and the build stops::

    %Error-MODMISSING: build/tmr_part/final/tmr_part.v:33413:2: Cannot find file containing
    module: 'DECAPx10_ASAP7_75t_L'

The top's configuration therefore gives ``tmr_part`` no model. To see both netlists in one
simulation, we built the top bench by hand on the flattened netlists that the gatesim checks
had written (the top's ``1_synth.v`` or final netlist and the partition's final netlist), with
no RTL besides ``tmr_pkg``, and ran all twelve runs from the same four starts. The build
took the Verilator options of the gatesim build, with
``build/verif/top_gatesim/gatesim/synth/flat.sv`` or
``build/verif/top_gatesim2/gatesim/final/flat.sv`` and
``build/verif/part_gatesim/gatesim/final/flat.sv`` in place of the RTL. It is a one-off
measurement and is not part of sign-off or CI.

Results
-------

The partition's database is ``build/tmr_part/14_final.odb`` as rebuilt with the denser grid,
and the top's is its first routed ``build/tmr_top/14_final.odb``.

.. list-table::
   :header-rows: 1
   :widths: 36 16 12 12 12 12

   * - netlists
     - runs passed
     - arm latency
     - expiry latency
     - cycles per command
     - cycles per event
   * - partition ``1_synth.v``, top RTL
     - 48 of 48
     - 9
     - 13
     - 2.000
     - 2.000
   * - partition final, top RTL
     - 48 of 48
     - 9
     - 13
     - 2.000
     - 2.000
   * - top ``1_synth.v``, partition RTL
     - 36 of 48
     - 9
     - 13
     - 2.000
     - 2.000
   * - top final, partition RTL
     - 24 of 48
     - 9
     - 13
     - 2.000
     - 2.000
   * - top ``1_synth.v``, partition final (own build)
     - 48 of 48
     - 9
     - 13
     - 2.000
     - 2.000
   * - top final, partition final (own build)
     - 48 of 48
     - 9
     - 13
     - 2.000
     - 2.000
   * - RTL, for comparison
     - 12 of 12
     - 9
     - 13
     - 2.000
     - 2.000

The bounds are 10 cycles for an arm and 20 for an expiry. Every start gives the same figures,
since the runs without contention are cycle-exact. The commands were::

    signoff run -j 3 signoff/tmr_part.toml --only gatesim --out build/verif/part_gatesim
    signoff run -j 3 signoff/tmr_top.toml --only gatesim --out build/verif/top_gatesim
    signoff run -j 3 signoff/tmr_top.toml --only gatesim --out build/verif/top_gatesim2

Top netlists before reset
------------------------

Every run of the top's ``1_synth.v`` fails from the all-ones start and passes from the three
random starts. On the top's final netlist every run also fails from the first random start,
on the next assertion of the same block (line 519). The partition RTL's own assertions stop
the simulation in the first clock cycle::

    [1000] %Error: tmr_part_ctrl.sv:516: Assertion failed in tmr_tb.dut.u_u_part1.u_ctrl: 'assert' failed.
    [1000] %Error: tmr_part_ctrl.sv:519: Assertion failed in tmr_tb.dut.u_u_part2.u_ctrl: 'assert' failed.

Each partition takes its reset from ``part_rst_n`` (``tmr_top.sv``, line 73), a register with no
reset that copies the core reset synchronizer's output. From all ones, or a random start
that sets it, it holds 1 until the first edge of ``clk``, so the partition's checks run for
that one edge on a state that reset has not cleared yet. With ``+watchdog=2`` the assertion
still comes first, so it fires before the second cycle. The same starts pass wherever the
partition is a netlist, which has no assertions. The fault is in the RTL's checks and not in
the function, but the check is still failed. It stands in ``signoff/pending`` until the RTL
gives ``part_rst_n`` an asynchronous clear from the core reset, or holds those assertions off
until a reset has been seen.

Rebuilt top
-----------

The core reset stage is now cleared by its synchronizer's output (commit ``96baefd``), so
the partitions are in reset from the first ``clk`` edge after ``rst_n`` falls. The top's
third whole run (``signoff run -j 12 signoff/tmr_top.toml --record``) ran the bench on the
synthesized and the final netlists, with the partitions' final netlists inside::

    PASS  gatesim      24 of 24 items passed
        synth/test=workload: passes from seed1, seed2, seed3, ones
        synth/test=latency: passes from seed1, seed2, seed3, ones

Every item passes from every start, all ones included, and ``+test=latency`` checks the
bounds of 10 and 20 cycles on each netlist. The run's bench figures are an arm latency of
9 cycles and an expiry latency of 13 cycles, with 2.000 cycles a command and an event.

Both levels as netlists
-----------------------

``make checks-gatesim-levels`` now makes the measurement above a step of ``make signoff``.
It builds the top bench on the two flattened final netlists that the whole runs wrote for
their gatesim checks (``gatesim/final/flat.sv`` in each run's folder), with the package,
the bench and the macro models of the top's configuration and no other RTL. Then it runs
``+test=latency`` from the bench's four starts and fails where a run has no ``BENCH PASS``,
no latency figure, or a figure over 10 or 20 cycles. The netlists print their marker line
five times in each run, once for the top and once for each partition.
``make checks-gatesim-levels-negative`` judges the same logs against 8 and 12 cycles and
must fail.

On the build of ``make signoff`` from an empty ``build/`` at ``303ff3b`` (``make
checks-gatesim-levels CHECKS_THREADS=3``, 5.5 minutes)::

    PASS latency seed1: arm 9 cycles (at most 10), expiry 13 cycles (at most 20)
    PASS latency seed2: arm 9 cycles (at most 10), expiry 13 cycles (at most 20)
    PASS latency seed3: arm 9 cycles (at most 10), expiry 13 cycles (at most 20)
    PASS latency ones: arm 9 cycles (at most 10), expiry 13 cycles (at most 20)

Each run passed 150 commands and 122 events in 4,547 cycles.

In the release run at ``5591ebf`` (``make signoff SIGNOFF_FLAGS=--release`` from an empty
``build/``, record *Release runs*) the step took 5 minutes and gave the same four lines, with
both levels identical to the run above.

Not checked
-----------

* Delays: the cells are simulated without timing, as sign-off does.
* The step reads the flattened netlists from the whole runs' folders, so it depends on where
  sign-off writes them, and it runs only ``+test=latency``.
