Partition placement: scan enable and flow repairs
=================================================

The first run of the partition through detailed placement (``make tmr_part-place``, eight
tenants' outline of 142.1 x 117.2 um, six-tenant RTL) stopped in legalization, and its
timing was held by the scan enable.

Cause
-----

The flow reads the functional SDC with ``scan_en`` free, so that shift paths get hold repair.
With the port budget of 588 ps, every SE pin became a single-cycle endpoint. Timing-driven
global placement buffered the 5,900-pin net as a chain of 33 ``BUFx16f``::

    588.0 v input external delay
     35   623 v scan_en (in)
     62   685 v load_slew1088/Y (BUFx16f_ASAP7_75t_R)
    ...
     55  2418 v load_slew989/Y (BUFx16f_ASAP7_75t_R)
      3  2421 v g_stage[5].u_stage/out_carry[36]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                          -1334   slack (VIOLATED)

repair_timing could not rebuild the chain (``RSZ-0075 makeBufferedNet failed``) and ended at
-173.7 ps. Three faults of the flow showed in the same run:

* ``DPL-0004 Placed in rows check failed (752)``: the legalizer takes the 40% density strips
  beside the macro pins for hard blockages, and every tap inside them failed the row check.
* ``EST-0027 no estimated parasitics``: repair ran on wire-load models, so the figures after
  it left out every wire.
* The CI placement check found 2,236 open supply pins on the buffers that timing-driven global
  placement inserts.

Fix
---

* ``scan_en`` changes only between shift and capture, under the 10 ns tester clock. In the
  flow it gets a multicycle path of eight core cycles (seven for hold). Sign-off reads the
  same file with ``SIGNOFF_MODE`` set and holds ``scan_en`` by case analysis instead.
* The density strips are destroyed after global placement, before legalization.
* ``estimate_parasitics -placement`` follows every placement step, and ``global_connect``
  every step that adds cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure, slow corner, ideal clocks
     - before
     - after
   * - WNS after global placement, ps
     - -1,333.4
     - -159.9
   * - WNS after repair_design, ps
     - -1,166.2
     - -194.7
   * - WNS after detailed placement, ps
     - not reached
     - -1.0
   * - legalization
     - DPL-0004, 752 taps
     - clean

The figures after the fix are from the six-tenant outline (``tmr_part_place.rst``). Hold was
not repaired, since the clock tree is not built.
