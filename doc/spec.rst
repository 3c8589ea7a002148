=============================
CLOVERDALE-TMR specification
=============================

CLOVERDALE-TMR is the timer queue of the DPU. It keeps one deadline heap of 127 timers for
each tenant. Arm and cancel commands come from the work-queue engine on the west edge, and
expiry events go to the completion engine on the east edge. Configuration is AHB-Lite on the
fabric clock, on the north edge. The target is ASAP7 at 850 MHz (1.176 ns) at SS, 0.63 V,
100 C, with hold also checked at FF.

Four identical partitions (``tmr_part``) each serve ``TENANTS_PER_PART`` tenants with a
pipelined seven-level binary heap, one stage per level. The top (``tmr_top``) holds the
command intake, the tick, a min-tree over the tenant roots, a weighted credit gate, the grant
stage, the cookie table and the expiry FIFO. The block accepts one command and emits one
event every other cycle.

What is seen at the ports and registers, including every rule that a testbench checks, is
given in the *CLOVERDALE-TMR interface*. This document covers the inside: units, pipeline,
memories, floorplan, clocking and the main budgets.

Tenant count
============

``TENANTS_PER_PART`` is 6, so 24 tenants exist. The requirements allow 6 to 8 and ask for the
count that comes nearest to about 24,000 cells a partition. At first synthesis eight tenants
gave 37,974 cells and six gave 32,188, because the free bitmap and the flop levels scale with
the count while no macro shrinks (run record *First synthesis of the partition*).

The global tenant number keeps its ``{partition[1:0], local[2:0]}`` form. Local tenants 6 and
7 of every partition do not exist, and commands to them are refused with reason 2. The root
bus slots of those tenants read as empty at the top.

The partition is placed four times and holds 11 macros. The top holds 3, so the block holds
47. The cell counts of the built levels stand beside the plan's in the README's Size table.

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

* ``tmr_cmd_intake`` (west strip and centre column). The west input register takes a command
  at the port. The centre register and the check register follow in the centre column, where
  the opcode, tenant and deadline checks are made and the command is issued into its slot.
  Refusals made there wait in a five-stage delay line, so that they meet the partition
  results in command order at the response register in the west strip.
* ``tmr_tick``. Prescaler and 28-bit tick counter. The tick decision is made a cycle ahead and
  registered, because every key starts from the next tick value.
* ``tmr_min_tree`` (centre column). A saturating key per tenant, the eligibility mask and a
  two-stage search that hands the grant stage the best and the runner-up of each partition
  (eight candidates). The tree takes longer than a slot, so it can't hand over one winner.
* ``tmr_credit_gate``. An 8-bit weight and an 8-bit credit counter per tenant. A registered
  grant takes a credit and a void pop returns it. The credit flag is registered, so that the
  mask and the grant stage start from flops.
* ``tmr_pop_sched``. The grant stage picks at most one pop per slot from the eight candidates
  and runs the aging rule (see Pops, purges and releases).
* ``tmr_cookie_table`` (east strip). Two 2048x39 macros indexed by ``{tenant, index}`` and
  split on ``tenant[4]``, with Hsiao (39,32) SEC-DED. Writes and reads arrive in the same
  cycle phase, so a write passes two registers in the east strip and meets the macros in the
  cycle between two reads.
* ``tmr_expiry_fifo`` (east strip). One 256x64 single-port macro, a bypass when it is empty
  and a two-entry output stage at the east edge. Entries arrive at most every other cycle, so
  a read always finds a free cycle between two writes.
* ``tmr_ahb_regs`` (``hclk``, north end of the centre column). The AHB-Lite slave, the
  registers, the status counters and both ends of the image handshakes.
* Wrappers, one module each: ``tmr_sync`` (two flops, parameter ``WIDTH``),
  ``tmr_reset_sync``, ``tmr_clock_gate`` (the kit's ``ICGx1_ASAP7_75t_R``, test enable on
  ``scan_en``), ``tmr_sram_32x46``, ``tmr_sram_64x56`` (two 64x28 side by side),
  ``tmr_sram_128x64``, ``tmr_sram_256x64``, ``tmr_sram_2048x39`` and ``tmr_rf_64x64``.

Keys and due timers
-------------------

A plain 28-bit ``root - now`` wraps to "not due" once a root has waited 2^27 ticks (a tenant
without credit, or ``evt_ready`` held low), and a new root behind it has no history of its
own. Each tenant therefore has a 29-bit signed key that follows ``root - now`` and saturates
at -2^28. The root is due when the key is 0 or less.

The min-tree keeps no copy of the roots. Each cycle it rebuilds the key from the 28-bit
difference of the root bus and the next tick value, one subtractor per tenant, under these
rules:

* When the root appears after ``root_held`` was low, the key is that difference, sign-extended.
* A key below -2^27 keeps its top bit set, so an old root never reads as a future one.
* A negative key whose new difference lies between 3 x 2^25 and 2^27 has wrapped past
  -2^27, and it too keeps its top bit. No root lies more than 2^26 ticks ahead, so a real
  future root never looks like this.
* A key at -2^28 stays there, even when the root changes under it. That root is still due.

This gives the same key as the incremental rule of review case C2 (set when a root appears,
moved by the signed change of the root, counted down each tick), as long as the partition
keeps its roots within the window rules. The key unit proof (``make checks-key-unit``) shows
it by k-induction against an unbounded ``root - now``, over every start value of the tick
counter. The stalls it covers last up to 2^28 ticks, far beyond any bench run.

