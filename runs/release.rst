Release runs
============

Release 1.0 needs ``make signoff`` from a clean checkout with ``build/`` empty to pass both
levels and every project check in one run, and then ``signoff run --release`` to pass at both
levels. It is not made yet. The runs so far are below, with their commands, times and
verdicts.

First run from an empty build
-----------------------------

``make signoff`` at ``303ff3b`` in a clean worktree whose ``build/`` was a link to an empty
folder, 3 h 5 min:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - step
     - time
     - verdict
   * - partition to GDS, views, top floorplan and grid
     - 54 min
     - pass
   * - partition's whole run, beside the top build
     - 17 min
     - ``SIGNOFF FAIL``, 28 passed, failed ``rebuilt`` (views of the fourth build committed)
   * - top to GDS and its views
     - 65 min
     - pass
   * - top's whole run
     - 24 min
     - ``SIGNOFF FAIL``, 25 passed, failed ``rebuilt``, ``levels``, ``ir`` and ``slack`` (stale
       pending rows) and ``crossings`` (``scan_out[19]``, listed since)
   * - project checks
     - 35 min
     - every one passes but the bus plan, whose committed table was the fourth build's

The views, the bus plan table and the record were then written from this build, and on the
same build both whole runs at ``5bf7219`` end ``SIGNOFF PASS`` (records *Partition sign-off
run* and *Top sign-off run*, fifth run).

Trial release runs on that build
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 48 12 40

   * - command
     - time
     - verdict
   * - ``signoff run -j 5 signoff/tmr_part.toml --release --out
       build/signoff_runs/release_trial_part`` (main checkout)
     - 30 min
     - ``SIGNOFF PASS``, 30 passed; mutants 26 of 30 and 14 of 20 by the top bench alone
   * - ``signoff run -j 4 signoff/tmr_top.toml --release -D
       part_run=build/signoff_runs/verify_part --out build/signoff_runs/release_trial_top``
       (worktree at ``5bf7219``)
     - 66 min
     - ``SIGNOFF PASS``, 30 passed; lock not compared

Neither counts as the release. The partition's trial read the testbench while the boundary
test (``a57f41b``) was being written into it, and that test is what brings the top bench
alone to 26 of 30 (record *Mutants*). The top's trial ran from a worktree outside the
project's parent folder, where sign-off finds no lock to compare.

Second run from an empty build
------------------------------

``make signoff`` at ``2fd5747``, again from an empty ``build/``:

* The partition came out identical to the first run: netlist, hand-off views, budgets and
  figures. Its whole run ends ``SIGNOFF PASS``, 29 passed (lock not compared).
* The top came out identical up to its clock tree. After global route it differs: the stage
  reads the same repair counts (176 slew buffers, 7 setup buffers, 2,453 hold buffers), but
  the hold buffers are inserted in another order and carry other names (``hold6454`` drives
  ``u_min_tree/net6449`` in the first run and ``u_intake/net6449`` in the second). Global
  route then reads +2.2 ps against +1.9 ps, and the final top +5.2 ps against +6.1 ps.
* The top's whole run (24 minutes) ends ``SIGNOFF FAIL``, 29 passed, failed ``rebuilt`` on
  its three Liberty views: 190 to 216 entries differ, by up to about 2.5 ps on the AHB input
  constraints (``ahb_hready`` setup 51.67 against 49.16 ps at FF), beyond the check's 1% or
  0.5 ps. Every other check passes: setup +5.2 ps at SS, hold +15.4 ps at FF for registers
  and +4.8 ps on the shift-mode output, drop 0.66%, port skew 14.0 ps, 47,681 cells.
* Of the project's checks, flat timing passes (setup +5.2 ps at SS, hold +4.8 ps at FF) and
  so do the port budgets. The bus plan fails on seven rows, because the committed table holds
  the first top's slacks and layers (``ready control`` +315.7 against +308.1 ps, the core
  reset's layers M2 and M5 against M2, M5 and M6). The run was stopped at the scan shift step,
  and the later checks did not run.

The top's global route must give the same netlist in every run before the release can pass,
since both the top's hand-off views and the bus plan table are compared exactly with a fresh
build. The next step is to find where two runs from the same clock tree database part (after
slew repair, setup repair or hold repair), and to make that step repeatable.
