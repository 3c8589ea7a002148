=============================
CLOVERDALE-TMR specification
=============================

CLOVERDALE-TMR is the timer queue of the DPU. It keeps 32 per-tenant deadline heaps of 127
timers each. Arm and cancel commands come from the work-queue engine on the west edge, and
expiry events go to the completion engine on the east edge. Configuration is AHB-Lite on the
fabric clock, on the north edge. The target is ASAP7 at 850 MHz (1.176 ns) at SS, 0.63 V,
100 C, with hold also checked at FF.

Four identical partitions (``tmr_part``) each serve 8 tenants with a pipelined seven-level
binary heap, one stage per level. The top (``tmr_top``) holds the command intake, the tick,
a 32-way min-tree over the tenant roots, a weighted credit gate, the pop scheduler, the
cookie table and the expiry FIFO. The block accepts one command and emits one event every
other cycle.

What is seen at the ports and registers, including every rule that a testbench checks, is
given in the *CLOVERDALE-TMR interface*. This document covers the inside: units, pipeline,
memories, floorplan, clocking and the main budgets.

.. list-table:: Size estimates
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - cells
     - macros
     - placed
   * - ``tmr_part``
     - about 24,000
     - 11
     - four times
   * - ``tmr_top`` (own logic)
     - about 17,000
     - 3
     - once
   * - whole block
     - about 113,000
     - 47
     -

``TENANTS_PER_PART`` is planned at 8 and may be set from 6 to 8 once trial synthesis gives
the area. The global tenant number stays ``{partition[1:0], local[2:0]}``, so a smaller count
leaves holes in the tenant space.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - name
   * - top level, module and sign-off name
     - ``tmr_top``
   * - partition level, module and sign-off name
     - ``tmr_part``, placed as ``u_part0`` to ``u_part3``
   * - core clock and reset
     - ``clk`` (1.176 ns), ``rst_n``
   * - fabric clock and reset
     - ``hclk`` (2.0 ns, asynchronous to ``clk``), ``hresetn``
   * - modes
     - ``func``, ``shift`` (both clocks at 10 ns)
   * - west, east and north ports
     - ``cmd_*`` and ``rsp_*``, ``evt_*``, ``ahb_*``
   * - test ports
     - ``scan_en``, ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
   * - shared constants
     - package ``tmr_pkg``

Units of the top
================

* ``tmr_cmd_intake`` (west strip and centre column). Input register at the west edge, then
  in the centre the opcode, tenant and deadline checks, issue of at most one command per
  two-cycle slot, and return of the response at a fixed latency through the output register
  at the west edge. ``cmd_ready`` is gated by the core reset synchronizer's output, so it
  falls as soon as ``rst_n`` does, and it stays low until every partition reports
  ``init_done``.
* ``tmr_tick``. Prescaler and 28-bit tick counter.
* ``tmr_min_tree`` (centre column). The 32 root registers, a key per tenant, the mask and a
  pipelined minimum. The tree takes longer than a slot, so it hands the grant stage the best
  and the runner-up of each partition (eight candidates, with their order) rather than one
  winner.
* ``tmr_credit_gate``. An 8-bit weight and an 8-bit credit counter per tenant. Each granted
  pop takes one credit, and a void pop returns it.
* ``tmr_pop_sched``. The grant stage picks at most one pop per slot from the eight
  candidates. It drops the partition that the slot's command uses and every tenant granted
  since the candidates' keys were formed, checks credit and the FIFO reservation with counts
  that include grants in flight, and takes the earliest that remains.
* ``tmr_cookie_table`` (east strip). Two 2048x39 macros indexed by ``{tenant, index}`` and
  split on ``tenant[4]``, with Hsiao (39,32) SEC-DED. An arm's cookie travels with the
  command to the centre, and is written as soon as the partition returns the index. That
  index goes straight from the partition pins in the centre column to the east strip, not
  through the west strip. An expiry reads the cookie.
* ``tmr_expiry_fifo`` (east strip). One 256x64 single-port macro that alternates write and
  read cycles, with a bypass when empty and a valid/ready output register at the east edge.
* ``tmr_ahb_regs`` (``hclk``, north end of the centre column). The AHB-Lite slave, the
  registers and both sides' ends of the image handshakes.