Successors lie within 2^27 ticks of their root, so the successor of a saturated root stays
due. The intake's root-window check uses the same key and refuses an arm when ``root_held``
is set and ``signed(rel_clamped - key) >= 2^27``.

A tenant is eligible when ``root_live`` is set, its key is due, it has credit (or its weight
is 0), and it is not masked by a pop in flight. Arms and cancels never mask a tenant, because
an arm can only move the root earlier and a cancel of the root clears ``root_live``.

Grant stage
-----------

* Each partition offers its best candidate, or its runner-up when the best is excluded. A
  candidate is excluded while its tenant has a pop in flight or has no credit.
* A partition is passed over in the slot whose command uses it, and while its purge is
  blocking pops (see below).
* The earliest key of the four offers wins, the lower partition on equal keys. A grant also
  needs a FIFO place. Reservations count grants still in flight, and they are returned when
  the event leaves the east edge or when the pop is void.
* The granted deadline is rebuilt as the tick value when the keys were formed plus the key,
  which equals the root that the key was formed from. A key held at the -2^28 floor no longer
  tells the root, so the deadline is read from the root bus instead. That root has not moved,
  or it is a later root that is due as well.
* A granted tenant is held out of the grant stage for ``PART_ROOT_LATENCY + 3`` = 7 cycles
  after its grant is registered, first through the tree's mask and then by exclusion. It can
  be granted again 8 cycles after its grant, when its new root has reached the candidates.

Pops, purges and releases
-------------------------

* A pop carries the granted root deadline. The partition expires its root only if that root
  is live and not later than the granted deadline. A pop that meets a tombstone drops it and
  reports code 7 (``RES_TOMB_DROP``). A pop that meets a later root or an empty heap changes
  nothing and reports POP_VOID. In both cases the top returns the pop's credit and FIFO
  reservation, so a pop that meets a root changed after the grant never expires a timer
  early.
* A cancel that hits the root marks it stale at once, so ``root_live`` falls and the tenant
  leaves the tree without a grant.
* A stale root is purged by the partition in a slot with no operation, and ``purge_req``
  tells the top that one waits. A purge reports code 7 with the dropped entry in its idle
  slot's result cycle. The top tells the result of a pop from that of a purge by its own
  record of the pops it sent, and it counts every code 7 in ``TOMBSTONES``.
* Aging, per partition, in ``tmr_pop_sched``. The rule and its bounds are those of the
  interface, section Rate and order. ``held_age`` counts the slots in a row that carry a
  command to the partition while its ``purge_req`` is high. Over the slots in a row that carry
  one while its pick is first among the eligible picks of all partitions, ``starve_age``
  counts those in which no pop is granted and ``defer_age`` counts all of them. ``bubble``
  rises when ``held_age`` or ``starve_age`` reaches ``PURGE_WAIT`` - 1 or ``defer_age``
  reaches ``DEFER_WAIT`` - 1 (16 - 1, a local parameter of ``tmr_pop_sched``). The command
  intake turns it into an empty slot two slots later, and ``guard`` keeps a second request
  back until that slot has passed.
  ``purge_age`` counts the slots in a row with a command or a pop while the purge waits, and
  from ``PURGE_WAIT`` on it keeps the partition out of the pick. ``pop_turn`` is set when an
  idle slot goes to the purge while the partition has an eligible candidate, lifts that block
  for the partition's next grant, and clears with it. ``tmr_part_ctrl`` picks the purge of the next slot in
  the second cycle of each slot, round robin from ``purge_above_q`` (the tenants above the
  last one purged). That register is loaded at the end of a purge slot, so the choice made
  during a purge still counts from the purge before it, and the tenant being purged is passed
  over for the next slot.
* The bounds follow from these counts. While a partition's purge is held back, or its first
  candidate with no pop granted, at most four slots in a row carry commands, so every fifth
  slot is empty. A waiting purge gives at most one empty
  slot to a pop before its own, so it runs within 10 slots, and a first candidate likewise
  waits at most one empty slot for a purge. While other partitions' pops pass a first
  candidate, up to 16 slots in a row carry commands, so it waits at most two runs of 17 slots.
  Round robin over six tenants takes a given stale root within six purges.
* The index of an expired timer is freed only when its event is accepted at the east edge.
  The release passes a register in the east strip, two spine registers and the op
  registers of the centre column, so it reaches the partition's ``rel_*`` pins four cycles
  after the event is taken. A handle therefore never
  repeats while its first event waits in the FIFO.

Units of the partition
======================

* ``tmr_part_ctrl``. Operation and release input registers, the first-cycle decision of each
  slot, the purge choice, the result and root registers, and the clearing of levels 3 to 6 and
  of the generation macro after reset (256 cycles, set by the largest bank), with
  ``init_done`` low meanwhile.
* ``tmr_heap_stage``, one per level, 0 to 6. Stage k owns level k. In the first cycle of its
  slot it reads both children of its node at level k+1 from the left and right banks (one
  address, since siblings share it). In the second cycle it compares the parent or carried
  entry with both children, selects one of three, updates the occupancy count, writes level
  k and passes the operation on to stage k+1.
