Top clock branches, slew and hold ahead of routing
=================================================

The top's second whole sign-off run failed on three timing checks that the flow had read as
clean: port register skew (69.5 ps at SS against 58.8 ps, 118 of 176 port registers over),
slew (431 pins over 320 ps at SS, the worst 592 ps) and hold at FF (-19.0 ps on 141 endpoints).
Each was traced on the old routed top (the database of that run, its global route database and
the fill stage's and sign-off's extractions) and mended in the clock tree, global route and ECO
stages. The new stages were then run on the rebuilt top's placement (new partition views, the
reset stage with its asynchronous clear) on two threads each, up to global route. No detailed route
was run with the new scripts.

Figures are the flow's own, both corners loaded, with the partitions as their Liberty models.
Port skew is measured as sign-off measures it: every register of ``clk`` that a west, east or
scan port reaches or is fed from, against the mean arrival over all of the clock's registers, at
SS, halfway between early and late arrival. On the old routed top with sign-off's SPEF this
reads exactly sign-off's figure (69.5 ps at ``u_fifo/evt_data[11]``, 118 of 176 over).

Port register skew
------------------

The port registers stand in the west strip (command and response) and the east logic column
(event output). The tree builder made their branches part of one tree from the centre column,
balanced on its own wire estimate, and both strips came out late: at the old tree stage the
event registers read +59.5 ps against the mean, and +69.5 ps once routed. The whole east column
(cookie and FIFO registers too) was 50 to 70 ps late, the west strip's command registers up to
63 ps.

The tree stage now moves each strip's clock pins to a tap of its own at the centre of its sinks,
and all other register clock pins to a tap in the centre column, and builds the tree below the
three taps only (``-clk_nets``). Each strip's trunk runs from the clock pin up the centre column
and along the spine, with a BUFx12 at the centre column's edge and one at the strip's edge. The
balancing loop that held the partition pins against the mean register arrival now holds four
branches: it adds a BUFx4 near the clock pin ahead of a branch that is early, or ahead of every
other branch when one is late, until the partitions are within 15 ps and each strip within
10 ps at SS.

Without the repeaters the east trunk alone took 218 ps (57 fF of wire from one BUFx12), which
left the east column 65 ps late even fed straight from the clock pin::

    tree: partitions 99.8, west strip -41.1, east strip 20.1 ps after the top's mean register arrival
    tree: 5 rounds, partitions 13.8, west strip -6.4, east strip 6.2 ps after the top's mean register arrival

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - port register skew at SS
     - old top
     - clock tree, new
     - global route, new
   * - worst offset from the mean, ps
     - +59.5 (tree), +69.5 (routed)
     - +14.0
     - -17.1
   * - port registers over 58.8 ps
     - 6 (tree), 118 (routed)
     - 0
     - 0
   * - mean register arrival at SS, ps
     - 397.4 (tree), 377.9 (routed)
     - 418.8
     - not reported

The old column is from the old build's tree database and its routed database (copies in
``build/toptiming_s3/old``) with sign-off's SPEF, the new columns from ``build/toptiming_s3/9_cts.odb``
and ``10_global_route.odb`` (run ``c`` below). A first global route on a tree without the trunk
repeaters (run ``a``) read the east column 44.7 ps early: its single trunk wire was faster on
routed layers than on the clock wire estimate. With the repeaters the worst offset at global
route is 17.1 ps, on the west strip's command registers. The mean register arrival rose by 20 ps: the partitions' flops,
at their pin's arrival plus the model's 289 ps, set it, and the partition feed now reads 143 ps
against 111 ps. The one setup miss left at the tree stage, -11.4 ps, is the one path that this
costs: ``scan_in[16]`` to ``u_regs/status_fabric[186]`` under the 1,176 ps bound from ``clk`` to
``hclk``, whose port delay counts from the mean register arrival.

Slew
----

