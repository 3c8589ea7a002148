==========================
CLOVERDALE-TMR interface
==========================

The timer queue keeps one deadline heap of 127 timers for each of its 24 tenants. The
work-queue engine arms and cancels timers on the west edge and gets one response per
command. When a timer comes due, the block reads its cookie and sends an event east to the
completion engine. Software sets the tick rate and the per-tenant expiry caps over AHB-Lite
on the fabric clock.

This document gives everything that can be seen at the ports and registers of ``tmr_top``,
and at the pins of the hardened partition ``tmr_part``. A testbench and a reference model
are written from it.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - port
     - period
     - use
   * - ``clk``
     - 1.176 ns
     - Core clock. Every port except ``ahb_*`` is timed on it.
   * - ``hclk``
     - 2.0 ns
     - Fabric clock for ``ahb_*``, asynchronous to ``clk``.
   * - ``rst_n``
     - async, low
     - Core reset. The ports follow at ``clk`` edges (see Core reset alone), and it releases
       on ``clk`` after synchronization.
   * - ``hresetn``
     - async, low
     - Fabric reset. It takes effect at ``hclk`` edges (see Fabric reset alone) and releases
       on ``hclk`` after synchronization.

Either clock may run slower than its rated period, at any ratio to the other. In shift mode
both clocks run at 10 ns. Reset behaviour, minimum lengths and the ports' state in reset are
given under Resets below.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - width
     - notes
   * - ``cmd_valid``
     - in
     - 1
     - command offered
   * - ``cmd_ready``
     - out
     - 1
     - command can be taken
   * - ``cmd_data``
     - in
     - 96
     - command, see Commands
   * - ``rsp_valid``
     - out
     - 1
     - one pulse per accepted command, no back-pressure
   * - ``rsp_data``
     - out
     - 16
     - handle or refusal
   * - ``evt_valid``
     - out
     - 1
     - event offered
   * - ``evt_ready``
     - in
     - 1
     - event can be taken
   * - ``evt_data``
     - out
     - 64
     - event, see Events
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - AHB-Lite slave select, write, bus ready
   * - ``ahb_haddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hsize``
     - in
     - 3
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hreadyout``
     - out
     - 1
     - transfer done
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - always 0 (OKAY)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - test controls, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - chain inputs, unused in RTL
   * - ``scan_out``
     - out
     - 20
     - chain outputs, tied low in RTL

A transfer on ``cmd_*`` or ``evt_*`` happens at a rising edge of ``clk`` at which valid and
ready are both high. The sender holds valid and data until the transfer, except that a
core reset withdraws an event (see Resets).

Commands
========

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - field
     - bits
     - use
   * - op
     - [1:0]
     - 1 arm, 2 cancel, 0 and 3 are refused as bad opcodes
   * - tenant
     - [6:2]
     - arm: the tenant, ``{partition[1:0], local[2:0]}``, local 0 to 5
   * - deadline
     - [34:7]
     - arm: absolute deadline in ticks, modulo 2^28
   * - cookie
     - [66:35]
     - arm: returned with the event
   * - handle
     - [82:67]
     - cancel: the handle to cancel
   * - reserved
     - [95:83]
     - ignored

Fields that an opcode does not use are ignored. A cancel takes its tenant from the handle,
not from the tenant field.

The block accepts at most one command every two cycles, and sustains that rate.
``cmd_ready`` is high only every other cycle, in phase with the two-cycle slots. It is low
while the core is in reset and until the partitions have cleared their memories after it.
It also stays low for one slot when a partition must get a slot with no command to purge or
expire (see Rate and order).

Handles
-------

A handle is ``{generation[3:0], tenant[4:0], index[6:0]}`` (bits 15:12, 11:7, 6:0).

Each partition serves ``TENANTS_PER_PART`` = 6 tenants, so the tenants whose local number
(bits [2:0]) is 6 or 7 do not exist. Their numbers stay in the tenant space, and every command
to them is refused.