* ``tmr_handle_state``. Two bitmaps in flops per tenant, free and live, of 127 bits each and
  clock-gated per tenant. A leading-zero tree finds the lowest free index (as in the forum
  thread "RTL Hardware design issue: Count Leading Zeros CLZ" among the reference
  documents). The 64x64 two-port macro holds a 4-bit generation for each of the 1,024 handle
  slots, 16 to a word, written under the bit mask. Index 127 has no bits and reads as taken
  and not live.

Heap entry
----------

An entry is 46 bits: deadline 28, index 7, generation 4 and a 7-bit count of the occupied
nodes of its subtree. A cleared word therefore counts no occupied node, and the clearing
after reset leaves every heap empty. Holes always sink to the leaves, so a node is empty
exactly when its count is zero. Levels 0 to 2 are flops (42 entries at six tenants), and
levels 3 to 6 are macros (see Memories).

Handle state and stale roots
----------------------------

* An arm takes the lowest free index and sets its live bit. A cancel that hits clears the
  live bit and leaves the index held, so its heap entry is a tombstone until a pop or a purge
  drops it and frees the index. An expiry clears the live bit and holds the index until the
  release frees it.
* A cancel hits only when the index's live bit is set and the generation matches. A free
  index, a tombstone, an expired timer whose event is undelivered, index 127 and a wrong
  generation are all refused.
* ``root_live`` is the live bit of the root entry's index, so a stale root shows at once
  without a read of the generation macro.
* Generations are read in a slot's first cycle and written in its second, so consecutive
  slots are ordered by the macro itself. A cancel hit and an expiry each increment the
  generation once, and a drop of a tombstone writes nothing. Each use of an index therefore
  costs exactly one generation, and a handle repeats after 16 uses of its index. A core reset
  clears every generation, which voids every earlier handle.

Purge choice
------------

An idle slot purges the lowest-numbered tenant of the partition with a stale root. The choice
is made in the second cycle of the slot before, so it accounts for that slot's own changes
(an arm that replaces a stale root, a cancel that hits the root). It never takes a tenant that
was popped, even by a void pop, or purged in the previous slot. Two removals of one tenant in
consecutive slots are only allowed as a purge followed by a pop, which keeps the forward
decisions of the heap stages one level deep.

Heap forward loop
-----------------

The operation one slot behind reads level k+1 before stage k+1's write to it lands, so that
write is forwarded. Done naively, the loop holds two compare-selects after the SRAM read.
Stage k therefore compares its sibling entry against both candidates of stage k+1 in
parallel, and stage k+1's decision then picks among the results. One comparator stays in the
loop, and it is built as a tree of less-than and equal terms, five AO21 levels deep, rather
than a 27-bit borrow chain. Every select that depends only on the node, the carried timer
and the operation below is a flop by the second cycle.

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
   * - stage k decision, entry select, occupancy update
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
applies, so the whole table is an estimate. On the routed partition this loop holds the worst
setup path (section Measured results), and that figure rests on the same Liberty.

Pipeline and latency
====================

Slots are two cycles long. Per slot the block issues at most one command and one pop, to
different partitions. ``cmd_ready`` is high only every other cycle, in phase with the slots,
so an accepted command reaches the check register in the first cycle of a slot. Command
responses return at a fixed latency that is the same for every partition and every refusal,
so they come back in command order.

.. list-table:: Latency constants in ``tmr_pkg``
   :header-rows: 1
   :widths: 30 10 60

   * - constant
     - value
     - meaning
   * - ``PART_RES_LATENCY``
     - 3
     - operation at the partition pins to its result at the pins
   * - ``PART_ROOT_LATENCY``
     - 4
     - operation at the pins to the root bus showing its effect, ``root_live`` settled
   * - ``RSP_LATENCY``
     - 9
     - command accepted to ``rsp_valid``, ``PART_RES_LATENCY + 6``
   * - ``PURGE_WAIT``
     - 4
     - slots of hold-back before the aging rule acts

Arm path
--------

Cycle A is the cycle in which the command is accepted (``cmd_valid`` and ``cmd_ready`` high).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - step
   * - A + 1
     - west input register
   * - A + 2
     - centre register. Opcode, tenant and far-window checks against ``now`` of this cycle
   * - A + 3
     - check register. Root-window check, refusal decision, op registers loaded
   * - A + 4
     - operation at the partition pins
   * - A + 7
     - partition result at the pins
   * - A + 8
     - centre result register. Refusals of the top join here through the five-stage delay line
   * - A + 9
     - response register in the west strip, ``rsp_valid``

The cookie write leaves the centre result register in A + 8, passes two registers in the east
strip and is written into its macro at the end of A + 10. The earliest expiry read of that
handle, for an arm whose deadline is already due into an empty tenant, addresses the macro in
A + 17, so the write leads it by six cycles.

Expiry path
-----------

Cycle t0 is the first cycle in which the tick counter equals the deadline. The grant stage
works only in the first cycle of a slot, so every step from the grant on comes one cycle
later when t0 + 2 is a second cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - step
   * - t0
     - key reaches 0, eligibility, first tree stage
   * - t0 + 1
     - best and runner-up of each partition
   * - t0 + 2 (or 3)
     - grant
   * - t0 + 3 (or 4)
     - pop at the partition pins
   * - t0 + 6 (or 7)
     - result at the pins
   * - t0 + 7 (or 8)
     - centre result register
   * - t0 + 8 (or 9)
     - cookie macro address
   * - t0 + 9 (or 10)
     - SEC-DED decode, event register
   * - t0 + 10 (or 11)
     - FIFO bypass into the head register
   * - t0 + 11 (or 12)
     - ``evt_valid``