The 431 pins over the limit are on two kinds of net: the legs between the strips and the centre
column, which cross the spine and have no row to hold a buffer, and the core reset tree's top
net. Sign-off's SPEF and the fill stage's agree on these nets (net4948: 53.0 fF and 5,307 ohm in
both), so the difference lies between global route and extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - pin, slew at SS
     - global route, ps
     - extracted, ps
     - net, routed
   * - ``u_cookie/rd1_tenant[3]`` D
     - 261
     - 592
     - net4948, BUFx3, 243 um: M3 55, M4 145, M5 44
   * - ``u_intake/c_cmd[35]`` SI
     - 403
     - 592
     - register QN (SDFHx2), 194 um: M2 134, M3 29, M6 17
   * - ``u_cookie/rd1_index[3]`` D
     - 446
     - 546
     - net4913, BUFx3, 251 um: M2 80, M3 56, M4 61, M5 51
   * - ``reset_trunk_3`` A
     - 1,433
     - 470
     - core_rst_n, INVx11, 597 um, 12 trunk buffers

The global route figures are from a fresh global route of the old ``10_global_route.odb``, the
extracted ones from sign-off's SPEF on the old routed top. No setting differs between the two
that explains the gap. The stage's guides of these nets hold the same layers as the detailed
router's wires (net4948: 57 um of M3, 147 of M4 and 45 of M5 in the guides), and the kit's layer
and via resistances, summed over the routed wires, give 5.9 kohm against 5,307 ohm extracted.
The scatter lies in the routes: a fresh route of the same database read this net at 261 ps, and
the stage itself reported only 3 pins over 320 ps after its repair. The estimate was therefore
left as it is, and the long legs, which are wire-dominated, were made less sensitive to it.

Over all pins, extraction read the pins over the limit a median 1.11 times the estimate (0.31 to
2.27 times), 455 pins over 320 ps against 302 in the fresh estimate.

The fixes, all in the global route stage ahead of routing:

* Every net that spans over 100 um in x is driven by a BUFx12f: a weaker buffer is swapped,
  and any other driver (a strip register, a gate) gets a BUFx12f beside it. On the new top this
  swapped 159 drivers and inserted 53 buffers.
* That alone left the legs at 335 to 379 ps after global route (run ``a`` below), since 240 um
  of M3 and M4 is over the limit from any driver. A leg whose loads all stand in one column,
  across the spine from its driver, therefore gets a second BUFx12f where the spine meets that
  column, in that column's rows (218 legs). No buffer stands in the spine itself.
* The reset tree gets a third level: one BUFx12f for every 200 um tile of trunk buffers (two on
  this die), so that the inverter no longer drives a dozen trunk buffers over 597 um.
* Repair after global route aims 20% under the limit (``repair_design -slew_margin 20``).

No wider rule or layer range was given to the spine legs: OpenROAD has no layer range for one
net, its estimate does not see a rule's width, and at three tracks a net the 212 legs would need
more than the spine's 364 tracks. The repeaters stand at the spine's mouths, not in it, so the
bus plan is unchanged, although each leg now has one or two more buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - slew at SS after global route
     - old stage
     - run ``a``
     - run ``c``
   * - pins over 320 ps
     - 3
     - 69
     - 9
   * - worst pin, ps
     - 342.8
     - 447.1 (``u_intake/in_cmd[37]`` SE)
     - 370.1 (``u_fabric_reset/_6_`` A2)

Run ``a`` had the driver swaps and the reset root level, run ``c`` the spine mouths as well.
The nine left in run ``c`` are seven mouth repeaters' inputs (354 to 362 ps), which are driven
from deep in the centre column, and the fabric reset synchronizer's two gates, fed from the
``hresetn`` port at the north edge. Extraction has not been run on either, and the old stage's
3 pins turned into 431 at sign-off, so these figures still need the routed check.

Hold
----