* Wrappers, one module each: ``tmr_sync`` (two flops, parameter ``WIDTH``),
  ``tmr_reset_sync``, ``tmr_clock_gate`` (the kit's ``ICGx1_ASAP7_75t_R``, test enable on
  ``scan_en``), ``tmr_sram_32x46``, ``tmr_sram_64x56`` (two 64x28 side by side),
  ``tmr_sram_128x64``, ``tmr_sram_256x64``, ``tmr_sram_2048x39`` and ``tmr_rf_64x64``.

Keys and due timers
-------------------

A plain 28-bit ``root - now`` wraps to "not due" once a root has waited 2^27 ticks (a tenant
without credit, or ``evt_ready`` held low), and a new root behind it has no history of its
own. Each tenant therefore keeps a saturating 29-bit signed key, ``root - now``.

* When a root appears after ``root_held`` was low: ``key = signed28(root - now)``.
* When ``root_deadline`` changes while ``root_held`` stays high:
  ``key += signed28(new - old)``.
* At every tick: ``key -= 1``, saturating at -2^28.
* The root is due when ``key <= 0``.

Successors lie within 2^27 ticks of their root, so the successor of a saturated root stays
due. The arm check in the intake uses the same key and refuses an arm when ``root_held`` is
set and ``signed(rel_clamped - key) >= 2^27``.

A tenant is eligible when ``root_live`` is set, its key is due, it has credit (or its weight
is 0), and no pop of it is in flight. Only pops mask a tenant, from the grant until its new
root has reached the tree (about 9 cycles). Arms and cancels never mask, because an arm can
only move the root earlier and a cancel of the root clears ``root_live``.

Pops, purges and releases
-------------------------

* A pop carries the root deadline that was granted. The partition expires its root only if
  that root is live and not later than the granted deadline. A root that is a tombstone, a
  later root or an empty heap gives POP_VOID, and the top then returns the pop's credit and
  FIFO reservation. So a pop that meets a root changed by a cancel or a purge after the grant
  never expires a timer early.
* A cancel that hits the root marks it stale at once, so ``root_live`` falls and the tenant
  leaves the tree without a grant.
* A stale root is purged by the partition in a slot with no operation, and ``purge_req``
  asks for such a slot. A partition whose ``purge_req``, or whose best due candidate, has been
  passed over for ``PURGE_WAIT`` slots in a row gets one slot with no command. A steady
  command stream to one partition then can't starve its purges or its expiries.
* The index of an expired timer is freed only when its event is accepted at the east edge.
  The east strip sends the release back through the centre column to the partition's
  ``rel_*`` pins. A handle therefore never repeats while its first event waits in the FIFO.

Units of the partition
======================

* ``tmr_part_ctrl``. Operation input register, sequencing of arm, cancel, pop and purge, and
  the clearing of levels 3 to 6 and of the generation macro after reset (256 cycles, set by
  the largest bank), with ``init_done`` low meanwhile.
* ``tmr_heap_stage``, one per level, 0 to 6. Stage k owns level k. In the first cycle of its
  slot it reads both children of its node at level k+1 from the left and right banks (one
  address, since siblings share it). In the second cycle it compares the parent or carried
  entry with both children, selects one of three, updates the vacancy counts, writes level k
  and passes the operation on to stage k+1.