The arm path thus takes 9 of its 10 cycles and the expiry path 11 or 12 of its 20. The spare
cycles go into extra register stages where the floorplan needs them, and the *Bus plan*
records each leg's stages.

Measured latency and rate
-------------------------

The bench measures the bounds in the ``latency`` run and the rate in the ``workload`` run
(see Verification), on the RTL and on the final netlists of both levels. The latency run
covers every tenant in both slot phases, arms whose deadline is already due and live timers
behind one to three cancelled ones. A popped tenant can be granted again only
after 8 cycles, so the full rate of one event every other cycle needs five or more due
tenants spread over at least two partitions. The workload run keeps eight due tenants, two in
each partition, while the intake takes a command every other cycle. The measured figures are
in the README's table of targets and results.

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
The banks are addressed by ``{local tenant, node}``, so at six tenants a quarter of every
heap bank and of the generation macro is never used, and no macro shrinks.

* Single-port macros register their read data, valid the cycle after the address, and
  ``rd_out`` changes only when ``ce_in`` is high. Clock-to-output is 218 ps in the
  typical-only Liberty, which sign-off derates by 10%.
* The project's own simulation models (one per macro, named as the macro, with the LEF's
  pins) write plainly, return the old word on a read of the address being written, and hold
  ``rd_out`` while ``ce_in`` is low.
* Levels 1 and 2 register their read data like a macro, so every level has the same timing.
* A partition's macros have 686 signal inputs and the top's 178. Each needs about 50 ps of
  hold at every corner, so room for about five hold buffers per input is kept beside the
  pins.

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
column, an east strip and a spine between the north and south partitions, which holds only a
band of repeater rows in its middle.

Partition outline
-----------------

The outline is sized for 52% utilization (cells, taps and macros over the core) after scan,
repair and the clock tree. The six-tenant netlist that the outline was sized from holds
3,918 um2 of cells, of which 402 um2 are ABC fanout buffers. The floorplan stage removes those
buffers and placement rebuilds the trees it needs, so the rule starts from the 3,517 um2
without them. Counting them as well left the first six-tenant outline at 46.0% (run
``tmr_part_place_outline_135``, record *Partition placement at six tenants*).

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - item
     - um2
     - basis
   * - synthesized cells without ABC fanout buffers
     - 3,517
     - synthesis
   * - scan, repair and the clock tree, 20% of the cells
     - 703
     - x 1.2
   * - hold buffers, five per SRAM input (686 inputs)
     - 200
     - estimate
   * - taps and end caps
     - 95
     - estimate
   * - macros
     - 2,848
     - LEF
   * - content
     - 7,363
     -
   * - core at 52%
     - 14,160
     -
   * - core, 131.328 x 108.000 um
     - 14,183
     - 51.9%

The aspect ratio of the first estimate (1.22) is kept. The core sits two rows and eight sites
inside the die, so the outer rails keep their width and their vias, and the die is 132.192 x
109.104 um. The die height is rounded up to a whole number of M4 pitches (2,273 x 48 nm), so
that a copy mirrored about the x axis still has every M4 pin on the top's track grid.

The floorplan check allows 4 points below 52% after detailed placement, before the clock tree
and hold repair add their cells, and the utilization check holds the final partition to 52%
within 2 points.

Macros in the partition
-----------------------

The macro pins are on one side on M4, so orientation decides which side faces the logic. In
the partition's own frame (as ``u_part0`` is placed) the outer edges are north and west, the
pin edge is east and the spine is south. The macros follow the level order along the two
outer edges, flush with them, with levels 0 to 2, the handle state and the pins toward the
south-east corner.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - macros
     - orientation
     - place
   * - level 6, two 256x64
     - MY
     - stacked on the west edge from the south edge, 84.0 of the 108 um, pins facing east
   * - level 5, two 128x64
     - MY, R0
     - north edge from the north-west corner, facing each other across a channel
   * - level 4, two stacked pairs of 64x28
     - MY, R0
     - north edge, facing each other across a channel
   * - level 3, two 32x46
     - MY, R0
     - north edge, facing each other across a channel, the second flush with the pin edge
   * - generations, 64x64
     - R0
     - south edge, 16 um in from the pin edge, pins facing west

The north row holds 74.86 um of macros and three channels of 18.576 um, each holding its
level's stage. Rows shorter than 14 um get no tap, so every gap beside a macro that holds
cells is at least 14 um wide. A strip 5 um wide along each macro's pin side, beyond its 2 um
halo, is held to 40% density for the hold buffers and is removed after global placement.

Partition pins
--------------

The partition has 297 signal pins, all on M4 on the east edge next to the south-east
corner, on every second track (96 nm), from 2.03 um above the die's south edge. They take
about 28.5 um of that edge, and each bus keeps its bit order up the edge. The plan put them
on M4 and M6, but a copy mirrored about the x axis can't have both layers on track (run
record *First placement of the top*), so one horizontal layer is used. When the partition's
views are built, a check queries every signal pin of R0, MY, MX and R180 copies of the
abstract and fails on any pin off the top's M4 grid.

