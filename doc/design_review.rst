=============
Design review
=============

The plan was checked before design work by working concrete cases through it: area and
pin counts against the floorplan, budgets across boundaries and corners, and the design's
own hazards. R1 to R10 are the faults found in the first round. C1 to C6 come from a
second round on the revised plan, and every one of them held. I1 to I37 are faults that the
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
       placed at 60% of its rows, and the die follows (now a 45.04 um centre column and a
       die of 381.56 x 230.58 um, with the west strip of I34).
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
     - The top's flops are ordered by clock, so a chain changes clock at most once, and a
       lockup latch open while the launching clock is low stands at that change. The
       ``clk`` flops now come first (I21), so chain 19 changes from ``clk`` to ``hclk``
       through ``scan_lockup_19``.
     - ``make checks-scan-shift`` on the routed top, and the shift-mode hold of the top's
       sign-off run, in which no path between the two clocks misses hold.
   * - I8
     - Timed alone, the partition's gated and free clock branches part at its clock port,
       whose driving cell gives them 5.2 ps in favour of hold. Flat, both share the top's
       clock buffer, and a level 5 heap path that meets hold by 0.6 ps alone misses by
       3.0 ps at FF in all four copies.
     - medium
     - The partition's routed ECO mends hold within 15 ps of a miss (was 5 ps). Its views
       are written one corner a session from the SDC without the clock port's driving cell.
     - Flat timing of the 15:58 partition under the earlier top (``build/s3/flat``): no
       endpoint inside a partition misses hold at FF. Flat timing of the top rebuilt at 21:42
       on that partition: hold +5.1 ps at FF, none inside the partitions (record *Flat
       timing of both levels*). Flat timing in ``make signoff`` from an empty ``build/`` at ``303ff3b``: hold +7.1 ps at FF inside the
       partitions.
   * - I9
     - ``part_rst_n`` is a register without reset, so a netlist started from all ones
       runs the partitions out of reset for the first ``clk`` cycle, and a partition
       assertion on its own state fires then. The hardware is reset long after that cycle.
     - low
     - The reset stage is cleared without a clock edge by the synchronizer's output and
       released one cycle after it (commit 96baefd), so the partitions enter reset with
       ``rst_n``. ``cmd_ready`` and ``evt_valid`` fall at a ``clk`` edge with a clocked port
       reset behind the synchronizer, and the top logic is cleared a cycle later (commit
       98f0c8f), so no port accepts a transfer while the logic behind it is in reset.
     - ``+test=core_reset`` (transfers at the first two edges in reset at most, responses at
       the first four, ports that change only at a ``clk`` edge, ``cmd_ready`` first high
       261 edges after the release). ``make checks-reset-negative`` gates ``cmd_ready`` and
       ``evt_valid`` with the core synchronizer's output again, which asserts without a
       clock edge, and the core reset run must then fail on one of them changing between
       ``clk`` edges. The top's third whole run and both whole runs in ``make signoff``
       from an empty ``build/`` at ``303ff3b``: gatesim passes from every start, all ones
       included.
   * - I10
     - The top fed each partition through M7 straps 21.6 um apart, with M8 and M9 at the
       same pitch, so the partitions' current ran sideways in their M6 straps and in the
       top's M7. Static drop read 0.88% (VDD) in the partition against its 0.5% share and
       4.05% at the top against 1.5%.
     - high
     - A drop budget per segment (specification, *Power*). M7 straps every 5.4 um over each
       partition, M8 and M9 every 5.4 um, and bump rows centred on the die. About 70% of M7
       over a partition stays free for signals.
     - Partition whole run on the new feed points: 0.41% and 0.33% (record *Partition
       sign-off*). The top's third whole run: 0.66% and
       0.65% (record *Power grid from a drop budget*). In ``make signoff`` from an empty ``build/`` at ``303ff3b``: partition
       0.41% and 0.33%, top 0.66% and 0.65%.
   * - I11
     - The top's hold at FF read -19.0 ps at 141 endpoints after routing. Global route had
       repaired with a 10 ps margin, and 169 of the 170 extracted misses were in the strips,
       whose clock branches came 37 to 46 ps later on the routed top than at global route.
     - high
     - The strips' port registers hang on taps of their own, fed from the clock pin and
       balanced to the mean register arrival, and global route repairs hold 20 ps past
       zero, the worst loss measured elsewhere (19.4 ps).
     - The top's third whole run: hold +12.8 ps at FF in both modes. The top's run in
       ``make signoff`` from an empty ``build/`` at ``303ff3b``: +14.2 ps at FF for registers, +4.4 ps on the ``scan_out[19]`` output in shift
       mode.
   * - I12
     - 431 pins of the routed top were over the 320 ps slew limit at SS, on unbuffered spine
       legs up to 250 um long and on the core reset tree's 597 um top net, which global
       route's estimate read within the limit.
     - medium
     - Every net over 100 um gets a BUFx12f driver, the reset tree a root level, and slew
       is repaired 20% under the limit before and after the hold repair. The third run
       still read 8 pins over: legs of 132 um and more across the spine, which held no
       row, and ``scan_mode``, which repair leaves alone as a constant. The spine now
       keeps a band of four repeater rows with taps; every leg across a spine segment gets
       a BUFx12f halfway along it, and ``scan_mode`` a chain of BUFx12f with a relay every
       60 um.
     - Global route on the third build's views: 0 pins over (record *Spine legs and the
       repeater band*, three attempts). The top's fourth whole run: 0 pins over at SS, and
       its run in ``make signoff`` from an empty ``build/`` at ``303ff3b``: 0 pins over, worst 312.0 ps.
   * - I13
     - The top's port registers in the west and east strips were clocked up to 69.5 ps
       from the mean register arrival at SS, against 58.8 ps, on branches that the tree
       builder balanced on its wire estimate.
     - medium
     - As I11: one tap for each strip, fed ahead of the register tree and balanced with
       the partitions.
     - Tree stage 14.0 ps, global route 21.1 ps (runs ``tmr_top_cts_branches``,
       ``tmr_top_global_route_slew``). The top's third whole run: 30.2 ps at SS, none over;
       its run in ``make signoff`` from an empty ``build/`` at ``303ff3b``: 15.2 ps.
   * - I14
     - The top was placed on the views of the 12:45 partition while the partition was
       built again, so the top's run, the levels check and flat timing read different
       partition databases.
     - medium
     - ``make tmr_part-handoff`` writes the views from the final partition, the top is built
       from its floorplan on them, and the committed hand-off views are compared with a
       fresh build by sign-off's ``rebuilt`` check.
     - Rebuilt check of both whole runs, which read the same partition GDS.
   * - I15
     - On the root and result buses the top's share of the path, from the partition pin to
       the min-tree and result registers, is 705.7 to 751.5 ps on the root bus and 596.1 to
       625.8 ps on the result bus against the 588 ps that the partition's constraints leave
       to the top, in all four copies of the top rebuilt at 21:42. Three pins miss their
       hold share by up to 0.8 ps. The whole paths meet hold in flat timing, and setup but
       for one min-tree endpoint, because the partition uses little of its half.
     - medium
     - The split moves: the partition's root and result outputs leave from registers
       through at most two gates (+337.8 and +366.5 ps of slack at 588 ps), so the top takes
       820 ps of them and the partition 321 ps, and the partition holds its outputs 20 ps
       past the hold time (specification, *Port budgets*). The partition was built again
       on the new constraints.
     - ``make checks-port-budgets`` in ``make signoff`` from an empty ``build/`` at
       ``303ff3b``: every group passes in all four copies (root bus 731.2 ps of 820 at worst).
   * - I16
     - The top's GDS merge took every cell of the partition's GDS by name, and both levels
       name their DEF vias alike. The wide-strap partition's ``VIA45_1_2_58_58`` (M5
       0.408 um) replaced the top's (0.12 um) and shorted the top's VDD and VSS straps at
       (1.476, 115.290), and earlier the top's vias had replaced the partition's.
     - high
     - The partition's via cells get a prefix before the merge
       (``flow/tmr_top/part_gds_vias.py``).
     - LVS of the top's third whole run: clean.
   * - I17
     - The partition's M4-M5 via arrays over its SRAM supply pins have M4 enclosures
       0.096 um tall, four times the minimum width, which rule M4.W.3 forbids (1,927
       markers, and 34 of M4.S.2 beside them, in the top's sampled windows). The partition's
       own run drew none of them in 36 of 154 windows, and the old merge hid them.
     - medium
     - After pdngen, each such via is drawn again one track tall (0.024 um), as the kit's
       VIA45 is, and 0.024 um short of the bar's ends, where the SRAM's signal pins sit on
       the same track (``flow/tmr_part/pdn.tcl``). pdngen's connect options leave the
       enclosure as tall as the bar.
     - DRC of the partition's fourth whole run (36 windows, and 36 more drawn with
       ``--seed 7``): 0 markers beyond stock. The top's fourth whole run: 0 markers beyond
       stock in 183 of 912 windows, where the third drew 1,961.
   * - I18
     - The partition's ``rst_n`` reaches about 2,000 synchronous reset gates through a chain
       of BUFx16f, up to 450 ps at SS, after the 588 ps that its constraints left to the top.
       A build on the new output budgets ended its ECO at -4.0 ps on that chain (-29.3 ps
       routed), while the top's share of the same input is 317 to 373 ps.
     - medium
     - The core reset input leaves the top 440 ps and the partition 701 ps (specification,
       *Port budgets*).
     - The partition's fourth whole run: setup +11.4 ps at SS, on the same reset input, and
       the top's share up to 442.1 ps, 2.1 ps over. The partition's global route stage now
       rebuilds the chain as a tree of 20 um leaves, 80 um trunks and one root, as the top's
       does (``flow/common/trees.tcl``). In ``make signoff`` from an empty ``build/`` at
       ``303ff3b``: global route +10.3 ps, the partition's run +14.7 ps at SS with no reset
       path among the worst, and the top's share of the reset 369.4 ps of 440 at worst
       (``make checks-port-budgets``).
   * - I19
     - The top's ECO repaired setup and slew on the parasitics of the routed database before
       it, and the new and changed nets had none. Sizing that the repair counted +5.1 ps for
       read -1.3 ps once routed and extracted, and 8 pins stayed over the slew limit.
     - medium
     - The ECO runs twice (``13_eco_1`` and ``13_eco``), each on the extraction of the stage
       before it, and each round writes its own extraction.
     - On the third build's views: the second round read +3.8 ps after the first and ended
       at +5.0 ps, hold +7.7 ps, no slew pin over. On the fourth build the first round took
       the top from -36.6 to -16.6 ps, and the second found nothing that sizing mends: the
       remaining miss is a scan hop (pending list).
   * - I20
     - The spine band's rows abutted the rows of the strips and the centre column at the
       same height. pdngen gave each of the five joined M1 and M2 rails a V1 array over the
       band's piece only, so the centre column's cells on those rails hung on M1 fed from
       its ends: static drop 8.34% (VDD) and 7.98% (VSS) at ``clkbuf_part`` in the top's
       fourth whole run, against 1.5%.
     - high
     - The band's rows start and end ten sites short of the rows beside them (commit
       ``04ab9d3``); the grid stage then draws an array on every piece of those rails.
     - The top's run in ``make signoff`` from an empty ``build/`` at ``303ff3b``: drop 0.66%
       (VDD) and 0.65% (VSS).
   * - I21
     - The top's stitcher puts the fabric clock's registers at the head of the first scan
       chains. The head of chain 16, an AHB status register at the north end of the centre
       column, is about 230 um from its ``scan_in`` pin on the south edge, and the
       functional mode times that hop against the 1,176 ps bound from ``clk`` to ``hclk``
       from the pin's input delay: -17.2 ps at SS in the top's fourth whole run and in flat
       timing (+30.2 ps in the third).
     - medium
     - The core clock's flops come first in the stitch order, so every chain starts in the
       core clock's domain, and the fabric clock's flops end the last chain after a lockup
       latch, where the hop to ``scan_out`` starts at the fabric clock's edge.
     - ``make signoff`` from an empty ``build/`` at ``303ff3b``: chains 16 to 18 hold only
       core clock flops, and chain 19 ends at ``u_regs/image[131]`` after one lockup latch.
       The top's run and flat timing read setup +6.1 ps at SS. The chain's end drives
       ``scan_out[19]`` from the fabric clock, a crossing that sign-off listed; it is entered
       as a test-only crossing, and its shift-mode hold reads +4.4 ps at FF.
   * - I22
     - The floorplan check read a routed net's wire shapes by a method that the database
       has not got, and stopped after its channel lines. ``make checks-channels`` read only
       those lines, so on a routed top it passed a script that had stopped. On the fourth
       build the spine band's fillers also made the spine an occupied gap, which was then
       not measured.
     - medium
     - The rule fails when the script stops; the wires are read with the database's wire
       decoder; at the top, a gap holding only buffers, fillers and decaps is a plain
       channel.
     - ``make checks-channels`` on the fourth build's final top: both spine halves 9.96 um,
       routing layers pass; ``make checks-channels-negative`` still fails the widened
       spine.
   * - I23
     - At a release only the design's own bench counts for mutants. The top bench alone
       caught 25 of the partition's 30 overall mutants, one short of the bar. The stage 2
       ``take_right_short`` equal group over deadline bits 18 and 19, stuck at 1, was caught
       by the partition's unit bench only, since the tick would have to pass 2^18.
     - medium
     - ``+test=boundary`` arms near timers among far ones a few ticks past a multiple of
       2^b, whose low bits are smaller, so a compare that reads bit b and above as equal
       promotes a far timer. It runs at the end of ``+test=heap``, since sign-off takes
       twelve runs at most.
     - Mutants of the partition by the top bench alone: 26 of 30 and 14 of 20 (record
       *Mutants*, boundary test). The heap run with the group stuck at 1 by hand fails at
       cycle 76,035.
   * - I24
     - A second ``make signoff`` from an empty ``build/`` (at ``2fd5747``) built a top that
       differed from the first after global route. Hold repair on eight threads placed the
       same 2,453 buffers but inserted one of the last 17 in another order, so buffers and
       nets took other names, the routers differed, and the top's Liberty views and bus
       slacks no longer matched the committed ones (``rebuilt`` and the bus plan check
       failed).
     - medium
     - Hold repair runs on one thread (``5591ebf``). Builds then gave one of two tops: in two
       checkouts, the routed top equals the first run's, while four runs from the main
       checkout gave two cells other pin access points and one clock net another route.
       Repair from the incremental route's start to hold now runs on one thread, and two
       checkouts gave the same global route. That top's ECO needed repair, and its router
       stopped on a pin without access, after which the same session rerouted every net and
       stopped on 114 markers. The ECO now starts a new attempt from its input with those
       nets' wires destroyed too, and moves pins that the extracted nets read over the slew
       limit behind a buffer of their own.
     - Release 1.1 (``74cad5d``), ``make signoff SIGNOFF_FLAGS=--release`` from an empty
       ``build/`` in a third checkout: global route database, routed SPEF, netlist and views
       equal those of the main checkout's build, and ``rebuilt`` passes (record *Release
       runs*).
   * - I25
     - The first build of the top with single-thread repair failed ``electrical``: 19 pins
       over the slew limit at FF and 8 at TT, all loads of ``u_credit/net3010`` (75 loads on a
       BUFx16f, up to 343.2 ps at FF). The ECO had called ``repair_design`` for them, and it
       changed nothing, since it reads slew on its own wire estimate.
     - medium
     - The ECO lists the pins over the limit on the extracted parasitics and moves each
       net's group behind a BUFx4f at the group's centre (``0f33b31``): 37 pins on two nets.
     - Top's sixth whole run: ``electrical`` passes, worst 284.6 ps at SS and 280.8 ps at FF
       (record *Top sign-off run*) and release 1.1.
   * - I26
     - A weight change loaded the tenant's credit counter with the old weight: ``weight_load``
       came in the cycle of the take, when ``core_weight`` still held the old value. After
       writes of 3, 7 and 2 with ``CREDIT_PERIOD`` 0xFFFF, tenant 9 gave 1, 3 and 7 events.
     - high
     - ``weight_load`` is registered, so the counter loads the new weight in the cycle after
       the take (``98f0c8f``).
     - ``+test=image`` (``weight_reload``, and ``credit_exact`` in its first period).
   * - I27
     - Under a command in every slot to one partition, a due timer there never expired: each
       empty slot went to the purge of a renewed stale root, and the aging count of a due
       candidate stopped while the purge blocked pops. A stale root above a lower tenant whose
       roots kept going stale was never purged, so a live timer behind it never expired.
     - high
     - The purge takes stale roots round robin. A first candidate held back by a command
       counts towards the empty slot whether or not the purge blocks pops, and an idle slot
       that went to the purge while a candidate waited gives the next grant to the pop
       (``98f0c8f``). The bounds are stated in the interface, section Rate and order.
     - ``+test=heap`` (fairness section: both cases in every partition, and four commands in
       five slots under a stream).
   * - I28
     - A core reset in mid status transfer reloaded ``status_core`` with the cleared counters
       while the fabric could be sampling it: reads in reset returned ``ARMS`` 0 and ``TICK``
       0.
     - medium
     - ``status_core`` loads only out of reset (``98f0c8f``).
     - ``+test=core_reset`` (``status_in_reset``, 20 resets).
   * - I29
     - ``cmd_ready``, ``evt_valid`` and ``ahb_hreadyout`` were gated by a synchronizer output
       that the pin cleared without a clock edge, so they could change inside the neighbours'
       setup and hold window.
     - high
     - A clocked port reset gates ``cmd_ready`` and ``evt_valid``, the top logic's reset
       register follows it a cycle later, and the fabric synchronizer asserts at an ``hclk``
       edge (``98f0c8f``).
     - Port timing monitor in every run, ``+test=core_reset`` (``reset_in_transfer``) and
       ``make checks-reset-negative``.
   * - I30
     - The top's timing models gave ``clk`` the latency to the partitions' clock pins without
       their own insertion (138.1 and 140.4 ps at SS), with the minimum above the maximum at
       FF. A chip tree balanced to them would put the block's registers about 260 ps late.
     - high
     - The views stage measures the latency at every register clock pin, the partitions'
       insertion included, and writes it into each model.
     - ``make handoff-views`` stops on models whose clock tree paths disagree with their own
       arcs, and ``make handoff-clock-tree-negative`` shows it failing on the earlier models.
   * - I31
     - With the aging of I27, a first candidate held back by a command counted towards an
       empty slot even while another partition's pop took the slot. The workload run, with
       commands spread over all partitions, then lost three command slots: 2.013 cycles a
       command, against the goal of 2.
     - medium
     - Slots in which another partition's pop is granted count only towards 15 slots
       (``DEFER_WAIT`` - 1), and slots without a pop still towards 3 (``PURGE_WAIT`` - 1,
       ``8deeb56``). The bound on a first candidate's wait is stated in the interface, section
       Rate and order.
     - ``+test=workload`` (2.000 cycles a command, judged by the goal in the top's whole
       run); ``+test=heap`` (fairness section, where no other partition pops).
   * - I32
     - With the fabric reset synchronizer clocked and scanned (I29), chain 19 ends on
       ``u_fabric_reset/stable``, early on the ``hclk`` tree. ``scan_out[19]`` was timed
       against ``clk``, and its shift-mode hold missed by 17 to 19 ps at every corner.
     - medium
     - ``scan_out[19]`` is timed against ``hclk``, the clock of the chain's last flop, in
       both modes, so the flow's hold repair sees it too.
     - The top's whole run (``slack``, output hold in shift mode) and ``make
       checks-flat-timing``.
   * - I33
     - With the fabric reset synchronizer clocked, ``hresetn`` alone reaches the data pin of
       its first flop. The pin had a path bound but no input delay, so flat timing counted
       that data pin as unconstrained in functional mode.
     - low
     - ``hresetn`` gets an input delay of zero on ``hclk`` beside its path bound.
     - ``make checks-flat-timing`` (no unconstrained endpoint).
   * - I34
     - The top built on ``8deeb56`` overflowed at global route after repair: 39 overflows, and
       the die-edge column beside the command pins over its vertical capacity at y = 81.5
       um. The incremental route detoured nets of the 5.4 um west strip, whose routing on M2
       to M6 ends at the partitions, to 3.2 ns of slew, and the stage read -2,523 ps.
     - high
     - The west strip keeps at least 7.56 um.
     - The top's global route report (overflow and slack) on the next build.
   * - I35
     - With the fabric reset synchronizer clocked (I29), ``hrst_n`` stays high for two
       ``hclk`` edges after ``hresetn`` falls. The data phase of a write cut by the reset
       landed at the first, and the image took it at the second. A cut write of ``CTRL`` 0
       stopped the tick until the reset values arrived, up to 40 ``clk`` plus 20 ``hclk``
       cycles after the release.
     - high
     - The data-phase write is also gated by the raw pin. Only a write whose data phase ends
       at the very edge at which the pin falls can still land, and a register can then take
       it in part (integration notes, Resets).
     - ``+test=fabric_reset`` (56 writes to ``CTRL`` and ``TICK_DIV`` cut at swept phases of
       the image handshake, each followed by timers that must expire on time) and the
       crossing entry of ``hresetn`` in the top's whole run.
   * - I36
     - In the top's whole run on ``8deeb56``, a min-tree AOI21x1 with 23 loads drove 23.24 fF
       at FF against its limit of 23.04. The flow's own extraction gave the net 20.3 fF, so no
       repair saw it.
     - medium
     - The top's repairs at global route and in the ECO aim 20% under the capacitance limit,
       and the ECO moves half the loads of a driver within 15% of it on the extracted nets
       behind a buffer.
     - The top's whole run (``electrical``).
   * - I37
     - The tree stage balances the strips' clock branches on the placement estimate. On the
       top built at ``283b1f2`` the routed east strip's registers came 60.0 ps before the mean
       register arrival at SS, and ``u_fifo/evt_data[56]`` 66.6 ps, against 58.8 ps of port
       register skew (44 of 176 port registers over).
     - medium
     - The ECO measures each strip on the extracted nets and puts BUFx4 delays ahead of a
       strip that is more than 20 ps early, until it is within 20 ps.
     - The top's whole run (``clocks``, port skew).