* ``tmr_handle_state``. A free bitmap in flops (127 bits per tenant, clock-gated per tenant),
  a leading-zero tree for the lowest free index (as in the forum thread "RTL Hardware design
  issue: Count Leading Zeros CLZ" among the reference documents), and the 64x64 two-port
  macro holding a 4-bit generation for each of the 1,024 handles, 16 to a word, written
  under the bit mask.

Heap entry
----------

An entry is 46 bits: deadline 28, index 7, generation 4 and subtree vacancy 7. Levels 0 to 2
are flops (56 entries at 8 tenants), and levels 3 to 6 are macros (see Memories).

Generations and stale roots
---------------------------

Every operation reads and writes the generation macro at the same pipeline stage, with
read-after-write forwarding between consecutive slots. A cancel and an expiry of one handle
are therefore ordered by slot, and exactly one of them succeeds.

* A cancel of a live timer with a matching generation increments the generation. Its heap
  entry becomes a tombstone, which is dropped at a pop or a purge, and that frees the index.
* An expiry increments the generation once. The index stays held until the release.
* Each time a root changes, the partition reads the new root's generation in the macro's
  idle read cycle. A stale root is shown with ``root_live`` low and waits for a purge.

Each use of an index therefore costs exactly one generation, and a handle repeats after 16
uses of its index. A core reset clears every generation, which voids every earlier handle.

Heap forward loop
-----------------

The operation one slot behind reads level k+1 before stage k+1's write to it lands, so that
write is forwarded. Done naively, the loop holds two compare-selects after the SRAM read.
Stage k therefore compares its own entry against each of stage k+1's three candidates
(carried entry, left child, right child) in parallel with stage k+1's own compare, and stage
k+1's decision then picks among the results. One comparator stays in the loop. This is the
longest path of the design and is timed first.

.. list-table:: Heap loop budget at SS, 5% OCV, in ps (estimates)
   :header-rows: 1
   :widths: 56 22 22

   * - segment
     - naive
     - split compare
   * - SRAM clock-to-output, 218 typical plus 10%
     - 240
     - 240
   * - wire and buffers to the comparators
     - 80
     - 80
   * - 28-bit serial compare at stage k+1
     - 350
     - 350
   * - stage k+1 select and forward mux, 46 bits
     - 160
     -
   * - second compare at stage k
     - 350
     -
   * - stage k+1 decision picks the precomputed result
     -
     - 60
   * - stage k decision, entry select, vacancy update
     - 240
     - 240
   * - wire and setup at the macro, 50 typical plus 10%
     - 100
     - 100
   * - clock skew allowance
     - 30
     - 30
   * - total
     - 1,550
     - 1,100
   * - available, 1,176 less 35 of setup uncertainty
     - 1,141
     - 1,141
   * - margin
     - -409
     - 41

The SRAM figures come from the typical-only Liberty with the 10% derate that sign-off
applies, so the whole table is an estimate. The compare and select figures assume LVT. SLVT
on the comparators and the select is the first use of the SLVT allowance (see Floorplan).

Pipeline and latency
====================

Slots are two cycles long. Per slot the block issues at most one command and one pop, to
different partitions. Command responses return at a fixed latency that is the same for all
four partitions, so they come back in command order. The counts below are the planned ones,
and the cycle table of the built RTL replaces them.

.. list-table:: Planned latency
   :header-rows: 1
   :widths: 38 12 38 12

   * - expiry step
     - cycles
     - arm step
     - cycles
   * - tick reaches deadline, key and mask
     - 1
     - west input register
     - 1
   * - min-tree, 32 to 8 candidates
     - 2
     - spine leg, checks in the centre
     - 1
   * - grant stage
     - 1
     - slot issue, leg to partition
     - 1
   * - leg to partition
     - 1
     - free-index search, generation read
     - 2
   * - root pop, generation check, result register
     - 2
     - result register, leg to centre
     - 1
   * - leg to centre, spine leg east
     - 2
     - spine leg west
     - 1
   * - cookie read, SEC-DED
     - 2
     - response output register
     - 1
   * - FIFO bypass, output register
     - 2
     -
     -
   * - total, plus up to one cycle of slot alignment
     - 13 + 1 of 20
     - total, plus up to one cycle of slot alignment
     - 8 + 1 of 10

* At the partition pins, a result follows its operation after ``PART_RES_LATENCY`` (3)
  cycles, and the root bus shows the new root after at most ``PART_ROOT_LATENCY`` (6).
  Both constants are in ``tmr_pkg``.
* The response latency is published as ``RSP_LATENCY`` (planned 9).
* A popped tenant stays masked until its new root has reached the tree, about 9 cycles. One
  tenant alone therefore expires at most once per mask window, and the full rate of one
  event every other cycle needs five or more due tenants.
* The spare cycles (6 on the expiry path, 1 on the arm path) go into extra register stages
  where the floorplan needs them. The *Bus plan* records each leg's stages.
* The cookie write of an arm lands at least 3 cycles before the earliest possible expiry
  read of that handle, even when its deadline is already due.

Every step that reads a macro (the heap levels, the generation read, the cookie read with
its SEC-DED decode and the FIFO) rests on the macros' typical-only Liberty, so those counts
are estimates until flat timing confirms them.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 10 8 34

   * - macro
     - LEF size, um
     - area, um2
     - per part.
     - top
     - use
   * - ``fakeram_32x46``
     - 6.08 x 11.2
     - 68.10
     - 2
     -
     - heap level 3, one per bank
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 87.78
     - 4
     -
     - heap level 4, two side by side per bank (56 bits)
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 361.15
     - 2
     -
     - heap level 5, one per bank
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.24
     - 2
     - 1
     - heap level 6, one per bank, and the expiry FIFO
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.08
     - 1
     -
     - generations, two-port, bit-masked writes
   * - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 3,386.98
     -
     - 2
     - cookies with check bits, split on ``tenant[4]``

Each partition holds 11 macros (2,848.2 um2) and the top holds 3 (7,476.2 um2), 47 in all.
Six tenants per partition would shrink no macro.

* Single-port macros register their read data, valid the cycle after the address, and
  ``rd_out`` changes only when ``ce_in`` is high. Clock-to-output is 218 ps in the
  typical-only Liberty, which sign-off derates by 10%.
* The project's own simulation models (one per macro, named as the macro, with the LEF's
  pins) write plainly, return the old word on a read of the address being written, and hold
  ``rd_out`` while ``ce_in`` is low.
