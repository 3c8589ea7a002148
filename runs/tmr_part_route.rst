Partition clock tree, routing and ECO
=====================================

The partition was taken from detailed placement to GDS with ``make tmr_part-final`` (8
threads): clock tree, global route, detailed route, fill, ECO, final database and GDS. The
figures below are from the flow's own extraction, both corners loaded and each reading the
SPEF, with 5% OCV and 10% on the SRAMs. SRAM timing rests on their typical-only views, so
every path that touches a macro is an estimate.

Clock tree
----------

The tree builder puts the twelve SRAM clock pins on a macro tree of its own. The SRAMs are
taken off the clock net before the tree is built and hung on the register tree afterwards.
Two ways of doing that failed first:

* On the nearest leaf net of the ungated tree, a macro arrived 58 ps after the flops
  (median 350 against 292 ps at SS). Each SRAM clock pin loads 25 fF, as much as about forty
  flop clock pins, so a leaf cannot take one.
* On the net that drives the nearest leaf buffers, ten macros landed on one branch net. Its
  wire and load put some flops at 687 ps, and WNS after the tree fell to -431.7 ps.

Each macro now gets a BUFx12 leaf of its own, halfway between its clock pin and the nearest
leaf buffer and fed from that buffer's net. Arrivals at SS, late:

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 15 15

   * - sinks
     - count
     - earliest, ps
     - median, ps
     - latest, ps
   * - flops
     - 4,638
     - 270
     - 292
     - 323
   * - clock gates
     - 57
     - 133
     - 196
     - 216
   * - SRAM clock pins
     - 12
     - 306
     - 319
     - 336

The SRAMs still arrive about 27 ps after the flops, which the read paths pay for. The clock
gates arrive early because their own branches are balanced against the register tree. Hold
repair after the tree inserted 2,029 buffers. In an earlier run of the same stage, 2,673 of
3,416 hold buffers drove a scan-in pin: a scan flop drives the next one's SI directly, and the
hold of that pin at FF, with 8 ps of uncertainty and the 10 ps margin, is more than the
flop's clock-to-output.

Routing
-------

Global routing ends with no overflow, at 20.3% of the resources (M2 33.9%, M3 34.5%, M4 18.8%,
M5 4.5%, M6 3.1%). Repair on routed parasitics took WNS from -47.3 to -8.0 ps, the worst path
being the reset input, which reaches about 4,600 flops in the 588 ps that its port budget
leaves. Detailed routing converged in 64 passes and 37.6 minutes::

    [INFO DRT-0199]   Number of violations = 10209.
    [INFO DRT-0199]   Number of violations = 1430.
    [INFO DRT-0199]   Number of violations = 1007.
    ...
    [INFO DRT-0199]   Number of violations = 3.

The three markers that stay are M4 spacing at SRAM read-data pins (``read_left[212]``,
``read_right[212]`` and ``read_right[276]``), where the pins stand 48 nm apart on the macro
edge.

ECO
---

The first ECO repaired hold with buffers and rerouted their nets and the three marked ones.
It failed three ways: ``repair_timing -setup`` on the routed database stopped on nets without
global routes (``RSZ-0074``), placement estimates read over the SPEF stopped repair
(``EST-0104``), and the detailed router still had 412 markers after two passes of ten
minutes each. The ECO now swaps threshold flavours only, which share footprints and pins, so
no wire moves. Slack under 5 ps is mended at both corners:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure, flow's extraction
     - routed
     - after the ECO
   * - worst setup, ps (SS)
     - +3.3
     - +12.8
   * - worst hold, ps (both corners)
     - -2.3
     - +5.1
   * - threshold swaps
     -
     - 8

Final database
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - figure
     - value
   * - WNS / TNS setup at SS, ps
     - +12.8 / 0
   * - setup at FF, ps
     - +173.2
   * - worst hold at FF / at SS, ps
     - +5.1 / +11.2
   * - cells (no taps or fill)
     - 33,235
   * - cell area, um2
     - 4,410
   * - utilization
     - 51.6%
   * - SLVT share of cells
     - 17.0%
   * - router markers
     - 3

Runtimes, from ``build/tmr_part/runtimes.txt``: clock tree 107 s, global route 201 s,
detailed route 2,257 s, fill and extraction 25 s, ECO 40 s, final database 51 s, GDS 6 s.
