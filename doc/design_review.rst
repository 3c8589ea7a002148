=============
Design review
=============

The plan was checked before design work by working concrete cases through it: area and
pin counts against the floorplan, budgets across boundaries and corners, and the design's
own hazards. R1 to R10 are the faults found in the first round. C1 to C6 come from a
second round on the revised plan, and every one of them held. I1 to I9 are faults that the
implementation runs showed, recorded the same way. No fix relaxes a requirement, and
each is part of the *CLOVERDALE-TMR specification* and the *CLOVERDALE-TMR interface*.

The last column names runs of the top-level testbench (``+test=...``, all in the sign-off
list unless marked), the project's own checks (``make checks-...``) and run records.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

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
       tenants granted in the last 7 cycles and checks credit and the FIFO reservation with
       counts that include grants in flight.
     - ``+test=workload`` (eight due tenants, 2.000 cycles per event, the model fails any
       early event). ``+test=heap`` (a due root with its successor 1,000 ticks later, and a
       full FIFO with ``evt_ready`` low and six due tenants, nothing lost or repeated).
   * - R2
     - Commands stream to P0 while tenants in P0 (earliest) and P1 are due. The single
       winner is always in P0 and collides with the command, so one command and one event
       pass per 4 cycles, and a delayed command misses the 10-cycle arm bound.
     - high
     - Candidates per partition (R1). The grant stage takes the earliest outside the
       command's partition.
     - ``+test=heap`` (commands to P0 while tenants in P1 and P2 are due, at most 2.0
       cycles per command and per event, arm latency at most 10).
   * - R3
     - Arm X then L on one tenant at deadline D and cancel X. X is granted and dropped,
       and L waits a whole mask window, so its event is valid in cycle 21 to 24. Each
       further tombstone adds about 8 cycles, and tombstone pops took credit.
     - high
     - The partition keeps a live bit per index beside the free bitmap, so a stale root
       shows at once with ``root_live`` low, and purges it in an idle slot with no grant,
       credit or reservation. The planned generation read in an idle read cycle was
       dropped.
     - ``+test=latency`` and ``+test=tombstone`` (one to three tombstones ahead of a live
       timer, expiry at most 20). ``+test=tombstone`` (weight 2 with two tombstones ahead
       of three live timers, exactly two events a period).
   * - R4
     - Past deadlines counted as due back to 2^27. With now at 0x4000000, A at 0x7FFFFFF
       and B at 0xFFFFFFE (past), B sorts after A and expires 2^26 ticks late. An overdue
       root's key also wraps to "not due" after 2^27 ticks.
     - high
     - Past deadlines are stored as the current tick. Arms more than 2^26 ahead, or 2^27
       or more after the tenant's root, are refused. The root's overdue state is kept by
       the saturating key (C2).
     - ``+test=window`` (the far window edge, and a deadline half way round stored as
       now).
       ``make checks-key-unit`` for the 2^27-tick wrap, which no bench run can reach.
   * - R5
     - Stage k+1 writes level k+1 in the cycle in which the operation behind compares
       against it. SRAM clock-to-output, two compares and selects, a forward mux and setup
       come to about 1,550 ps against 1,141 ps.
     - high
     - Stage k compares its sibling with both of stage k+1's candidates in parallel, and
       stage k+1's decision picks the result. One comparator stays in the loop, built as a
       five-level tree.
     - Run ``tmr_part_place``: worst path in the heap at +37.8 ps at SS after detailed
       placement. The partition's sign-off run on the routed database: setup +2.5 ps at SS
       with every heap path met (an estimate on the typical-only SRAM Liberty).
   * - R6
     - An engine that cancels and re-arms T every 8 cycles kept T masked while T held a
       due timer. Refused arms masked T too.
     - medium
     - Only pops mask. The arm's index goes straight from the partition pins to the cookie
       table, so the cookie write still leads the earliest expiry read by six cycles.
     - ``+test=tombstone`` (arms, stale cancels and refused arms to a due tenant every 8
       cycles, expiry at most 20). ``+test=latency`` (past deadlines into an empty tenant,
       each event with its own cookie).
   * - R7
     - Cancel and tombstone pop each incremented the generation, so after 8 cancelled
       uses a late cancel of the first handle hit the ninth timer. After reset a cancel of
       a never-armed handle was echoed as a hit.
     - medium
     - One increment per use, at cancel or at expiry. A cancel of a free index is refused.
       A core reset voids every earlier handle, and a handle repeats after 16 uses.
     - ``+test=window`` (nine rounds on one index, then the stale cancel of the first
       handle is refused, and a never-armed cancel right after reset is refused).
   * - R8
     - With ``hresetn`` alone, the image flops cleared inside the core's sampling window,
       so the core could take a mix of old and default bits. With ``rst_n`` alone,
       ``cmd_ready`` from a synchronously reset flop completed a handshake at the clearing
       edge, so a command was accepted and never answered.
     - medium
     - The image register has no reset and changes only when a new request starts, which
       waits for the acknowledge to fall. ``cmd_ready``, ``evt_valid`` and
       ``ahb_hreadyout`` are gated by the asynchronously asserted synchronizer output.
     - ``+test=image`` (``hresetn`` in each of twelve ``hclk`` cycles of a transfer, one
       whole image each time). ``+test=core_reset`` and ``+test=both_resets`` (resets in
       mid-traffic, with the bench failing ``cmd_ready`` or ``evt_valid`` high while
       ``rst_n`` is low).
       ``make checks-xcheck``.
   * - R9
     - The outline of 122 x 99 um was sized from synthesis area alone. Scan, repair and
       the tree add 8 to 24%, and the 686 SRAM inputs need hold buffers, which gives 56 to
       61% utilization against 52%.
     - medium
     - Outline from (synthesized area without ABC fanout buffers x 1.2 + hold buffers +
       taps + macros) / 0.52, which is 131.3 x 108.0 um at six tenants.
     - Run ``tmr_part_place`` (48.7% at detailed placement). ``make checks-utilization``
       (52% +/- 2): 51.6% on the routed database, which also holds the hold buffers.
   * - R10
     - The 16 um spine held only wires, so it was a plain channel over the 10 um limit.
       With the cookie macros in the centre column it also crossed 41 um of macro, where
       M1 to M4 are blocked and M5 and M7 run north-south, leaving M6 alone for about 145
       bits.
     - high
     - A 10 um spine with no cells, every partition pin on the centre-facing edge, and the
       cookie macros in the east strip.
     - The floorplan check of the top (every gap between partitions at most 10 um, 9.96 um
       in run ``tmr_top_place``). Run ``tmr_top_route_estimate``: a global route of the
       placed top with no overflow, at 11.7% of the resources.
   * - C1
     - Tenant 5 has A due at its root and B 1,000 ticks later. A pop of A is granted, a
       cancel of A lands first, and the partition purges A in an idle slot. The pop arrives
       three slots later, finds B with a matching generation and expires it 1,000 ticks
       early. The top's mask covers its own pops, not the partition's purges.
     - high
     - A pop carries the deadline it was granted for. The partition voids a pop that meets
       a later root or an empty heap, drops a tombstone it meets, and the top returns that
       pop's credit and FIFO reservation.
     - ``+test=tombstone`` (the case at 17 offsets around the deadline, on deep heaps with
       two more timers at the root's deadline, and forty rounds of it in every partition).
       ``+test=slow`` (the case with a successor one tick later, under a 24-cycle tick).
   * - C2
     - A tenant holds A at 100 and B at 200 and gets no credit until tick 2^27 + 1000. A
       is popped on its sticky due bit. B then enters the root register with a key of
       +(2^27 - 800) as a signed 28-bit number and waits another 2^27 ticks.
     - medium
     - Each tenant has a 29-bit key that follows root minus now and saturates at -2^28.
       Due is a key of 0 or less. The min-tree rebuilds it each cycle from the root bus,
       keeping its sign once it passes -2^27.
     - ``make checks-key-unit`` (k-induction against the unbounded key, with a wrap and a
       floor mutant that must fail it). The stall is far longer than a bench run.
   * - C3
     - Tenant 5 is empty and ``evt_ready`` is low. Sixteen arms due at once each reuse
       index 0 as the previous expiry frees it, so the 17th arm gets the first handle
       again, and the engine's late cancel of the first timer kills the 17th.
     - high
     - An expired timer's index is freed only when its event is accepted at the east edge,
       and the release goes back to the partition.
     - ``+test=window`` (sixteen due arms with ``evt_ready`` low, then a seventeenth that
       repeats no handle, and the cancel of the first handle is refused).
   * - C4
     - A and B, both due at 100, with A at the root. A is cancelled at 50, but the root
       does not change, so its generation is not read again and it stays live. At 100 A
       takes a grant and is dropped, and B's event comes after about 22 cycles. The
       reservation of such a pop was never returned, so 256 of them stop all expiries.
     - high
     - A cancel that hits the root marks it stale at once. Every void pop and every pop
       that drops a tombstone returns its credit and FIFO reservation.
     - ``+test=tombstone`` (root cancels 4 to 50 cycles before the deadline, B at most 20
       for cancels 20 or more cycles ahead). Every run ends reading ``FIFO_LEVEL`` 0 and
       ``TOMBSTONES`` equal to the successful cancels, and arming a due timer into every
       tenant.
   * - C5
     - Tenant 0's root is a tombstone with a due timer behind it. Tenant 1, in the same
       partition, sends a command every slot, so the purge never gets an idle slot and
       the stale root is never seen as due. Due timers of that partition also lose every
       slot while another partition has a due candidate.
     - high
     - The partition asks for a purge slot with ``purge_req``. After ``PURGE_WAIT`` slots
       in a row in which commands hold back a partition's purge or due candidate, the next
       slot carries no command. A purge held back by pops blocks further pops instead.
     - ``+test=fairness`` (the case in every partition, with and without due timers in the
       others, not in the sign-off list). ``+test=heap`` (a purge under pops in nearly
       every slot of its partition).
   * - C6
     - Another slave drives ``ahb_hready`` high. A write in the first cycle after
       ``hresetn`` ends is not captured, because the block's registers are still held by
       the synchronizer, yet the data phase ends OKAY once ``ahb_hreadyout`` rises. A
       bench that ties ``ahb_hready`` to ``ahb_hreadyout`` hides it.
     - medium
     - The address-phase registers have no reset. ``ahb_hreadyout`` stays low for a
       captured transfer until the registers leave reset, and the transfer then completes.
       A capture left from before the reset is cleared by the raw ``hresetn`` pin.
     - ``+test=fabric_reset`` (``ahb_hready`` from another slave, a read or write in the
       first cycles after ``hresetn`` at six release phases, read back).
   * - I1
     - The partition had signal pins on M4 and M6. A copy mirrored about the x axis (P2 in
       MX, P3 in R180) maps a pin at y to H - y, and no height puts both grids on track,
       since that needs y + H at 24 nm modulo 48 and at 32 nm modulo 64 at once.
       ``place_macro`` stopped with MPL-0005.
     - high
     - Every signal pin on M4, and a die height of 2,273 M4 pitches (109.104 um), so that
       mirrored copies land on the top's grid.
     - The mirror check built with the partition views (R0, MY, MX and R180 copies, no pin
       off the M4 grid), which must fail a damaged abstract. Run record *First placement
       of the top*.
   * - I2
     - The 30 um centre column needs about 5,400 um2 of its own logic in 7,400 um2 of rows.
       Global placement of the top reverted twice near 25% overflow, spread cells into the
       strips beside it, and repair inserted 2,540 buffers.
     - high
     - Each strip's width is derived from its synthesized cells, grown by a fifth and
       placed at 60% of its rows, and the die follows: a 45.36 um centre column and a die of
       379.73 x 230.58 um.
     - Run ``tmr_top_place``: global placement without a revert, detailed placement at
       +25.5 ps, the centre column 55.5% full. The floorplan check of the top holds the
       centre fill.
   * - I3
     - ``rst_n`` is the one partition input without a boundary register. It drives about
       4,600 flops and the clock-gate enables in the 588 ps that the partition budget
       leaves, and it was the worst path at -1.0 ps on the 135.4 x 111.5 um outline.
     - medium
     - None. It meets on the 131.3 x 108.0 um outline, and after routing it is the worst
       setup path of the partition at +2.5 ps. A boundary register, duplicated as the
       fanout needs, would give it a whole cycle and is the first change if it misses.
     - Runs ``tmr_part_place_outline_135`` and ``tmr_part_place``, and the partition's
       sign-off run (reset input to a free-handle flop, +2.5 ps at SS).
   * - I4
     - The flow reads the functional constraints with ``scan_en`` free, so every SE pin was
       a single-cycle endpoint. Placement buffered the 5,900-pin net as a chain of 33
       buffers at -1,333 ps, repair could not rebuild it, and legalization failed.
     - high
     - ``scan_en`` gets a multicycle path of eight core cycles (seven for hold) in the flow,
       since it changes only under the 10 ns tester clock. Sign-off holds it low by case
       analysis instead.
     - Runs ``tmr_part_place_scan_enable`` and ``tmr_part_place`` (-173.7 ps to +37.8 ps).
       ``make checks-scan-shift``, which asserts the eight-cycle rule and must fail a fast
       scan enable.
   * - I5
     - With the strips sized, the density force pushed about 950 cells of the AHB registers,
       the credit gate, the intake and the top-level glue across P1 into the nearly empty
       east strip. Their wires ran round P1 through the spine, where no buffer can stand,
       and a credit counter's own loop read -243.5 ps after a global route.
     - high
     - The east strip is an exclusive fence for the cookie table and the FIFO during global
       placement, removed before repair and legalization.
     - Runs ``tmr_top_route_unfenced`` and ``tmr_top_place``, record *Top placement on
       sized strips*.
   * - I6
     - ``evt_ready`` enters on the east edge with 530 ps gone, passes the FIFO's taken gate
       and crosses the spine into the FIFO reservation count of the grant stage, under
       600 ps for 150 um and the count.
     - medium
     - The grant stage frees a FIFO place on a registered release strobe from the east
       strip, so the count has a cycle of its own. The reservation still covers every
       event in flight, since a place is freed one cycle later than before.
     - Runs ``tmr_top_route_estimate`` (-27.0 ps, the worst path of the top, before the
       register) and ``tmr_top_cts`` (+55.2 ps at detailed placement after it, and the path
       gone from the list). ``+test=workload`` and ``+test=heap`` (FIFO full with
       ``evt_ready`` low, nothing lost, 2.000 cycles per event).
   * - I7
     - The top's chains were cut from one order of all its flops by place, so they passed
       between ``hclk`` and ``clk`` flops 765 times. In shift mode both clocks come from the
       tester in phase, and the ``clk`` tree reaches its flops over 200 ps after the ``hclk``
       tree, so the hops missed hold by up to 88.6 ps at SS in flat timing.
     - high
     - The ``hclk`` flops lead the first top chain, so a chain changes clock at most once,
       and a lockup latch open while ``hclk`` is low stands at that change.
     - ``make checks-scan-shift`` on the routed top (chain 16 through ``scan_lockup_16``),
       and the shift-mode hold of the top's sign-off run, in which no path between the two
       clocks misses hold.
   * - I8
     - Timed alone, the partition's gated and free clock branches part at its clock port,
       whose driving cell gives them 5.2 ps in favour of hold. Flat, both share the top's
       clock buffer, and a level 5 heap path that meets hold by 0.6 ps alone misses by
       3.0 ps at FF in all four copies.
     - medium
     - None yet. The partition's hold repair needs about 5 ps more margin.
     - Flat timing, record *Flat timing of both levels*. Open.
   * - I9
     - ``part_rst_n`` is a register without reset, so a netlist started from all ones
       runs the partitions out of reset for the first ``clk`` cycle, and a partition
       assertion on its own state fires then. The hardware is reset long after that cycle.
     - low
     - None yet. The assertions should wait for the first reset.
     - The top's sign-off run, gatesim from the all-ones start. Open.