* A partition's macros have 686 signal inputs and the top's 178. Each needs about 50 ps of
  hold at every corner, so room for about five hold buffers per input is kept beside the pins.

Floorplan
=========

::

                               north edge: ahb_*
   +------+-----------+----------+-----------+---------+-------+---+-------+
   | west | P0 (R0)   | AHB regs | P1 (MY)   | SEC-DED | cookie|   |cookie |
   | cmd, |           | min-tree |           | FIFO    |   A   |gap|   B   |
   | rsp  |== spine ==| credit   |== spine ==| evt     |  (R0) |   |  (R0) | evt_*
   | regs | P2 (MX)   | grant    | P3 (R180) | regs    |       |   |       |
   +------+-----------+----------+-----------+---------+-------+---+-------+
                     south edge: clk, rst_n, scan ports

The partitions sit in the four quadrants, each mirrored so that its pin edge faces the
centre column and its pin corner faces the spine. The top owns a west strip, a centre
column, an east strip and a plain spine between the north and south partitions.

Partition outline
-----------------

The outline is sized for 52% utilization (cells, taps and macros over the core) after scan,
repair and the clock tree. With an estimated 3,400 um2 of synthesized cells, which trial
synthesis replaces:

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - item
     - um2
     - basis
   * - synthesized cells
     - 3,400
     - estimate
   * - scan, repair and the clock tree, 20% of the cells
     - 680
     - x 1.2
   * - hold buffers, five per SRAM input (686 inputs)
     - 200
     - estimate
   * - taps and end caps (about 3,000 at 0.029 um2)
     - 90
     - estimate
   * - macros
     - 2,848
     - LEF
   * - content
     - 7,218
     -
   * - core at 52%
     - 13,881
     -
   * - outline, 130 x 107 um
     - 13,910
     - 51.9%

The outline follows the synthesized area, and the die follows the outline.

Macros in the partition
-----------------------

The macro pins are on the left edge on M4, so orientation decides which side faces the
logic. In the partition's own frame (as ``u_part0`` is placed) the outer edges are north and
west, the pin edge is east and the spine is south. The macros follow the level order along
the two outer edges, flush with them, with levels 0 to 2, the handle state and the pins
toward the south-east corner.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - macros
     - orientation
     - place
   * - level 6, two 256x64
     - MY
     - stacked on the west edge from the south edge, 84.0 of the 107 um, pins facing east
   * - level 5, two 128x64
     - MY, R0
     - north edge from the north-west corner, facing each other across a pin channel
   * - level 4, two stacked pairs of 64x28
     - MY, R0
     - north edge, facing each other across a pin channel
   * - level 3, two 32x46
     - MY, R0
     - north edge, facing each other across a pin channel, the second flush with the pin edge
   * - generations, 64x64
     - R0
     - south edge, at least 14 um from the pin edge, pins facing west