The flow leaves the clock port without a driving cell, because the timing views would
otherwise count that driver into every arc. Sign-off drives it like every other input.

Die
---

The floorplan script of the top finds the partition abstract and the macros by query and
derives the die from them:

* width: west strip, two partitions, centre column, east logic column, the two cookie macros
  and the 3 um pin gap between them, plus 1.08 um of margin on each side,
* height: two partitions and the 10 um spine, plus the same margin.

Each strip is as wide as its own synthesized cells need, after ABC's fanout buffers are
removed, grown by a fifth for scan, repair and the clock tree and placed at 60% of its rows,
plus a 1 um halo on each side that faces a macro. 60% is the partition placer's own target,
and the centre column can't go higher, because the 1,188 signal pins of the four partitions
and the key bus meet there. A 30 um centre column, as first planned, needed about 5,400 um2
of cells in 7,400 um2 of rows, and global placement reverted near 25% overflow (run
``tmr_top_place_first``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - west to east
     - um
     - basis
   * - west strip
     - 7.560
     - 40 um2 of port registers need under 1 um, so the 7.56 um minimum holds, which leaves
       room on M2 to M6 for the 114 west port nets and their buffers
   * - partition P0 or P2
     - 132.192
     - abstract
   * - centre column
     - 45.036
     - 4,909 um2 x 1.2 / (0.60 x 228.42 um) + 2 x 1.0
   * - partition P1 or P3
     - 132.192
     - abstract
   * - east logic column
     - 18.738
     - the FIFO macro with its halos, wider than its 253 um2 of cells need
   * - cookie macros and the pin gap between them
     - 43.66
     - LEF, 3 um gap
   * - core, after snapping to the site grid
     - 379.40
     -
   * - die
     - 381.56
     - 1.08 um margin each side

The core is 228.42 um high (two partitions and the spine, snapped to rows), so the die is
381.56 x 230.58 um, 1.65:1 against the required 1.6:1 or so, and the spine is 9.96 um after
placement on the M4 grid (record *Top placement on sized strips*).

* The west strip holds the command and response port registers.
* The centre column holds the command checks and issue, the tick, the min-tree, the credit
  gate, the grant stage and, at its north end, the AHB registers. The four root buses land in
  it from both sides without crossing anything, and the 928-bit key bus from the min-tree to
  the command checks stays inside it.
* The east strip holds the cookie SEC-DED, the FIFO macro and the event port registers in
  the logic column, then the two cookie macros in R0 with their pins facing west, centred on
  the core height. ``evt_*`` leaves over them on M6. Keeping the cookie macros out of the
  centre column means no spine wire crosses a macro, whose obstruction covers M1 to M4.
* The FIFO macro stands at the north end of the logic column, against the partitions' outer
  edge and flush with the north core edge, mirrored so that its pins face the cookie macros.
  Beside the spine it stood between the spine's east end and the event pins, and pushed
  their port buffers and the FIFO's own control 60 to 80 um away (run
  ``tmr_top_place_fifo_spine``).
* In global placement the east strip is an exclusive fence for the cookie table and the
  FIFO, so that the density force can't push the centre's cells across P1 into it. The fence
  is removed before repair and legalization.

Spine
-----

ASAP7's M7 is vertical, so only north-south top wires may cross a partition, and M8 and M9
carry power. All west-east traffic runs in the spine, a 10 um channel, on the horizontal
layers M4 (0.048 um pitch) and M6 (0.064 um pitch). The 364 tracks are 208 on M4 and 156 on
M6. Four rows in the middle of the spine (1.08 um, over 4 um from either partition row) hold
taps and repeaters only: a leg that crosses a spine segment gets a BUFx12f halfway along it,
since a 132 um leg from one BUFx12f read up to 381 ps of slew at SS against 320 ps. The
spine's placement blockages keep every other cell out, and the global route stage lifts them
before it places the repeaters.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 44

   * - half
     - bits
     - of 364 tracks
     - use
   * - west
     - 103
     - 28%
     - command east (84), response west (17), ready control west (2)
   * - east
     - 101
     - 28%
     - expiry east (31), cookie write east (45), release west (13), ECC and FIFO status
       west (11), event taken west (1)

The *Bus plan* gives every bus with its route.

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

``cmd_ready`` and ``evt_valid`` pass one gate after their registers (the reset gating).
``evt_ready`` drives the output stage and the release register in the east strip. The FIFO
reservation count in the centre column, 150 um away, frees a place on the registered release
strobe instead, so that crossing has a cycle of its own (design review I6). Port registers
stay within the sign-off skew window around the mean arrival, so they sit in the strips next
to their pins.

Each partition pin faces a register of the centre column through one leg. On the operation
and release inputs the partition's budget splits the period evenly: 588 ps outside and
588 ps inside. ``rst_n`` comes from the top's reset register beside the partitions' pin
corners, and inside the partition it reaches about 2,000 synchronous reset gates and the
clock-gate enables through a buffer tree of up to 450 ps at SS, so the top takes 440 ps and
the partition 701 ps (design review I18). The root bus (``root_*``, ``init_done``,
``purge_req``) and the result outputs (``res_*``) leave registers through at most two gates,
about 220 ps at SS from the mean clock arrival, and run over the top's longest legs to the
min tree and the result registers, which need more than 588 ps (design review I15). On those
outputs the top takes 820 ps and the partition the other 321 ps, and the partition holds its
outputs 20 ps past the hold time, so the top's hold share may fall to -20 ps.

