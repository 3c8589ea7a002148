=============
Design review
=============

The plan was checked before design work by working concrete cases through it: area and
pin counts against the floorplan, budgets across boundaries and corners, and the design's
own hazards. R1 to R10 are the faults found in the first round. C1 to C6 come from a
second round on the revised plan, and every one of them held. No fix relaxes a requirement,
and each is part of the *CLOVERDALE-TMR specification* and the *CLOVERDALE-TMR interface*.

Test names are runs of the top-level testbench (``+test=...``), sign-off runs and the
project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - #
     - failing case
     - sev.
     - fix
     - covered by
   * - R1
     - The tree pass that grants in cycle 6 formed its mask in cycle 3, before tenant T's
       grant in cycle 4, and T's root shows the popped entry until about cycle 8. T is
       granted twice and its next timer leaves early, or the slot is wasted and events
       come every 4 cycles. Two grants can also take the last FIFO place.
     - high
     - The tree hands over the best and runner-up of each partition. The grant stage drops
       tenants granted since the keys were formed and rechecks credit and the FIFO
       reservation with counts that include grants in flight.
     - ``test=workload`` (5 to 8 due tenants over the partitions, 2.0 cycles per event, no
       early event). ``test=review`` (full FIFO, ``evt_ready`` low, five due tenants, no
       event lost or repeated).
   * - R2
     - Commands stream to P0 while tenants in P0 (earliest) and P1 are due. The single
       winner is always in P0 and collides with the command, so one command and one event
       pass per 4 cycles, and a delayed command misses the 10-cycle arm bound.
     - high
     - Candidates per partition (R1). The grant stage takes the earliest outside the
       command's partition.
     - ``test=review`` (commands to one partition, due tenants in two others: 2.0 cycles
       per command and per event, arm latency at most 10).
   * - R3
     - Arm X then L on one tenant at deadline D and cancel X. X is granted and dropped,
       and L waits a whole mask window, so its event is valid in cycle 21 to 24. Each
       further tombstone adds about 8 cycles, and tombstone pops took credit.
     - high
     - The partition reads each new root's generation in the macro's idle read cycle,
       shows a stale root as not live and purges it in an idle slot, with no grant, credit
       or reservation.
     - ``test=review`` (1 to 3 tombstones ahead of a live timer at one deadline, expiry
       at most 20. Weight 2 with 2 tombstones and 2 live timers gives 2 events in one
       period).
   * - R4
     - Past deadlines counted as due back to 2^27. With now at 0x4000000, A at 0x7FFFFFF
       and B at 0xFFFFFFE (past), B sorts after A and expires 2^26 ticks late. An overdue
       root's key also wraps to "not due" after 2^27 ticks.
     - high
     - Past deadlines are stored as the current tick. Arms more than 2^26 ahead, or 2^27
       or more after the tenant's root, are refused. The root's overdue state is kept
       (since C2 by the saturating key).
     - ``test=review`` (the A and B case moved to any tick, and the window refusals).
       ``key unit proof`` for the 2^27-tick wrap, which no bench run can reach.
   * - R5
     - Stage k+1 writes level k+1 in the cycle in which the operation behind compares
       against it. SRAM clock-to-output, two compares and selects, a forward mux and setup
       come to about 1,550 ps against 1,141 ps.
     - high
     - Stage k compares its entry with each of stage k+1's three candidates in parallel,
       and stage k+1's decision picks the result. One comparator stays in the loop (1,100
       ps estimated).
     - Placed timing of ``tmr_part`` at SS with scan flops, OCV and uncertainty, the path
       within about 5% of the period.
   * - R6
     - An engine that cancels and re-arms T every 8 cycles kept T masked while T held a
       due timer. Refused arms masked T too.
     - medium
     - Only pops mask. The arm's index goes straight from the partition pins to the cookie
       table, so the cookie write still leads the earliest expiry read.
     - ``test=review`` (T due with commands to T every 8 cycles, expiry at most 20. T
       drains after refusals. A past-deadline arm into an empty tenant returns its own
       cookie).
   * - R7
     - Cancel and tombstone pop each incremented the generation, so after 8 cancelled
       uses a late cancel of the first handle hit the ninth timer. After reset a cancel of
       a never-armed handle was echoed as a hit.
     - medium
     - One increment per use, at cancel or at expiry. A cancel of a free index is refused.
       A core reset voids every earlier handle, and a handle repeats after 16 uses.
     - ``test=review`` (nine rounds of arm, cancel and pop on one index, then the stale
       cancel is refused. A never-armed cancel after reset is refused).
   * - R8
     - With ``hresetn`` alone, the image flops cleared inside the core's sampling window,
       so the core could take a mix of old and default bits. With ``rst_n`` alone,
       ``cmd_ready`` from a synchronously reset flop completed a handshake at the clearing
       edge, so a command was accepted and never answered.
     - medium
     - The image in flight is not cleared while its request is outstanding, and a new
       request waits for the acknowledge to fall. ``cmd_ready``, ``evt_valid`` and
       ``ahb_hreadyout`` are gated by the asynchronously asserted synchronizer output.
     - ``test=resets`` (``hresetn`` in each ``hclk`` cycle of a transfer, the core holds a
       whole image. ``rst_n`` at several offsets with ``cmd_valid`` high, no handshake
       after it falls).
   * - R9
     - The outline of 122 x 99 um was sized from synthesis area alone. Scan, repair and
       the tree add 8 to 24%, and the 686 SRAM inputs need hold buffers, which gives 56 to
       61% utilization against 52%.
     - medium
     - Outline from (synthesized area x 1.2 + hold buffers + taps + macros) / 0.52, about
       130 x 107 um.
     - Floorplan check script (utilization at global placement) and the final
       utilization measured by the project's script.
   * - R10
     - The 16 um spine held only wires, so it was a plain channel over the 10 um limit.
       With the cookie macros in the centre column it also crossed 41 um of macro, where
       M1 to M4 are blocked and M5 and M7 run north-south, leaving M6 alone for about 145
       bits.
     - high
     - A 10 um spine with no cells, every partition pin on the centre-facing edge, and the
       cookie macros in the east strip.
     - Floorplan check script (every gap between partitions at most 10 um) and the top's
       global-route congestion over the spine and the east strip.
   * - C1
     - Tenant 5 has A due at its root and B 1,000 ticks later. A pop of A is granted, a
       cancel of A lands first, and the partition purges A in an idle slot. The pop arrives
       three slots later, finds B with a matching generation and expires it 1,000 ticks
       early. The top's mask covers its own pops, not the partition's purges.
     - high
     - A pop carries the deadline it was granted for. The partition voids a pop that meets
       a later root, an empty heap or a tombstone, and the top returns that pop's credit
       and FIFO reservation.
     - ``test=review`` (the case: no event for A, and B's event not before its deadline).
   * - C2
     - A tenant holds A at 100 and B at 200 and gets no credit until tick 2^27 + 1000. A
       is popped on its sticky due bit. B then enters the root register with a key of
       +(2^27 - 800) as a signed 28-bit number and waits another 2^27 ticks.
     - medium
     - Each tenant keeps a 29-bit key, root minus now, set when a root appears, moved by
       the signed change of the root, counted down at each tick and saturated at -2^28.
       Due is a key of 0 or less.
     - ``key unit proof`` (the stall is far longer than a bench run).
   * - C3
     - Tenant 5 is empty and ``evt_ready`` is low. Sixteen arms due at once each reuse
       index 0 as the previous expiry frees it, so the 17th arm gets the first handle
       again, and the engine's late cancel of the first timer kills the 17th.
     - high
     - An expired timer's index is freed only when its event is accepted at the east edge,
       and the release goes back to the partition.
     - ``test=review`` (17 due arms with ``evt_ready`` low get 17 indices, and the cancel
       of the first handle is refused as stale).
   * - C4
     - A and B, both due at 100, with A at the root. A is cancelled at 50, but the root
       does not change, so its generation is not read again and it stays live. At 100 A
       takes a grant and is dropped, and B's event comes after about 22 cycles. The
       reservation of such a pop was never returned, so 256 of them stop all expiries.
     - high
     - A cancel that hits the root marks it stale at once. Every void pop returns its
       credit and FIFO reservation.
     - ``test=review`` (the case with B at most 20, and 300 root cancels after which
       expiries still flow).
   * - C5
     - Tenant 0's root is a tombstone with a due timer behind it. Tenant 1, in the same
       partition, sends a command every slot, so the purge never gets an idle slot and
       the stale root is never seen as due. Due timers of that partition also lose every
       slot while another partition has a due candidate.
     - high
     - The partition asks for a purge slot with ``purge_req``. A partition whose purge or
       best due candidate has been passed over for ``PURGE_WAIT`` slots in a row gets one
       slot with no command.
     - ``test=review`` (stale cancels to tenant 1 at full rate while tenant 0's timer
       expires).
   * - C6
     - Another slave drives ``ahb_hready`` high. A write in the first cycle after
       ``hresetn`` ends is not captured, because the block's registers are still held by
       the synchronizer, yet the data phase ends OKAY once ``ahb_hreadyout`` rises. A
       bench that ties ``ahb_hready`` to ``ahb_hreadyout`` hides it.
     - medium
     - The address-phase registers have no reset. ``ahb_hreadyout`` stays low for a
       captured transfer until the registers leave reset, and the transfer then completes.
     - ``test=resets`` (``ahb_hready`` driven apart from ``ahb_hreadyout``, a write in the
       first cycle after ``hresetn``, read back).