The north row holds 74.86 um of macros and three channels of 18.4 um each, which fills the
130 um edge. Rows shorter than 14 um get no tap, so every channel and every gap beside a
macro that holds cells is at least 14 um wide. Narrower gaps carry a placement blockage.

The partition has 357 pins, all on the pin edge on M4 and M6. At one pin every fourth
M4 track and every third M6 track they take about 35 um of that edge, next to the spine.

Die
---

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - west to east
     - um
     - note
   * - west strip
     - 15.00
     - rows long enough for taps
   * - partition P0 or P2
     - 130.00
     -
   * - centre column
     - 30.00
     -
   * - partition P1 or P3
     - 130.00
     -
   * - east logic column
     - 22.00
     -
   * - cookie macro A
     - 20.33
     - LEF
   * - pin gap for cookie macro B
     - 3.00
     - no cells
   * - cookie macro B
     - 20.33
     - flush with the east core edge
   * - core width
     - 370.66
     -
   * - die width, with 1.08 um of margin on each side
     - 372.82
     -

The core is 2 x 107 + 10 = 224 um high, so the die is 226.16 um high, 1.65:1 against the
required 1.6:1 or so. The earlier estimate of 368 x 228 um left no pin gap for the second cookie
macro, whose pins face the back of the first. Both figures move with the partition outline,
and snapping to the site grid (0.054 x 0.27 um) adds at most one site.

* The west strip holds the command and response port registers.
* The centre column holds the command checks and issue, the tick, the min-tree, the credit
  gate, the grant stage and, at its north end, the AHB registers. The four root buses land
  in it from both sides without crossing anything.
* The east strip holds the cookie SEC-DED, the FIFO macro (against the partitions' edge,
  just north of the spine, pins toward the cookie macros) and the event port registers in
  the logic column, then the two cookie macros in R0 with their pins facing west, centred on
  the core height. ``evt_*`` leaves over them on M6. Keeping the cookie macros out of the
  centre column means no spine wire crosses a macro, whose obstruction covers M1 to M4.

Spine
-----

ASAP7's M7 is vertical, so only north-south top wires may cross a partition, and M8 and M9
carry power. All west-east traffic runs in the spine, a plain 10 um channel with no cells,
on the horizontal layers M4 (0.048 um pitch) and M6 (0.064 um pitch).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - half
     - bits
     - of 364 tracks
     - use
   * - west, 130 um
     - 103
     - 28%
     - command east (84), response west (17), ready control west (2)
   * - east, 130 um
     - 91
     - 25%
     - expiry east (31), cookie write east (45), release and ECC west (15)

The 364 tracks are 208 on M4 and 156 on M6. The *Bus plan* gives every bus with its route.

Port budgets
------------

The limits give the delay outside the block. What is left inside is the period less the
setup uncertainty (35 ps) and that delay, counted from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 16 36

   * - ports
     - clock
     - outside, ps
     - inside, ps
     - path inside
   * - ``cmd_*``, ``rsp_*``
     - ``clk``
     - 470
     - 671
     - pin and input register, or output register and pin, in the west strip
   * - ``evt_*``
     - ``clk``
     - 530
     - 611
     - output register in the east strip, then about 45 um over the cookie macros
   * - ``ahb_*``
     - ``hclk``
     - 1,000
     - 965
     - pin and the AHB registers at the north end of the centre column

``cmd_ready`` and ``evt_valid`` pass one gate after their registers (the reset gating), and
``evt_ready`` only drives the output stage's enable. Port registers stay within the
sign-off skew window around the mean arrival, so they sit in the strips next to their pins.

Power
-----

* Partitions have M1 rails with straps up to M6 and their supply pins on M6. The top has an
  M8 and M9 mesh and reaches the partitions with via stacks through M7, fed at the bump
  positions of its sign-off configuration.
* The drops of the two levels add, so the 2% static IR limit per rail is split into 1.5% at
  the top and 0.5% in the partitions. At the 0.70 V typical supply that is 10.5 mV and
  3.5 mV.
