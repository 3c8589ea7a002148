Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the benches must
catch 85% and 70% of them. The runs below are ``signoff run signoff/TOP.toml --only
bench,mutants``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level and benches
     - all modules
     - control
     - result
   * - ``tmr_top``, top bench
     - 26 of 30
     - 15 of 20
     - pass
   * - ``tmr_part``, top bench alone
     - 25 of 30
     - 14 of 20
     - fail, one short
   * - ``tmr_part``, top bench and the partition's unit bench
     - pass (83.3% and 70.0% by the top bench alone)
     - pass
     - pass

The partition's unit testbench (``tests/unit/tmr_part_unit_tb.sv``) now stands as an extra
bench in ``signoff/tmr_part.toml``. An extra bench does not count at a release, and the top
bench alone still misses the overall bar by one mutant there.

Survivors still open:

* ``rtl/tmr_heap_stage.sv`` line 77, ``forwarded_right_earlier`` of stage 4, stuck at 0. The
  compare decides only where a pop follows a purge of the same tenant with the right child
  forwarded; the top bench reaches that case by timing and few deadline values. A directed
  race at every level, with deadlines chosen to split on each compare bit, is still missing.
* ``rtl/tmr_sram_256x64.sv`` line 11, the level 6 chip enable stuck at 1. It changes the
  macro's power only, and no bench can see it.
* At the top: three heap forward-loop compare terms, one cross-partition key bit, one ECC term
  (errors cannot be injected without a hook in the cookie macro model) and one aging bit.
