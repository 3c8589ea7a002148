Coverage and ECC upsets
=======================

The RTL is frozen, so coverage now runs with the bench and the mutants at both levels. The
runs below are::

    signoff run -j 3 signoff/tmr_top.toml --only lock,design,bench,coverage,mutants --out build/verif/top_final
    signoff run -j 3 signoff/tmr_part.toml --only lock,design,bench,coverage,gatesim --out build/verif/part_cov

Every run of the top bench counts, and at the partition the unit bench counts as well. The
bar is 90% of lines and of branches. A module's instances count once, so the four partitions
of the top give one figure for ``tmr_heap_stage``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - level and run
     - lines
     - branches
     - result
   * - ``tmr_top``, bench as it was (``top_cov``)
     - 99.05%, 831 of 839
     - 98.29%, 402 of 409
     - pass
   * - ``tmr_top``, credit and ECC tests, exclusions (``top_final``)
     - 100%, 824 of 824
     - 100%, 396 of 396
     - pass
   * - ``tmr_part``, both benches (``part_cov``)
     - 100%, 227 of 227
     - 100%, 160 of 160
     - pass

The top bench alone also reaches 100% of the partition's lines and branches, which is what
binds at a release. The partition needs no exclusion.

Holes at the top
----------------

The first top run left seven points. One is now reached by a test and six are excluded in
``signoff/tmr_top.toml`` with their reason.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - place
     - what is missing
     - answer
   * - ``tmr_credit_gate.sv:55``
     - a grant that takes its credit in a reload cycle
     - test: ``credit_exact`` in ``+test=heap`` ends with a credit period of 0, which reloads
       every tick, and checks that weight 1 then holds no tenant back
   * - ``tmr_min_tree.sv:86`` and ``:88``
     - a key at the floor, and a key below -2^27
     - excluded: a root must be overdue for 2^27 ticks, over 10^8 cycles; proved by
       ``formal/key_unit.sby`` (``make checks-key-unit``)
   * - ``tmr_pop_sched.sv:108``
     - the root bus deadline for a saturated key
     - excluded: the key must sit at the floor, 2^28 ticks overdue
   * - ``tmr_cmd_intake.sv:203``
     - the refusal of an arm 2^27 or more past the root
     - excluded: an arm lies within 2^26 of the tick, so its root must be overdue for
       2^26 ticks, about 67 million cycles
   * - ``tmr_pop_sched.sv:225`` and ``:232``
     - an aging count that holds at ``PURGE_WAIT``
     - excluded: see below

The aging counts rise by one a slot. When one reaches ``PURGE_WAIT - 1`` the grant stage asks
for a bubble, or a bubble asked for in the slot before is already under way, and the intake
drops ``cmd_ready`` so that the command slot two slots later is empty. That slot clears every
count, so a count can reach ``PURGE_WAIT`` but never meets a further slot with a command in
it. The hold arm of both counts therefore cannot be reached.

None of the excluded points can be reached within a bench run, since the tick advances at
most once a cycle and the runs together stay under 40 seconds.

ECC upsets
----------

The register map has no error-injection register, and a bench may not reach inside the
design. A small module bound into every cookie macro (``tb/models/fakeram7_2048x39_upset.sv``)
therefore takes a one-shot upset from a bench package (``tb/tmr_fault_pkg.sv``): after the
next write to the named word it stores that word's code with the mask's bits inverted. The
macro itself is the plain model of ``rtl/models/``, which the scan shift simulation uses
too. Both configurations name the plain model and the bound module under ``[[macro]]
fakeram7_2048x39``, so bench, coverage, mutants and the netlist runs all see the upset.

``+test=latency`` ends with ``test_ecc``. Each case arms one timer into a tenant whose next
index is known, with the upset aimed at that word, and checks the event:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - upset
     - events
     - expected event
   * - each of the 39 code bits alone (cookie [31:0], check bits [38:32])
     - 39
     - ``ecc_status`` 1 and the cookie as armed
   * - data bits 0 and 1, data bit 17 and check bit 38, check bits 32 and 38
     - 3
     - ``ecc_status`` 2, handle and deadline as armed, the index released as usual
   * - none, on a word that held an upset before
     - 1
     - ``ecc_status`` 0

The tenants alternate between 3, 8 and 13 (lower macro) and 19, 26 and 29 (upper macro), so
both macros and all four partitions are used. ``ECC_CORRECTED`` must then read 39 and
``ECC_UNCORRECTABLE`` 3, and every other status counter keeps its usual check. All cases
pass on the RTL and in every netlist run of the gate-level record.

To see the test fail, the decoder was built once with its correction removed
(``data = code[31:0]``) in a scratch copy, under the first version of the test described
below. Its first case, data bit 0 in tenant 3, stopped the run::

    BENCH FAIL latency cycle 2356: event 480e2180fbd42329 has cookie fbd42329, expected
    fbd42328 for timer 61 (tenant 3 index 0 gen 2 deadline 2062..2062 armed at cycle 2306)

A first version of the test upset only data bits 0 and 31, and the top's mutants kept a
survivor in the decoder's location term for bit 9 (``tmr_secded_dec.sv:36``). The sweep over
every code bit answers it.

What coverage costs in CI
-------------------------

Coverage builds its own instrumented bench and repeats every run, beside the bench and the
mutants of the same call. Both calls of ``make ci`` now list it. On three threads, as each CI
branch has them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - call
     - without coverage
     - with coverage
     - added
   * - ``tmr_top``, ``lock,design,bench[,coverage],mutants``
     - 20.0 min
     - 22.1 min
     - 2.1 min
   * - ``tmr_part``, ``lock,design,bench[,coverage],mutants``
     - 13.6 min
     - 16.7 min
     - 3.1 min

The top's call runs beside the flow and the partition's call ends the flow's branch, so CI
gets longer by about 3 minutes where the flow's branch is the longer one, and by about 2
where the top's is. The mutants, not coverage, take most of each call (1,197 s at the top
and 812 s at the partition without coverage). The runs were ``build/verif/top_nocov``,
``top_final``, ``part_nocov`` and ``part_ci``.