* The SRAMs have no power model. We take 1.5 mW per 256x64 or 2048x39 macro and 0.6 mW per
  smaller one, which is 8.4 mW per partition, 4.5 mW at the top and 38.1 mW in all
  (estimates).

Threshold voltages
------------------

SLVT cells may make up at most 28% of the cells at each level, and LVT is free. Flops and
clock buffers are LVT. SLVT goes first to the heap loop, then to the min-tree compare and the
port paths.

Clocking and resets
===================

* ``clk`` enters at the centre of the south edge and its trunk runs up the centre column,
  so the four partition clock pins, next to the spine, are equidistant from it. The
  partitions' insertion delay is balanced against the top's registers in flat timing.
* ``hclk`` clocks only the AHB registers and the fabric ends of the two handshakes.
* Clock gates are ``tmr_clock_gate`` instances with ``scan_en`` as test enable. The free
  bitmap is gated per tenant.
* There are no multicycle paths.

Crossings
---------

Only two kinds of signal cross between ``clk`` and ``hclk``.

* The configuration image goes to the core, and the status image comes back, each through a
  request and acknowledge handshake whose two control bits pass ``tmr_sync``. An image is
  captured in one cycle and held until its acknowledge, and a new request waits until the
  acknowledge has fallen. The data bits are bounded to one period of the receiving clock
  with the hold check removed, so they settle before the synchronized request is seen.
* Each reset passes its own ``tmr_reset_sync``.

The image being sent is not cleared by ``hresetn`` while a request is outstanding, so a
reset of either side leaves the core with the whole old image or the whole new one.

Resets
------

* ``rst_n`` and ``hresetn`` are asynchronous active-low inputs. Each passes a
  ``tmr_reset_sync`` in the top (asynchronous assertion, release after two flops). The
  synchronized core reset goes to the four partitions' ``rst_n`` pins through at most two
  register stages, and the partitions use it synchronously.
* Every flop has a synchronous reset or none. Only the reset synchronizers' own flops are
  asynchronous, and they stay out of the scan chains because no ASAP7 scan flop has an
  asynchronous reset.
* The AHB address-phase registers have no reset. They sample every ``hclk`` cycle, and the
  master drives IDLE in reset, so a transfer in the first cycle after reset is captured and
  completed once the registers are out of reset.
* ``cmd_ready``, ``evt_valid`` and ``ahb_hreadyout`` are gated by their domain's
  synchronized reset, which asserts without a clock edge, so no port completes a transfer
  at the edge that clears the logic behind it.
* ``scan_mode`` only selects, inside ``tmr_reset_sync``, the raw reset pin in place of the
  synchronized one, so that ATPG controls reset. It has no other use.

The minimum reset lengths (16 cycles of each domain's own clock) are given in the
*CLOVERDALE-TMR interface*, section Resets. They cover the two synchronizer flops, the two
distribution stages and one edge at every synchronously reset flop, about 5 cycles, with
room to spare. The 256-cycle clearing of the partition memories comes after the release and
is not part of the reset length.

Test
----

There are 20 scan chains at the top ports. ``scan_in[4p+3:4p]`` and the matching
``scan_out`` bits are the four chains of partition p, and ``[19:16]`` are the top's own.
Shift runs at 100 MHz. Scan flops are swapped in after floorplan and stitched by location
after global placement. ASAP7's scan flop has only QN, so chains invert along their length.

Bus plan outline
================

Every long bus is registered at both ends, and each leg between registers is one cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - bus
     - bits
     - legs
   * - command
     - 84
     - west strip to centre column, one stage
   * - operation, per partition
     - 57
     - centre column to partition pins, one stage
   * - root, per partition
     - 242
     - partition flops to the root registers, one stage
   * - result, per partition
     - 46
     - partition flops to the centre column, one stage
   * - response
     - 17
     - centre column to west strip, one stage
   * - expiry
     - 31
     - centre column to east strip, one stage
   * - cookie write
     - 45
     - centre column to east strip, one stage
   * - release and ECC
     - 15
     - east strip to centre column, one stage

The *Bus plan* gives each bus's route, layers, feedthroughs and worst flat slack.