Power
-----

Partitions have M1 and M2 rails with M5 and M6 straps, and their M6 straps are their supply
pins. The top has rails and M5, M6 and M7 straps in its strips, M8 and M9 meshes over the
whole die, and M7 straps of its own over each partition, which reach every M6 pin through a
via stack at each crossing. Each rail has a bump every 43.2 um both ways. Both rails share
the bump rows, and along a row VDD and VSS bumps alternate every 21.6 um. A bump is a 16 um
pad joined to the M9 straps of its own rail under it. ``make power-sources`` writes the feed
points of both sign-off runs from the top's grid database.

.. list-table:: Supply grid, each rail
   :header-rows: 1
   :widths: 24 14 16 14 32

   * - level
     - layer
     - width, um
     - pitch, um
     - use
   * - partition
     - M1, M2
     - 0.018
     - 0.54
     - rails
   * - partition
     - M5
     - 0.408
     - 2.7
     - straps, over the SRAMs' M4 bars
   * - partition
     - M6
     - 0.544
     - 2.7
     - straps and supply pins
   * - top, strips
     - M5, M6
     - 0.12, 0.288
     - 5.4
     - straps
   * - top, strips
     - M7
     - 0.544
     - 21.6
     - straps
   * - top, partitions
     - M7
     - 0.544
     - 5.4
     - straps to the M6 pins
   * - top
     - M8, M9
     - 1.6
     - 5.4
     - mesh

M8 and M9 carry no signals. Their straps take 59% of each layer, with the 1.0 um spacing
that wide metal needs there. The M7 pairs over a partition block about 30% of its M7
tracks, which leaves 70% to signals, and no top wire is planned to cross a partition (*Bus
plan*).

The drops of the two levels add, so the 2% static IR limit per rail is split into 1.5% at the
top and 0.5% in the partitions. At the 0.70 V typical supply that is 10.5 mV and 3.5 mV.

The kit's SRAM views carry only a generic internal power table, so sign-off adds 1.5 mW per
256x64 or 2048x39 macro and 0.6 mW per smaller one. A small SRAM then draws 3.0 mW (4.3 mA)
on the workload. A partition draws most of its power in its 11 macros. At its measured power
(section Measured results) that is 4.1 uA/um2 on average, or 7.6 mA for each bump's 43.2 um
square (estimates).

Drop budget
^^^^^^^^^^^

The budget follows one rail from a bump to an SRAM in a partition. Resistances are those
that sign-off uses: 0.38 ohm a square on M6, 0.401 on M7 to M9, and 11.8, 8.2, 8.2 and
6.3 ohm a cut for V4 and V5, V6, V7 and V8.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - segment
     - resistance
     - budget, mV
   * - M9 and M8 mesh, from a bump to the farthest crossing
     - 0.25 ohm/um a strap, 1.35 ohm a square as a mesh
     - 6.0
   * - V8 and V7 stacks at an M8 crossing
     - 0.032 ohm (196 cuts), 0.056 ohm (147 cuts)
     - 0.5
   * - M7 strap between two M8 straps, 5.4 um
     - 0.74 ohm/um
     - 1.5
   * - V6 stack onto a partition's M6 pin
     - 0.59 ohm (14 cuts)
     - 1.0
   * - reserve for the load map of the rebuilt top
     -
     - 1.5
   * - top
     -
     - 10.5
   * - M6 strap from the nearest stack, at most 2.7 um
     - 0.70 ohm/um
     - 1.0
   * - V5 and the M5 strap down to an SRAM's bars
     - 11.8 ohm a cut, 1.13 ohm/um
     - 1.0
   * - V4 into the SRAM's M4 bars
     - 11.8 ohm a cut
     - 1.0
   * - rails and their stacks to M5, for cells
     -
     - 0.5
   * - partition
     -
     - 3.5

Over a partition, with the mean load, a resistor model of the mesh drops 2.4 mV on VDD and
4.0 mV on VSS, whose bump columns stop 38.6 um short of the east and west edges. An SRAM
draws its 4.3 mA through two or three M7 straps and six to nine V6 stacks, for about 0.6 mV
in M7 and 0.4 mV in the stacks. The drops that sign-off solves on the routed levels are in
the README's table of targets and results, and their sum in section Measured results.

Threshold voltages
------------------

SLVT cells may make up at most 28% of the cells at each level, and LVT is free. SLVT goes
first to the heap loop, then to the min-tree compare and the port paths. ``make
checks-slvt-share`` measures each level and the whole block from the final databases.

Clocking and resets
===================

* ``clk`` enters at the centre of the south edge and its trunk runs up the centre column,
  so the four partition clock pins, next to the spine, are equidistant from it. The
  partitions' insertion delay is balanced against the top's registers in flat timing.
* ``hclk`` clocks only the AHB registers and the fabric ends of the two handshakes.
* Clock gates are ``tmr_clock_gate`` instances with ``scan_en`` as test enable. The bitmaps
  are gated per tenant, the flop levels per word, and the partition's operation, decision
  and result registers per slot phase.
* The only multicycle path is in the flow's constraints: ``scan_en`` changes only between
  shift and capture, under the 10 ns tester clock, so its paths get eight core cycles (seven
  for hold). Sign-off reads the same files with ``scan_en`` held low by case analysis
  instead.