* An arm gets the lowest free index of its tenant. Index 127 is never given out.
* Each index has a 4-bit generation, which is 0 after a core reset and increments by one
  (modulo 16) at each successful cancel and at each expiry of a timer on that index. A
  handle therefore repeats after 16 uses of its index.
* An index is held from its arm until its timer is gone. A cancelled timer's index comes
  free when its entry leaves the heap (at a pop or a purge). An expired timer's index comes
  free when its event has been accepted at the east edge, so a handle never repeats while
  its event is undelivered.
* A core reset clears every generation and every heap, so every handle given out earlier
  is void.

Responses
=========

Every accepted command gets exactly one response, in command order. ``rsp_valid`` is high
for one cycle, exactly ``RSP_LATENCY`` cycles after the cycle in which the command was
accepted. The latency is the same for every command and every outcome. It is 9 cycles,
within the bound of 10, and is published as ``tmr_pkg::RSP_LATENCY``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - outcome
     - ``rsp_data``
   * - arm accepted
     - the new handle ``{generation, tenant, index}``
   * - cancel of a live timer
     - the cancelled handle, echoed
   * - refusal
     - ``{reason[3:0], tenant[4:0], 7'h7F}``

The tenant of a refusal is the command's tenant field for an arm or a bad opcode, and the
handle's tenant for a cancel. A refused command changes no state.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - reason
     - name
     - when
   * - 1
     - tenant full
     - arm, and all 127 indices of the tenant are held
   * - 2
     - no such tenant
     - arm or cancel, and the local tenant is 6 or 7
   * - 3
     - out of window
     - arm, and the deadline breaks a window rule (see Deadlines)
   * - 4
     - stale cancel
     - cancel, and the handle names no live timer
   * - 5
     - bad opcode
     - op is 0 or 3

Where several reasons apply, the first in this order is given: 5, 2, 3, 1 for an arm and
5, 2, 4 for a cancel.

A cancel is stale when the index is 127, when the index holds no live timer (it is free,
already cancelled, or already expired, even while that event is still undelivered), or when
the generation differs from the index's current one.

Deadlines and the tick
======================

The tick counter is 28 bits wide. It is held at 0 while the core is in reset or clearing its
memories. It is 0 in the cycle in which ``cmd_ready`` first rises after a core reset and in
the ``TICK_DIV`` cycles after it, and from then on it increments at the end of every
``TICK_DIV``-th cycle (``TICK_DIV`` 0 acts as 1). A change of ``TICK_DIV`` restarts the
prescaler, even one from 1 to 0 or back. While ``CTRL.tick_enable`` is 0 the counter holds,
and once it is set again the next increment comes within ``TICK_DIV`` cycles.

All deadline arithmetic is serial, modulo 2^28. ``now`` is the tick counter in the cycle in
which the command is checked, the second cycle after its acceptance. The root-window test
below uses the tenant's root as the min-tree holds it in that cycle. A testbench keeps 4
ticks of margin from each window edge below.

For an arm, with ``rel = signed28(deadline - now)``:

* ``rel > 2^26`` is refused with reason 3.
* ``rel <= 0`` is stored as ``now``, so the timer is due at once.
* Otherwise the deadline is stored as given.

If the tenant holds any entry (a live timer or a tombstone), the stored deadline is also
compared with the tenant's current heap root. The arm is refused with reason 3 when the
stored deadline lies 2^27 or more ticks after the root. For this test, a root that is
overdue counts as overdue by its real age, up to 2^28 ticks. Every live deadline of a tenant
thus lies within 2^27 ticks of its root, which keeps the serial order total.

Events
======

A timer is due once the tick counter has reached its deadline. The block tracks how far each
tenant's root is overdue, up to 2^28 ticks, so an overdue root never turns back to not due
however long it waits, and neither does a later timer of that tenant. No event leaves before
the tick counter has reached its deadline. A due timer is eligible for expiry when it is its
tenant's root, the tenant has credit, and a FIFO place is free.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - field
     - bits
     - use
   * - cookie
     - [31:0]
     - the cookie given at the arm
   * - handle
     - [47:32]
     - the timer's handle, as returned at the arm
   * - deadline
     - [61:48]
     - bits [13:0] of the stored deadline
   * - ecc_status
     - [63:62]
     - 0 clean, 1 corrected, 2 uncorrectable

Cookies are stored with SEC-DED (Hsiao 39,32). With ``ecc_status`` 2 the cookie field is not
defined. ``evt_data`` holds while ``evt_valid`` is high and the event is not taken.

Rate and order
--------------

* At most one event is accepted every two cycles. The sustained rate of one event every two
  cycles needs five or more due tenants spread over at least two partitions.
* A tenant whose pop is granted can be granted again 8 cycles later at the earliest, so one
  tenant alone expires at most once every 8 cycles.
* The events of one tenant leave in deadline order. Equal deadlines leave in any order.
* Between tenants the block grants the earliest due candidate it sees, but the candidates
  are a few cycles old and a partition that takes a command is passed over for that slot. A
  testbench checks the latency bound below, not the order between tenants.
* A slot holds back a partition when it carries a command to that partition while the
  partition has a purge waiting, or has the candidate that would otherwise be granted in that
  slot (the earliest eligible one of all partitions, with room in the FIFO). A partition
  requests an empty command slot when ``PURGE_WAIT`` - 1 slots in a row
  (``tmr_pkg::PURGE_WAIT`` is 4) have held back its purge, or when, in one run of slots in a
  row that hold back its candidate, ``PURGE_WAIT`` - 1 of them granted no pop or
  ``DEFER_WAIT`` - 1 of them passed in all (``DEFER_WAIT`` is 16). So another partition's pops
  may pass a held candidate for up to 15 slots, and commands spread over the partitions keep
  their rate. The slot two slots after the request carries no command, whatever the slot
  between carries, and ``cmd_ready`` stays low for it. A second request waits until that empty
  slot has passed. Pops alone never cause an empty command slot.
* A partition whose purge has waited through ``PURGE_WAIT`` slots with commands or pops takes
  no pops until it has had an idle slot, in which the purge runs. If the partition had an
  eligible candidate when that idle slot went to the purge, its next pop is not held back by
  a purge, so purges and pops take turns in the empty slots of a command stream.
* Stale roots are purged round robin. The purge of an idle slot takes the lowest stale tenant
  above the tenant of the last purge before the slot ahead of it, else the lowest stale
  tenant. A tenant that was popped or purged in the slot ahead is passed over, so after a
  purge in that slot the choice still counts from the purge before it.
* Under any command stream, a partition with a purge waiting purges at least once in every
  10 slots, so a stale root is purged within 60 slots (six tenants). A due candidate that
  stays the earliest is granted within 34 slots, and within 10 slots if no other partition's
  pop is granted meanwhile. The bounds count slots in which the FIFO has room.

Latency
-------

Without contention (``evt_ready`` held high, the FIFO empty, no other due timer and no
commands to the timer's partition), the event of the earliest eligible timer has
``evt_valid`` high at most 20 cycles after the later of two cycles:

* the first cycle in which the tick counter equals its stored deadline, and
* the cycle after the response to its arm.

The second term covers an arm whose deadline is already due. The bound also holds when up
to three timers ahead of it in its heap were cancelled at least 20 cycles before its
deadline came due.

Credit
------

Each tenant ``t`` has an 8-bit weight ``WEIGHT[t]`` and an 8-bit credit counter.

* Every ``CREDIT_PERIOD`` ticks (0 acts as 1) every counter is reloaded to its weight. The
  period count starts with the tick counter after a core reset. A new ``CREDIT_PERIOD``
  applies to the period in progress, so if that period has already lasted as long, the
  reload comes at the next tick.
* Each granted pop that expires a timer takes one credit. A tenant with a weight other than
  0 and no credit is not eligible.
* Weight 0, the reset value, means not capped.
* The counters are 0 after a core reset. When an image changes a tenant's weight, that
  tenant's counter is loaded with the new weight in the cycle after the core takes the image.

A testbench counts a capped tenant's events between reloads. Because a grant precedes its
event by several cycles, it lets each period's edges move by up to 20 cycles.

FIFO
----

The block holds at most 256 undelivered events. A pop is granted only if a FIFO place is
reserved for it, counting grants still in flight. With ``evt_ready`` low, expiries stop
once 256 events wait, and resume as places free. No event is lost or repeated.

Configuration and status registers
==================================

The registers sit on ``hclk``. Every access is treated as a 32-bit access of the addressed
word (``ahb_hsize`` and ``ahb_haddr[1:0]`` are ignored). A transfer starts when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Outside reset every transfer
completes with no wait state, and ``ahb_hresp`` is always OKAY. A read in the transfer right
after a write to the same register returns the new value. Unmapped addresses read 0 and
ignore writes, as do writes to read-only registers. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 10 48

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0x1
     - [0] tick_enable
   * - 0x004
     - ``TICK_DIV``
     - RW
     - 0x1
     - [15:0] core cycles per tick, 0 acts as 1
   * - 0x008
     - ``CREDIT_PERIOD``
     - RW
     - 0x100
     - [15:0] ticks between credit reloads, 0 acts as 1
   * - 0x00C
     - ``IMAGE_STATUS``
     - RO
     - 0x0
     - [0] image transfer in flight, [1] current image acknowledged
   * - 0x080 + 4t
     - ``WEIGHT[t]``, t = 0 to 31
     - RW
     - 0x0
     - [7:0] expiries per credit period, 0 is no cap
   * - 0x100
     - ``TICK``
     - RO
     - 0x0
     - [27:0] tick counter
   * - 0x104
     - ``ARMS``
     - RO
     - 0x0
     - arms answered with a handle
   * - 0x108
     - ``CANCELS``
     - RO
     - 0x0
     - cancels answered with the echoed handle
   * - 0x10C
     - ``REFUSALS``
     - RO
     - 0x0
     - commands answered with a refusal
   * - 0x110
     - ``EXPIRIES``
     - RO
     - 0x0
     - events written to the FIFO
   * - 0x114
     - ``TOMBSTONES``
     - RO
     - 0x0
     - tombstones dropped, by pops and by purges
   * - 0x118
     - ``ECC_CORRECTED``
     - RO
     - 0x0
     - events read with ``ecc_status`` 1
   * - 0x11C
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0x0
     - events read with ``ecc_status`` 2
   * - 0x120
     - ``FIFO_LEVEL``
     - RO
     - 0x0
     - [8:0] events written and not yet accepted, 0 to 256

The status registers from 0x100 on are kept in the core, cleared by a core reset, and wrap
at 2^32. ``ARMS``, ``CANCELS`` and ``REFUSALS`` count a command from the cycle of its
response. ``EXPIRIES`` and ``FIFO_LEVEL`` count an event from the cycle in which an empty
FIFO would first offer it. A weight of a tenant that does not exist can be written and has
no effect.

Configuration transfer
----------------------

The configuration image (``CTRL``, ``TICK_DIV``, ``CREDIT_PERIOD`` and the 32 weights) is a
copy of the registers taken in one ``hclk`` cycle. It is sent to the core through a
request and acknowledge handshake that repeats for as long as both sides are out of reset,
and the core applies a whole image at once. Status (the tick and the counters) comes back
the same way, as a copy taken in one ``clk`` cycle.

* A configuration write takes effect in the core within 40 ``clk`` cycles plus 20 ``hclk``
  cycles after its data phase.
* A status read returns values that were current in the core at most 40 ``clk`` cycles plus
  20 ``hclk`` cycles earlier. Two reads may come from different copies.
* ``IMAGE_STATUS[0]`` is high while a transfer is in flight, from its request until its
  acknowledge has fallen. Because transfers repeat, it is high most of the time.
  ``IMAGE_STATUS[1]`` is set when the core acknowledges an image taken after the last write
  to a configuration register, or after the fabric reset when there was no write since. Any
  such write clears it, and a core reset does not change it.

Resets
======

Either reset may be asserted in any cycle, from any state, alone or with the other.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - minimum length
   * - ``rst_n``
     - low for at least 16 ``clk`` cycles
   * - ``hresetn``
     - low for at least 16 ``hclk`` cycles

Each length covers that domain's reset synchronizer, the registered reset to the
partitions and the clearing of its side of the handshake, with room to spare. Shorter pulses
are not supported.

Core reset alone
----------------

* ``cmd_ready`` and ``evt_valid`` fall from registers just after the second rising ``clk``
  edge after ``rst_n`` falls, or the third if ``rst_n`` falls within a flop's setup window.
  Both change only in step with ``clk``. A command taken at an earlier edge gets no
  response, and an event taken at an earlier edge is a real event.
* ``rsp_valid`` is low from the fourth rising ``clk`` edge after ``rst_n`` falls (or the
  fifth). Until then it may carry responses to commands taken before the reset. Other
  responses owed to earlier commands are dropped, and so are undelivered events.
* Heaps, generations, free indices, the FIFO, the tick counter, credits and the status
  counters are cleared. The core returns to the reset configuration (``CTRL`` 0x1,
  ``TICK_DIV`` 1, ``CREDIT_PERIOD`` 0x100, weights 0).
* After ``rst_n`` rises the partitions clear their memories, which takes about 260
  cycles, and ``cmd_ready`` rises when they are done. A command offered in that first cycle
  is accepted normally.
* The core takes the current register contents with the next image transfer, within 40
  ``clk`` cycles plus 20 ``hclk`` cycles after ``rst_n`` rises. The AHB side and its
  registers are not disturbed, and status reads return the last copy taken before the reset
  until a new one arrives.

Fabric reset alone
------------------

* The registers return to their reset values. A transfer in progress is abandoned (the
  master is reset with the block), so a write whose data phase ends after ``hresetn`` falls
  does not land.
* ``ahb_hreadyout`` falls just after the second rising ``hclk`` edge after ``hresetn`` falls
  (or the third if the pin falls within a flop's setup window), and the registers are cleared
  at the next edge. It stays low while the fabric logic is in reset. This departs from the
  usual AHB-Lite convention of a high ``HREADYOUT`` in reset, so that no transfer completes
  while the registers are held.
* The image being sent is not cleared while its request is outstanding, so the core takes
  the whole old image or none. The next image carries the reset values, so the core returns
  to the reset configuration within 40 ``clk`` plus 20 ``hclk`` cycles after ``hresetn``
  rises.
* The core keeps running. Timers, responses, events and the status counters in the core
  are not disturbed. The status registers read 0 until the first status copy after the
  reset arrives, within 40 ``clk`` plus 20 ``hclk`` cycles.

First access after reset
------------------------

The address phase registers have no reset and sample every cycle, while the master drives
IDLE in reset. A transfer whose address phase falls in the first ``hclk`` cycle after
``hresetn`` rises is captured even though the registers are still held by the synchronizer.
Its data phase waits with ``ahb_hreadyout`` low until they leave reset, and then completes
normally (a write lands, a read returns the register). This holds whether ``ahb_hready``
comes from this block or from another slave.

Both resets
-----------

Everything returns to its reset state and the first image after both resets carries the
reset values. The order in which the two resets are released is free.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as below. "Free"
means that either order may be seen and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - cancel and expiry of one handle
     - They are ordered by the slot in which they reach the partition, and exactly one
       succeeds. Either the cancel is echoed and no event for the handle ever leaves, or the
       event leaves and the cancel is refused with reason 4. A cancel accepted at least 4
       cycles before the tick counter first equals the deadline always wins. A cancel
       accepted after the event was accepted always loses. In between the order is free.
   * - arm into a full tenant
     - Refused with reason 1 when all 127 indices are held. Tombstones and expired timers
       whose events are undelivered hold their indices too. Because the engine can't see
       when a tombstone leaves the heap, an arm into a tenant that is full apart from
       tombstones may be accepted or refused (free).
   * - two operations on one tenant in consecutive slots
     - Each sees every earlier one complete. Two arms get different indices, the second
       cancel of one handle is stale, and an arm after a cancel or an expiry sees that
       generation already incremented.
   * - command and pop in one partition
     - Never in one slot. A pop goes to a partition that the slot's command does not use.
       When commands have held that partition back long enough, one slot carries no command
       (see Rate and order).
   * - arm with an earlier deadline while a pop of its tenant is in flight
     - The pop carries the deadline that was granted. It expires the tenant's root only if
       that root's deadline is not later than the granted one, so it may expire the new
       timer if its deadline is that early. Nothing expires before its deadline.
   * - cookie write and expiry read
     - The cookie of an arm is written at least 3 cycles before the earliest expiry read of
       that handle, even for a deadline already due. The previous use of the same index
       was read before the index came free. Every event carries its own arm's cookie.
   * - release and arm of one index
     - An arm gets the lowest free index at the time it reaches its partition. An event
       accepted at least 2 cycles before the arm was accepted has freed its index for that
       arm. An event accepted one cycle before the arm, in the same cycle or later has not.
       The same holds for an arm that would otherwise be refused as full.
   * - configuration writes and a transfer in flight
     - A write made while an image is in flight goes with the next image. The core only
       ever holds a copy of the registers taken in one ``hclk`` cycle, so it never sees a
       later write without an earlier one. Each write takes effect within the bound given
       under Configuration transfer.
   * - grant and credit reload in one cycle
     - Free. The pop may count in either period.
   * - change of ``TICK_DIV``, ``CREDIT_PERIOD`` or a weight, and a tick
     - The change applies in the cycle in which the core takes the image, which is free
       within the transfer bound. The prescaler restarts then, and a changed weight reloads
       its counter then.

Partition interface
===================

Each partition ``tmr_part`` serves ``TENANTS_PER_PART`` tenants (6). It is instantiated
four times as ``u_part0`` to ``u_part3`` with no parameter override, so its sizes come from
``tmr_pkg``. Its pins are tested where it stands, by the top's testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - pin
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset used synchronously
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied low in RTL
   * - ``op_slot``
     - in
     - 1
     - high in the first cycle of every two-cycle slot, free-running
   * - ``op_valid``
     - in
     - 1
     - an operation, only ever high with ``op_slot``
   * - ``op_code``
     - in
     - 2
     - 1 arm, 2 cancel, 3 pop
   * - ``op_tenant``
     - in
     - 3
     - local tenant, always below ``TENANTS_PER_PART``
   * - ``op_deadline``
     - in
     - 28
     - arm: the deadline to store, already clamped. Pop: the granted root deadline
   * - ``op_index``
     - in
     - 7
     - cancel: the handle's index
   * - ``op_gen``
     - in
     - 4
     - cancel: the handle's generation
   * - ``rel_valid``
     - in
     - 1
     - release of an expired index whose event was accepted, at most once per two cycles
   * - ``rel_tenant``
     - in
     - 3
     - local tenant of the release
   * - ``rel_index``
     - in
     - 7
     - index to release
   * - ``init_done``
     - out
     - 1
     - low from reset until every SRAM word and generation is cleared
   * - ``root_deadline``
     - out
     - 28 x TPP
     - tenant t at [28t+27:28t], deadline of its heap root
   * - ``root_live``
     - out
     - TPP
     - the root exists and is a live timer
   * - ``root_held``
     - out
     - TPP
     - the heap holds at least one entry, live or tombstone
   * - ``purge_req``
     - out
     - 1
     - a stale root waits for a slot with no operation
   * - ``res_valid``
     - out
     - 1
     - one result per operation, and one per purge
   * - ``res_code``
     - out
     - 3
     - result code, see below
   * - ``res_tenant``
     - out
     - 3
     - local tenant
   * - ``res_index``
     - out
     - 7
     - index, see below
   * - ``res_gen``
     - out
     - 4
     - generation before any increment, see below
   * - ``res_deadline``
     - out
     - 28
     - deadline, see below

TPP is ``TENANTS_PER_PART``. Every output comes straight from a flop and every input is
registered at the boundary, except ``rst_n``, which is used directly.

.. list-table:: Result codes
   :header-rows: 1
   :widths: 8 18 74

   * - code
     - name
     - fields
   * - 0
     -
     - an operation with ``op_code`` 0, which the top never sends. Nothing changes
   * - 1
     - ``RES_ARM_OK``
     - the allocated index and its generation
   * - 2
     - ``RES_ARM_FULL``
     - index 127
   * - 3
     - ``RES_CANCEL_HIT``
     - the cancelled index and its generation
   * - 4
     - ``RES_CANCEL_STALE``
     - the cancel's own index and generation
   * - 5
     - ``RES_POP_EXPIRE``
     - the expired timer's index, generation and deadline
   * - 6
     - ``RES_POP_VOID``
     - the root's index, generation and deadline as they stood, not defined for an empty heap
   * - 7
     - ``RES_TOMB_DROP``
     - the dropped tombstone's index, generation and deadline, after a pop or a purge

Fields not named against a code are not defined.

Timing at the pins
------------------

* An operation at the pins in cycle T (with ``op_slot``) gives its result at the pins in
  cycle T + ``PART_RES_LATENCY`` (3). A purge in a slot whose first cycle at the pins is T
  gives its result in the same cycle T + 3.
* The root outputs show the effect of that operation or purge, with ``root_live`` settled,
  by cycle T + ``PART_ROOT_LATENCY`` (4). The top masks a popped tenant until then.
* A release at the pins is seen by an arm whose operation reaches the pins 2 or more cycles
  later, and not by one that reaches them earlier. The top sends a release 4 cycles after its
  event is taken at the east edge.
* ``init_done`` is low from reset for about 256 cycles while levels 3 to 6 and the
  generation macro are cleared. During that time no operation is sent, and ``root_live``
  and ``root_held`` are low.

Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - operation
     - effect and result
   * - arm
     - Takes the lowest free index (none: ARM_FULL), reads its generation, and inserts
       ``{deadline, index, generation}`` into the tenant's heap. ARM_OK. The top has already
       applied the window rules.
   * - cancel
     - If the index holds a live timer and the generation matches: CANCEL_HIT, the
       generation increments and the heap entry becomes a tombstone. If that tombstone is
       the tenant's root, ``root_live`` falls. Otherwise CANCEL_STALE and nothing changes.
       A cancel is stale for a free index, a tombstone, an expired timer whose release has
       not come, index 127 and a wrong generation.
   * - pop
     - If the root is live and ``signed28(root deadline - op_deadline) <= 0``: the root is
       removed, POP_EXPIRE, and the generation increments. The index stays held until a
       release returns it. If the root is a tombstone, it is dropped and its index freed:
       TOMB_DROP. If the root is live but later than ``op_deadline``, or the heap is empty:
       nothing changes, POP_VOID.
   * - purge
     - In a slot with no operation, the partition drops a tombstone at a root and frees its
       index: TOMB_DROP. ``purge_req`` is high while one waits.

The top's ``op_deadline`` for a pop is the tick value when the keys were formed plus the
tenant's key, which equals the root deadline that was granted. For a key held at the -2^28
floor it is read from the root bus.

A purge takes the lowest-numbered tenant with a stale root. It never takes a tenant that was
popped (even by a void pop) or purged in the slot before. A pop may follow a purge of its
tenant in the next slot. The top never pops one tenant in two consecutive slots.

Generations are read in the first cycle of a slot and written in its second, so two
operations on one tenant in consecutive slots behave as if done one after the other. A
cancel and a pop of one handle are therefore ordered by slot, and exactly one succeeds.

Releases
--------

The top sends a release only for an index whose POP_EXPIRE it received and whose event was
then accepted at the east edge.
