Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the benches must
catch 85% and 70% of them. The runs below are ``signoff run -j 3 signoff/TOP.toml --only
...,mutants`` with the default draw.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - level and benches
     - all modules
     - control
     - result
   * - ``tmr_top``, top bench before the ECC upsets (``build/verif/top_cov``)
     - 26 of 30
     - 15 of 20
     - pass
   * - ``tmr_top``, top bench with the ECC upsets (``build/verif/top_final``)
     - 27 of 30
     - 15 of 20
     - pass
   * - ``tmr_part``, top bench alone (same run)
     - 25 of 30
     - 14 of 20
     - fail at a release, one short
   * - ``tmr_part``, top bench and the partition's unit bench (``build/verif/part_ci``)
     - 29 of 30
     - 19 of 20
     - pass
   * - ``tmr_top``, top bench with the boundary test
     - 27 of 30
     - 15 of 20
     - pass
   * - ``tmr_part``, top bench alone with the boundary test
     - 26 of 30
     - 14 of 20
     - meets the release bars
   * - ``tmr_part``, both benches with the boundary test (same run)
     - 29 of 30
     - 19 of 20
     - pass

The partition's unit testbench (``tests/unit/tmr_part_unit_tb.sv``) stands as an extra bench
in ``signoff/tmr_part.toml``. An extra bench does not count at a release. Before the boundary
test the top bench alone missed the overall bar by one mutant.

Boundary test
-------------

The overall draw of the partition held a stage 2 ``take_right_short`` term that only the
unit bench caught (``tmr_heap_stage.sv`` line 83, the equal group over deadline bits 18 and
19 stuck at 1). With that group read as equal, a right child whose deadline lies just past a
multiple of 2^18 beats an earlier left child whose low 18 bits are larger, and the pop
promotes the later timer.

Waiting for the tick to pass 2^18 would take about 262,000 cycles at ``TICK_DIV`` 1, roughly
as long as all twelve runs together. The same compare is reached without the wait, because
it only needs two deadlines that differ in bit 18 or 19 with the low bits the other way
round. ``+test=boundary`` arms, in eight rounds and in every tenant, 12 far timers a few
ticks past the next multiple of 2^b (b from 14 to 25, at least 2^14 ticks ahead) and 20 near
timers within 200 ticks of each other, in shuffled order. The near timers expire in each
round while the far ones stay, and the drain at the end cancels them. The model checks the
order within each tenant, and a near timer left under a far one fails its 4,200-cycle wait.

Sign-off allows at most twelve runs and all twelve are taken, so the test runs at the end of
``+test=heap``. That run grows from 66,632 to 93,581 cycles, and the twelve runs take 7.4 s
on the RTL.

We checked it by hand first, on a copy of the RTL with the group stuck at 1 in stage 2 of
``u_part0`` alone. The test failed in 22 of 24 seeds run alone, the heap run failed at cycle
76,035 (``boundary: timer 10870 (tenant 1 index 11 gen 3 deadline 12116..12116 ...) did not
expire in 4200 cycles``), and the clean RTL passed. The sign-off run (``signoff run -j 3
signoff/tmr_part.toml --only lock,design,bench,coverage,mutants``) then gave::

    29,all,caught,test=heap,"rtl/tmr_heap_stage.sv:83: 'equal[i+span] && equal[i]' stuck at 1, in the logic of g_stage[2].u_stage.take_right_short"
    note: all: 86.7% by the design's own bench alone, which is what binds at a release
    note: control: 70.0% by the design's own bench alone, which is what binds at a release

Coverage stays at 100% of lines and branches by the top bench alone. At the top, the same
checks give 100% of 828 lines and 398 branches, and 27 of 30 and 15 of 20 mutants, as
before. ``signoff run --release`` can't be combined with ``--only``, so the release figures
are the notes of this run and not a release run.

ECC decoder
-----------

Before the cookie upsets, the top kept a survivor in the decoder's location term
(``tmr_secded_dec.sv:36``, the term of cookie bit 9 stuck at 0). A first upset test that
corrected only data bits 0 and 31 left it alive. The test now upsets every one of the 39 code
bits alone, and ``+test=latency`` catches the mutant (see the coverage record).

Survivors still open
--------------------

At the top:

* ``tmr_heap_stage.sv`` line 82, four terms of the forward-loop compares
  (``forwarded_left_earlier`` of stages 3 and 4 in ``u_part0``, ``forwarded_right_earlier``
  of stages 2 and 4). They decide only where a pop follows a purge of the same tenant in the
  next slot.
* ``tmr_heap_stage.sv`` lines 145 and 149, ``below_empty_q`` of stage 3 stuck at 0 and the
  ``out_insert`` term of stage 0 stuck at 1. Both change the vacancy seen behind a remove.
* ``tmr_pop_sched.sv`` line 107, bit 8 of partition 0's first candidate key inverted. It moves
  that candidate by 256 ticks in the grant stage's compare across partitions. The bench
  checks order within a tenant on every event, but order across partitions only in
  ``grant_order``, at a single credit reload, and that check has not met the case.
* ``tmr_pop_sched.sv`` line 249, bit 1 of a partition's held age inverted. It moves a bubble
  by a slot, which leaves no trace at the ports under the bench's traffic.

At the partition, with both benches: the level 6 chip enable stuck at 1
(``tmr_sram_256x64.sv`` line 11), which changes the macro's power only, and the stage 4
``forwarded_right_earlier`` less term (``tmr_heap_stage.sv`` line 77).

By the top bench alone the partition also keeps three terms of the overall draw that the
unit bench catches: stage 1 and stage 2 ``forwarded_right_earlier`` terms (deadline bits 5, 0
and 14), and five control terms of the same compares and of ``take_right_behind``. The
forward terms need the pop-after-purge race on heaps whose deadlines differ in those bits.

We tried a second race storm in ``+test=tombstone``: 24 rounds on four tenants, with eight
timers less than 64 ticks behind each root and twelve timers within 600 ticks of a multiple
of 2^14 that the rounds pass. The run passed but caught none of them (83.3% and 70.0% by the
top bench alone, ``build/verif/part_mut``), so it was not kept. The top's ports do not show
in which slot a partition purges, so the bench cannot aim the race at these compares.