Crossings
---------

Only two kinds of signal cross between ``clk`` and ``hclk``.

* The configuration image goes to the core, and the status image comes back, each through a
  request and acknowledge handshake whose two control bits pass ``tmr_sync``. An image is
  captured in one cycle and held until its acknowledge, and a new request waits until the
  acknowledge has fallen. The data bits are bounded to one period of the receiving clock
  with the hold check removed, so they settle before the synchronized request is seen.
* Each reset passes its own ``tmr_reset_sync``.

The image register has no reset and changes only when a new request starts, so a reset of
either side leaves the core with the whole old image or the whole new one.

Resets
------

* ``rst_n`` and ``hresetn`` are asynchronous active-low inputs. ``rst_n`` passes
  ``u_core_reset``, a ``tmr_reset_sync`` that asserts at once and releases after two flops.
  Its output clears the partitions' reset register (``part_rst_n``) asynchronously, so the
  partitions are in reset at the first ``clk`` edge after ``rst_n`` falls, and the register
  is released one cycle after the synchronizer.
* The same output passes ``u_port_reset``, a ``tmr_reset_sync`` whose two flops assert and
  release at ``clk`` edges. It gates ``cmd_ready`` and ``evt_valid`` after their registers,
  so both fall just after the second ``clk`` edge after ``rst_n`` falls and change only in
  step with ``clk``. The top logic's reset register (``core_rst_n``) takes it one cycle later
  and drives the top's reset tree, so the registers behind the ports are cleared at the fourth
  edge, after the ports have fallen. The top logic leaves reset two cycles after the
  partitions.
* ``hresetn`` passes ``u_fabric_reset``, a ``tmr_reset_sync`` with clocked assertion. Its
  output drives ``ahb_hreadyout`` and the synchronous reset of the AHB registers, so
  ``ahb_hreadyout`` falls just after the second ``hclk`` edge after the pin falls and the
  registers are cleared one edge later. Because that output stays high for two edges after
  the pin falls, the raw pin also gates the data-phase write, so a write cut by the reset does
  not land.
* Every other flop has a synchronous reset or none. The flops of ``u_core_reset`` and
  ``part_rst_n`` are the only asynchronous flops, and they stay out of the scan chains
  because no ASAP7 scan flop has an asynchronous reset.
* ``rst_n`` is the one partition input without a boundary register. Its tree and its share
  of the cycle are derived under Port budgets. A boundary register, duplicated as the fanout
  needs, would give that tree a whole cycle.
* The AHB address-phase registers have no reset. They sample every ``hclk`` cycle, and the
  master drives IDLE in reset, so a transfer in the first cycle after reset is captured and
  completed once the registers are out of reset. A capture left from before the reset is
  cleared by the raw ``hresetn`` pin, read synchronously, because ``ahb_hready`` may be this
  block's own ``ahb_hreadyout``, which stays low through reset.
* ``rsp_valid`` is not gated. It may carry responses to commands taken before the reset until
  the top logic is cleared.
* ``scan_mode`` only selects, inside ``tmr_reset_sync``, the raw reset pin in place of the
  synchronized one, so that ATPG controls reset. It has no other use.

The minimum reset lengths (16 cycles of each domain's own clock) are given in the
*CLOVERDALE-TMR interface*, section Resets. They cover the four synchronizer flops of the
port reset path, the top's reset register and one edge at every synchronously reset flop,
about 6 cycles, with room to spare. The heap pass-down registers have no reset, because during reset every cycle counts
as a slot end and the cleared valid drains them. The 256-cycle clearing of the partition
memories comes after the release and is not part of the reset length.

After ``rst_n`` rises, ``cmd_ready`` is first sampled high 261 ``clk`` edges after the first
edge that sees ``rst_n`` high (two synchronizer flops, the reset stage, 256 cycles of
clearing, the registered ``init_done`` of the four partitions and the ready register). With
``scan_mode`` high the synchronizer is bypassed and the count is 259. Until then
``rsp_valid`` and ``evt_valid`` stay low.

Test
----

There are 20 scan chains at the top ports. ``scan_in[4p+3:4p]`` and the matching
``scan_out`` bits are the four chains of partition p, and ``[19:16]`` are the top's own. Shift
runs at 100 MHz. Scan flops are swapped in after floorplan and stitched by location after
global placement. ASAP7's scan flop has only QN, so chains invert along their length. The
top's asynchronous flops (the core reset synchronizer's two flops and the partitions' reset
register) stay out of its chains. The order of the top's chains by clock, and its one lockup latch, are given in the
*Integration notes*, section Scan and test mode.

Verification
============

