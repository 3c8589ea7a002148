Release runs
============

Release 1.0 is commit ``5591ebf``. In a clean worktree beside the project's own, with
``build/`` a link to an empty folder, ``make signoff SIGNOFF_FLAGS=--release`` built both
levels, judged both whole runs at the release bars (``signoff run --release``) and ran every
project check in one run that ended "every level and every check passed". Release 1.1 is
commit ``74cad5d``, made the same way, and its top is the same as the main checkout's build
(*Repeatable top* below).

Release 1.1
-----------

The run was made in a third checkout (``/work/rel11``) and took 3 h 38 min. It ended "every
level and every check passed".

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - step (``build/signoff_runs/summary.txt``)
     - time
     - verdict
   * - partition to GDS, views, top floorplan and grid
     - 50 min
     - pass; the partition's views and netlist equal release 1.0's
   * - ``signoff run -j 8 signoff/tmr_part.toml --release``, beside the top build
     - 19 min
     - ``SIGNOFF PASS``, 30 passed; mutants 26 of 30 and 14 of 20 by the top bench alone,
       coverage 100% of lines and branches
   * - top to GDS and its views
     - 93 min
     - pass; global route database, routed SPEF, netlist and views equal those of the
       main checkout's build at ``0f33b31``
   * - ``signoff run -j 12 signoff/tmr_top.toml --release -D part_run=...``
     - 25 min
     - ``SIGNOFF PASS``, 31 passed, lock compared, ``rebuilt`` and ``record`` pass; mutants
       27 of 30 and 15 of 20
   * - latency on the netlists of both levels
     - 5 min
     - pass, arm 9 and expiry 13 cycles from all four starts
   * - the other project checks
     - 45 min
     - every one passes: flat timing (setup +8.1 ps at SS, hold +3.8 ps at FF), bus plan,
       port budgets (core reset 370.4 of 440 ps), scan shift (4 and 20 chains), four-state
       reset, SLVT share (16.6%, 18.6%, 17.2% of 180,874 cells), utilization (51.3%),
       channels (9.96 um) and the key unit proof

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - setup at SS
     - +14.7 ps
     - +8.1 ps
   * - hold at FF, registers and shift-mode output
     - +10.6 ps
     - +15.3 ps, +3.8 ps
   * - static IR drop, VDD and VSS
     - 0.41%, 0.33%
     - 0.66%, 0.65%
   * - worst slew at SS
     - 282.2 ps
     - 284.6 ps
   * - cells, power
     - 33,297, 41.1 mW
     - 47,686, 187.3 mW

Release 1.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - step (``build/signoff_runs/summary.txt``)
     - time
     - verdict
   * - partition to GDS, views, top floorplan and grid
     - 57 min
     - pass
   * - ``signoff run -j 8 signoff/tmr_part.toml --release``, beside the top build
     - 21 min
     - ``SIGNOFF PASS``, 30 passed; mutants 26 of 30 and 14 of 20 by the top bench alone,
       coverage 100% of lines and branches
   * - top to GDS and its views
     - 76 min
     - pass
   * - ``signoff run -j 12 signoff/tmr_top.toml --release -D part_run=...``
     - 28 min
     - ``SIGNOFF PASS``, 31 passed, lock compared; mutants 27 of 30 and 15 of 20
   * - latency on the netlists of both levels
     - 5 min
     - pass, arm 9 and expiry 13 cycles from all four starts
   * - the other project checks
     - 42 min
     - every one passes: flat timing (setup +6.1 ps at SS, hold +4.4 ps at FF), bus plan,
       port budgets (core reset 369.4 of 440 ps), scan shift (4 and 20 chains), four-state
       reset, SLVT share, utilization (51.3%), channels (9.96 um) and the key unit proof

The top took longer than in the first run because hold repair now runs on one thread, and
because scratch runs of its global route stage shared the machine.

Both levels came out identical to the first run from an empty ``build/`` (``303ff3b``),
whose views, bus plan table and record are committed. The partition's ``rebuilt`` check and
the top's both pass, and every figure matches the record:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - setup at SS
     - +14.7 ps
     - +6.1 ps
   * - hold at FF (registers, shift-mode output)
     - +10.6 ps
     - +14.2 ps, +4.4 ps
   * - static IR drop, VDD and VSS
     - 0.41%, 0.33%
     - 0.66%, 0.65%
   * - worst slew at SS
     - 282.2 ps
     - 312.0 ps
   * - cells, power
     - 33,297, 41.1 mW
     - 47,681, 187.3 mW

Repeatable top
--------------

