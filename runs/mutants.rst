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

The partition's unit testbench (``tests/unit/tmr_part_unit_tb.sv``) stands as an extra bench
in ``signoff/tmr_part.toml``. An extra bench does not count at a release, where the top bench
alone still misses the overall bar by one mutant.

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

By the top bench alone the partition also keeps four terms of the overall draw that the unit
bench catches: stage 1 and stage 2 ``forwarded_right_earlier`` terms (deadline bits 5, 0 and
14) and a stage 2 ``take_right_short`` equal term over deadline bits 18 and 19, and five
control terms of the same compares and of ``take_right_behind``. The equal term over bits 18
and 19 only changes the order of two timers whose deadlines differ in those bits, so the tick
must pass a multiple of 2^18, about 262,000 cycles, before both can expire. The forward terms
need the pop-after-purge race on heaps whose deadlines differ in those bits.

We tried a second race storm in ``+test=tombstone``: 24 rounds on four tenants, with eight
timers less than 64 ticks behind each root and twelve timers within 600 ticks of a multiple
of 2^14 that the rounds pass. The run passed but caught none of them (83.3% and 70.0% by the
top bench alone, ``build/verif/part_mut``), so it was not kept. The top's ports do not show
in which slot a partition purges, so the bench cannot aim the race at these compares.