The top-level testbench checks every response and event against a reference model written
from the *CLOVERDALE-TMR interface*. In every run a monitor fails any change of ``cmd_ready``,
``evt_valid``, ``rsp_valid`` or their data away from a rising ``clk`` edge, and of
``ahb_hreadyout`` or ``ahb_hrdata`` away from a rising ``hclk`` edge, unless ``scan_mode`` is
high. Its sign-off runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``+test=workload``
     - eight due tenants drain while commands stream at full rate,
       ``FIGURE cycles_per_command`` and ``FIGURE cycles_per_event``
   * - ``+test=latency``
     - one timer at a time on every tenant and slot phase, past deadlines, one to three
       tombstones ahead, ``FIGURE arm_latency_max`` and ``FIGURE expiry_latency_max``, failing
       itself on either bound
   * - ``+test=heap``
     - a second grant of a popped tenant, a full FIFO with ``evt_ready`` low, commands to one
       partition while two others are due, dense and churning heaps, grant order at a credit
       reload, purges under pops, alternating tombstones, deadlines spread over 2^16 ticks,
       exact credit counts per period, then the ``fairness`` and ``boundary`` tests
   * - ``+test=tombstone``
     - tombstones ahead of a live timer, root cancels before the deadline, the race of a pop in
       flight with a purge (also on deep heaps), weight 2 and weight 1 with tombstones,
       commands to a due tenant every 8 cycles
   * - ``+test=window``
     - never-armed and index-127 cancels, bad opcodes and missing tenants, the window edges,
       nine generation rounds on one index, sixteen undelivered events, every tenant filled
       and refilled
   * - ``+test=slow``
     - a tick of 24 cycles, so a grant one tick early is seen, root changes by one deadline
       bit, root cancels around the deadline
   * - ``+test=core_reset``
     - core reset 100 ps before an edge that takes an event and a command
       (``reset_in_transfer``), in mid-traffic at its minimum length and between two edges
       in each slot phase. Transfers may complete at the first two edges in reset and
       responses at the first four, and each is checked against the model. ``cmd_ready`` is first
       high exactly 261 edges after the release, a command is offered in the first cycle
       after it, and the image is taken again after a reset at each point of a transfer.
       Status reads during 20 resets at random points of the status transfer return the
       copy from before the reset (``status_in_reset``)
   * - ``+test=fabric_reset``
     - register map, read-only and unmapped addresses, pipelined transfers, ``IMAGE_STATUS``,
       the first transfer after a fabric reset with ``ahb_hready`` from another slave,
       fabric reset in mid-traffic
   * - ``+test=image``
     - weights 1, 3, 7 and 2 written in turn to a tenant with a backlog of 30 due timers, each
       giving exactly that many events before the next write (``weight_reload``), then
       ``TICK_DIV`` and ``tick_enable``, and a fabric reset in each ``hclk`` cycle of an
       image transfer, which must leave one whole image
   * - ``+test=both_resets``
     - both resets at their minimum lengths from random states, and both with ``scan_mode``
       high
   * - ``+test=random``
     - random arms, cancels, bad opcodes, weights and ``evt_ready``, seeds 1 and 2

The bench also has ``+test=fairness`` and ``+test=boundary``. Sign-off takes at most twelve
runs, so both tests are run at the end of the heap run rather than on their own. The fairness
test streams commands to one partition and checks the waits that the stream causes there:

* a cancelled root with a due timer behind it, and a due timer of another tenant, in every
  partition,
* 20 due timers of tenant 26 while tenant 28 takes a command in every slot and keeps its
  root stale, which must expire at most 8 cycles plus 10 slots apart,
* in each partition p, a cancelled root of tenant 8p+1 beside the renewed stale roots of
  tenant 8p, which must be purged within 60 slots and the timer behind it expire. The stream
  must be taken in exactly four slots of five (2.45 to 2.55 cycles a command),
* a tenant starved of credit at weight 1.

The boundary test fills every tenant with near timers among far ones that lie a few ticks
past a multiple of 2^b, for b from 14 to 25. A far timer there has the smaller low bits, so
only the compare of bit b and above puts the near timer first. The project's own checks are:

* ``make checks-key-unit``, the k-induction proof of the saturating key (review cases R4
  and C2), with two mutants that must fail it,
* ``make checks-xcheck``, a four-state Icarus run of the top RTL from X through each reset
  and traffic, with no control output unknown, and a lost slot-phase reset that must fail it,
* ``make checks-scan-shift``, a shift through every chain traced in the database, with the
  scan enable's eight-cycle rule asserted,
* ``make checks-gatesim-levels``, the latency run on the final netlists of both levels
  together, from every start,
* ``make checks-flat-timing``, setup and hold across both levels with extracted parasitics
  at SS and FF in both modes,
* ``make checks-bus-plan`` and ``make checks-port-budgets``, the *Bus plan* and the
  partition's budgets against the routed top, in all four copies,
* ``make checks-slvt-share``, ``make checks-utilization`` and ``make checks-channels``, read
  from the databases,
* the floorplan and placement checks of the flow.

``make signoff`` runs all but the floorplan and placement checks on the final databases of
both levels. Each check has a negative case that must fail it.

Measured results
================

The figures of the built block come from the ``make signoff`` run on ``3199a7b`` (record
*Layout after the RTL repair*). The figures against the targets (timing, flat timing,
latency, rate, static drop, slew, port budgets, SLVT share, utilization, channels and die
area) are given in the README's table of targets and results, and the cell counts of both
levels in its Size table. The other figures that the documents use are these:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - figure
     - value
   * - worst setup path of the partition at SS
     - level 6 read data to a level 4 SRAM, in the heap forward loop
   * - power on the workload at TT (estimate)
     - 41.1 mW a partition, 187.5 mW the whole block
   * - static drop of both levels added, VDD / VSS
     - 1.54% / 1.47%, against 2%

Each of them rests on the typical-only SRAM Liberty or on the SRAM power estimates.