The second run from an empty ``build/`` (below) built a top that differed after global route.
Two runs of that stage from one clock tree database, with the netlist and the placement
written after each step, were identical after slew repair and setup repair and parted at
hold repair. Both inserted the same 2,453 buffers at the same places, but one of the last
17 came first in one run and last in the other, so 17 buffers and their nets took other
names. Two runs with hold repair on one thread were identical, and hold repair now runs on
one thread (``5591ebf``).

That was not all of it. Runs whose hold buffers came in the same order still gave one of two
tops after global route:

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - run of the global route stage
     - checkout
     - hold repair
     - result
   * - first run from an empty ``build/`` (``303ff3b``)
     - own worktree
     - eight threads
     - top A
   * - release run (``5591ebf``)
     - own worktree
     - one thread
     - top A, and the routed top is identical to the first run's
   * - ``make`` at ``5591ebf``
     - main
     - one thread
     - top M
   * - three scratch runs of the stage, seven threads elsewhere
     - main
     - one (two runs), seven (one run)
     - top M

Tops A and M have the same netlist and placement, but two cells (``_1520_`` and
``u_fifo/wr_ptr[2]``) have other pin access points, the clock net
``clknet_leaf_4_clknet_tap_east`` takes another route, and the detailed router differs from
there on. A fresh global route of each database gives the same difference, so the
difference is held in the databases, and the access points are the part of it that we
found. Pin access at the start of the stage, before any repair, is the same from three
checkouts on one thread and from two on eight.

With repair on one thread from the incremental route's start through hold repair
(``04e2f51``), the stage gave the same database from the main checkout and from the release
worktree (top M: netlist, placement, access points and routing guides), so the stage is
then repeatable. Top M does not build through, though. Its ECO stage read worse setup slack
than top A's, and its routing rounds stopped on markers:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - ECO, first round
     - top A (release)
     - top M (``04e2f51``, main checkout)
   * - routed worst setup at SS
     - -29.1 ps
     - -41.5 ps
   * - after three threshold-swap passes
     - +4.0 ps
     - -2.4 ps
   * - repair and routing rounds
     - none, the threshold swaps keep every footprint
     - 9 cells repaired and 30 nets unrouted; a pin without access (``net1848``) in the
       first round, 114 markers after 64 iterations of the second, still 114 in the third

That change was taken back (``5a6cee2``) while the ECO's routing was looked at. The second
round had started from a session whose first detailed route had stopped on the pin without
access (``u_regs/counter[166]/SE``, net ``net1848``). Its first iteration read 20,029
violations, as many as the route stage's first pass, so the stopped router had left the
session's wires unusable and every net was routed again from its guides.

The ECO now ends an attempt on such a stop. The nets of the pins without access go into a
list, and the stage starts again from its input (``flow/tmr_top/eco_attempts.sh``, at most
three attempts). The next attempt repeats the same threshold swaps and repair and destroys
those nets' wires with the touched ones. With that and the single-thread repair back in
(``a0c5b64``), top M built through in the main checkout, but its whole run failed
``electrical``: 19 pins over the slew limit at FF and 8 at TT, all loads of
``u_credit/net3010`` (75 loads on a BUFx16f, up to 343.2 ps at FF). The ECO's
``repair_design`` had been called for them and changed nothing, since it judges slew on its
own wire estimate. The ECO now lists the pins over the limit on the extracted nets and moves
each net's group behind a BUFx4f of its own at the group's centre (``0f33b31``):

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - ECO stage of top M (``0f33b31``)
     - result
   * - first round, first attempt
     - 3 threshold-swap passes (-41.5 to -2.4 ps); 37 pins over the slew limit, whose nets
       ``u_credit/net3010`` and ``u_fifo/net6478`` get a buffer for 19 and 18 loads; 11 cells
       new or changed, 33 nets unrouted; the router stopped on ``net1848``
   * - first round, second attempt
     - the same edits; the router reached 0 markers; 33 minutes for both attempts
   * - second round, on the first round's extraction
     - routed worst setup -2.2 ps, 4 threshold swaps to +8.1 ps, 0 pins over the slew limit,
       no repair and no routing

The release 1.1 run built top M again from an empty ``build/`` in a third checkout. Its
global route database (written out as DEF with every net's guides), its routed and extracted
SPEF (all but the date line), its final netlist and its hand-off views equal those of the
main checkout's build. The ECO there took the same two attempts with the same edits.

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

The top's hand-off views and the bus plan table are compared with a fresh build, so the
top's global route must give the same result in every run (*Repeatable top* above).
