First synthesis of the partition
================================

The first synthesis of ``tmr_part`` at ``TENANTS_PER_PART = 8`` gives the cell count and the
area from which the partition outline is sized. It ran with ORFS at the slow corner (WC), the
hierarchy kept, an empty adder map, ``SYNTH_ARGS = -noabc``, LVT, RVT and SLVT, and
``DFFHQx4`` barred on make's command line (``make tmr_part-synth``, 50 s). A second run with a
copy of the package at six tenants, in a scratch folder, shows what the smaller count saves.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - 8 tenants
     - 6 tenants
   * - standard cells
     - 37,974
     - 32,188
   * - of which ABC fanout buffers
     - 5,621
     - 5,202
   * - cells without those buffers
     - 32,353
     - 26,986
   * - standard-cell area, um2
     - 4,605
     - 3,902
   * - flip-flops
     - 5,798
     - 4,586
   * - SLVT share of cells
     - 20.6%
     - 25.2%
   * - macros, um2 (11, LEF)
     - 2,848
     - 2,848

Yosys reports the units as follows (``build/tmr_part/1_synth_stat.txt``, cells with submodules)::

    37728 7.31E+03 tmr_part
    12111  1.5E+03 tmr_handle_state$tmr_part.u_handle_state
     3411  401.227 tmr_heap_stage$tmr_part.g_stage[0].u_stage
     4607  602.183 tmr_heap_stage$tmr_part.g_stage[1].u_stage
     6836  950.631 tmr_heap_stage$tmr_part.g_stage[2].u_stage
     2439  298.001 tmr_part_ctrl$tmr_part.u_ctrl

Diagnosis
---------

The partition is 58% over the planned 24,000 cells and 35% over the estimated 3,400 um2.
The handle state (free bitmap of 1,016 flops and its leading-zero search) and the flop
levels 0 to 2 hold most of it. Six tenants take 703 um2 and 5,800 cells off, because the
bitmap and the flop levels scale with the tenant count while no macro shrinks.

Decision
--------

The outline follows the synthesized area at eight tenants:
(4,605 x 1.2 + 200 + 100 + 2,848) / 0.52 = 16,650 um2, kept at the 1.22 aspect ratio of the
first estimate, so the core is 142.128 x 117.180 um (the die adds two rows and eight sites on
each side). At six tenants the same rule gives (3,902 x 1.2 + 200 + 100 + 2,848) / 0.52 =
15,058 um2, or about 135 x 111 um. The tenant count, six to eight, is set from these figures.

Not checked here: the count after scan swap and repair, which the placement runs give.

Tenant count
------------

We set ``TENANTS_PER_PART`` to 6. The requirements ask for the count within 6 to 8 that comes
nearest to about 24,000 cells a partition, and six gives 32,188 cells (26,986 without the ABC
fanout buffers) against 37,974 at eight. The global tenant number keeps its
``{partition, local}`` form, so local tenants 6 and 7 of every partition do not exist and
commands to them are refused (reason 2). The macros are unchanged, so the outline only shrinks
by the standard-cell area, to about 135 x 111 um by the rule above.