Hold at FF was compared endpoint by endpoint between a fresh global route of the old top and
sign-off's FF SPEF on its routed database (6,441 endpoints with less than 60 ps of slack):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - extracted minus estimate, ps
     - median
     - 5th percentile
     - 1st percentile
     - worst
     - misses extracted
   * - strip registers (cookie, FIFO, command ports)
     - -0.7
     - -38.8
     - -41.6
     - -46.0
     - 169
   * - every other endpoint
     - -0.1
     - -3.4
     - -7.8
     - -19.4
     - 1

Nearly every miss was in the strips, whose late clock branches took about 40 ps from hold into
their registers (port inputs, SRAM data pins, scan hops between the east column's units). The
tree now balances those branches. Elsewhere the estimate was at most 19.4 ps optimistic, so
hold repair at global route now aims 20 ps past zero, against 10 ps before.

On the rebuilt top hold repair at global route put in 2,328 buffers (old stage: 123 at 10 ps)
and ended at +11.9 ps at FF, with 2,388 endpoints under the margin before repair.

ECO on the routed database
--------------------------

The ECO stage keeps the threshold swaps and then, if extracted hold or slew still misses,
repairs with buffers on the routed database: the fillers are removed, unchanged cells locked
around legalization, and the wires of every net on a new, resized or moved cell, and of every
cell within 0.5 um of one or in the rows above and below, are destroyed before an incremental
global route and the detailed router. Nets with markers after a pass, and the nets of pins that the router finds without an
access point (DRT-1231), are ripped up and routed again, up to four rounds, and the stage fails
if markers are left.

On the old routed top the stage swapped 216 cells (setup -10.1 to +9.0 ps, hold -28.7 to
-24.9 ps), repaired, touched 463 cells and released 1,737 nets. The router then stopped 40%
through its first pass on the same two pins as the earlier repair by hand::

    [ERROR DRT-1231] Pin u_credit/period_count\[13\]$_SDFFE_PP0P_/SE does not have access point
    [ERROR DRT-1231] Pin pres_gen\[1\]$_DFF_P_/SE does not have access point

The error carries only its code. The stage reads the pins from its own log after the error,
but in two more tries (the second also releasing the nets of the rows above and below each
changed cell, 2,562 nets) the router stopped on the same two pins, and the log held no pin
when the stage read it, 5 s after the error. The ECO stage therefore still stops at this point
on the old top, and no ECO has yet been seen to end with 0 markers.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure, SS setup and FF hold
     - old tree
     - old global route
     - new tree
     - new global route
   * - WNS / TNS setup, ps
     - +14.9 / 0
     - +12.2 / 0
     - -11.4 / -11.4
     - +1.9 / 0
   * - worst hold, ps
     - +6.8
     - +10.0
     - +9.0
     - +11.9
   * - port register skew at SS, ps
     - 59.5
     - not measured
     - 14.0
     - 17.1
   * - cells
     - 46,021
     - 46,178
     - 44,724
     - 47,607

Old figures are from the run record *Top routing, ECO and final database*, new ones from
``build/toptiming_s3`` (tree) and its run ``c`` (global route, ``build/toptiming_s3/c``). The
setup miss at the tree is ``scan_in[16]``, mended by repair at global route. Each stage ran on
two threads: the tree in about 6 minutes, global route in about 25.

Not run or not checked here: detailed routing, extraction and sign-off of the new top with these
stages, so none of the new figures has met extraction yet; whether the 2,328 hold buffers and
the 430 spine buffers route as cleanly as the old top; the ECO stage on the new top, and an ECO
on the old one that ends with 0 markers.

After routing
-------------

The rebuilt top was routed and signed off with these stages (records *Top routing, ECO and
final database* and *Top sign-off*, third whole run). The ECO's routing rounds now capture
the router's messages, so the DRT-1231 stop above names its pins. In the whole run, port
register skew read 30.2 ps at SS with no register over, hold +12.8 ps at FF in both modes,
and 8 pins over the slew limit at SS.
