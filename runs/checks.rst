Project checks beside sign-off
==============================

Five checks cover what the sign-off command does not measure: a proof of the min-tree's
saturating due key, a four-state reset simulation of the top RTL, a scan shift simulation of
every chain, the SLVT share and the partition utilization. Each has a make target in
``flow/checks/rules.mk`` and a negative target that must see it fail on a damaged input from
``tests/cases/``. ``make checks`` runs them all and ``make checks-negative`` runs the damaged
cases. A missing file, an unparsed line, a crash, a time-out or an undecided proof fails the
target.

The databases are the latest that the flows write: the partition's ``8_place.odb`` and the
top's ``7_place.odb`` (``CHECKS_PART_DB``, ``CHECKS_TOP_DB``). The first top runs read
``6_stitch.odb``, before the top reached detailed placement, and gave the same chains.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - check
     - target
     - figure
     - result
   * - key unit proof
     - ``checks-key-unit``
     - k-induction at depth 6, 6 of 6 covers reached, 19 s
     - pass
   * - four-state reset
     - ``checks-xcheck``
     - 0 unknown samples in 1,277 clk and 751 hclk cycles, 45 responses, 24 events
     - pass
   * - scan shift, partition
     - ``checks-scan-shift-part``
     - 4 chains of 1,159 and 1,160 flops, 4,638 flops, 0 mismatches in 1,612 bits
     - pass
   * - scan shift, top
     - ``checks-scan-shift-top``
     - 20 chains, 16 through the partitions, 23,810 flops, 0 mismatches in 13,020 bits
     - pass
   * - SLVT share
     - ``checks-slvt-share``
     - partition 19.3%, top 20.5%, whole block 19.6% of 158,492 cells
     - pass
   * - partition utilization
     - ``checks-utilization``
     - 48.6% of 14,183 um2 against 52% +/- 2
     - **fail**

Key unit proof
--------------

``formal/key_unit.sby`` proves ``tmr_min_tree`` as written, with tenant 0 driven and every
other tenant held empty. The harness keeps the true root - now of tenant 0 as a 32-bit
number that never wraps, and marks the tenant saturated once that value reaches -2^28. Three
properties are checked at the candidate output, two cycles after the key: a root whose true
key is 0 or less is due, a root whose true key is positive is not due unless the tenant is
saturated, and a saturated tenant stays due through every later root until its heap empties.
The key register itself must equal the true key, or the floor once saturated, which makes
the properties inductive.

The assumptions are what the partition and the arm window give:

* every root lies at most 2^26 ticks ahead of the tick counter, since every entry was armed so;
* a root that follows a held root is a later entry less than 2^27 ticks after it, or an arm
  that lands ahead of it and at most 2^26 ticks behind the counter.

The last bound stands for the few ticks between an arm's window check, where it is clamped to
the counter, and the root bus. It is far wider than that pipeline and the proof still holds.

The counter starts at any value, so the wrap past 2^27 is met within two cycles of a fresh root
at -2^27, and induction covers the 2^27 ticks that no simulation reaches. The covers show
that the wrap, a deep overdue key under a successor, an arm ahead of the root and a successor
2^27 - 1 ticks late are all reachable under the assumptions.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - mutant (``tests/cases/``)
     - change
     - result
   * - ``key_unit_wrap.sed``
     - wrap detected on ``3'b010`` instead of ``3'b011``
     - base case fails at step 3
   * - ``key_unit_floor.sed``
     - the floor is no longer held
     - base case passes, induction fails

The floor mutant is found by induction alone, because its fault lies 2^27 ticks after a root
appears.

Four-state reset simulation
---------------------------

``scripts/xcheck/tmr_xcheck_tb.sv`` runs the top RTL in Icarus with the kit's clock gate model
and the macro models, and forces no value inside. Clocks run for two cycles on the unknown
state, then both resets fall together and each rises after 16 cycles of its own clock, its
minimum length. From the release of both on, every control
output (``cmd_ready``, ``rsp_valid``, ``evt_valid``, ``ahb_hreadyout``, ``ahb_hresp``,
``scan_out``) is sampled in the middle of every cycle of its clock. Traffic follows in every
partition, with a cancel, a bad opcode, a missing tenant and a stalling event port, then a core
reset alone with events pending and a fabric reset alone in the data phase of a write.

The negative case (``tests/cases/xcheck_lost_reset.sed``) removes the reset of the slot phase
flop in the command intake. ``cmd_ready`` is then X from the release on::

    XCHECK UNKNOWN cmd_ready = 0000000000000000000000000000000x at 329.280 ns
    XCHECK FAIL: cmd_ready not high 2000 cycles after reset

A first negative case removed the reset of the response valid flop and passed, because a flop
whose reset reads X takes the else branch in simulation and loads a known value from logic that
is already reset. For the same reason the bench gives the unknown state only two cycles before
the reset. An X that such optimism hides in RTL is only found by the netlist runs of sign-off.

Scan shift simulation
---------------------

``scripts/scan_shift/scan_chains.tcl`` traces every chain in the database from ``scan_in[k]``,
through buffers and inverters, to a ``scan_out`` port. It fails on a fork, an open pin, a flop
on two chains or a scan flop on none. It writes the chain list (input, output, length,
inversions), the netlist without taps and the bench's ports. At the top, a chain that enters a
partition continues from that partition's chain list. The traced order equals the stitching
stage's own list flop for flop.

``scripts/scan_shift/tmr_scan_tb.sv`` then runs in Icarus with the kit's cell models, renamed for
the LVT and SLVT flavours, and the macro models. It shifts a random pattern through every
chain at 100 MHz, captures for 8 cycles with ``scan_en`` low and shifts a second pattern. Each
output bit is compared with the bit that entered exactly one chain length earlier, inverted
where the chain has an odd number of inversions, on 200 bits a shift after the chain has filled.
An assertion fails any ``scan_en`` change less than 8 clk cycles after the previous one, which
is the obligation of the flow's multicycle path on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - negative case (``tests/cases/``)
     - result
   * - ``scan_chain_longer.awk``, chain 1 listed with one flop more
     - 211 of 402 bits mismatch on chain 1
   * - ``scan_enable_fast.args``, capture window of 3 cycles
     - ``SCAN FAIL: scan_en changed 3 clk cycles after its last change``

The partition run takes 2 min 43 s. The top reads its own netlist and four copies of the
partition's, 158,000 cells in all. Its first run, on the stitched database, stopped at the
20-minute limit (``vvp exit 124``), so the limit of the scan runs is now an hour. The runs on
the stitched and the placed database then passed in 27 min each::

    SCAN FIGURE chain 15 scan_in[15] scan_out[15] length 1160 inverted 0 checked 712 mismatches 0
    SCAN FIGURE chain 16 scan_in[16] scan_out[16] length 1314 inverted 0 checked 404 mismatches 0
    SCAN PASS: 20 chains, longest 1315 flops

The partition netlist in these runs came from a placement newer than the abstract that the top
was floorplanned with. Its chain lengths are unchanged.

SLVT share and utilization
--------------------------

``scripts/slvt_share.tcl`` counts standard cells by threshold flavour, leaving out taps, fill and
macros, and holds each level and the whole block (the top's own cells and four partitions) to
28%. ``scripts/utilization.tcl`` divides the area of cells, taps and macros by the core area,
as the floorplan check does, and holds the partition to 52% within 2 points. The damaged cases
swap every RVT cell of the partition to SLVT (74.7%) and cut its core in half (96.5%).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - partition, ``8_place.odb``
     - cells
     - SLVT
     - utilization
   * - first placement record
     - 27,867
     - 18.4%
     - 48.3%
   * - current
     - 28,516
     - 19.3%
     - 48.6%

The partition misses its utilization by 3.4 points at placement. The clock tree, hold
buffers and repair are still to come. On ASAP7 the cell area commonly grows 8 to 24% from the
scan netlist to routing, and 8% would bring the partition to about 50.8%, so the final figure
may reach the band without a new outline. The miss stands until
the final database is measured.

Not yet covered
---------------

* The final databases (``6_final.odb``) of both levels, which the flows do not yet write.
* Scan capture: the bench checks shift only, and the captured bits are flushed unchecked.
* The four-state check runs on RTL. Netlist X checks rest on the sign-off gate simulations.

Routed partition
----------------

Once the partition was routed, the two area checks were run again on its final database
(``make checks-utilization checks-slvt-share CHECKS_PART_DB=build/tmr_part/14_final.odb``,
with the top still at detailed placement). The clock tree, hold buffers and repair bring the
partition into its utilization band, and the checks now read the final database by default.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - placement
     - final
   * - partition cells
     - 28,546
     - 33,235
   * - partition utilization
     - 48.6% (fail)
     - 51.6% (pass, 52% +/- 2)
   * - partition SLVT share
     - 19.3%
     - 17.0%
   * - whole block SLVT share
     - 19.6% of 158,492 cells
     - 17.8% of 177,354 cells

Final databases of both levels
------------------------------

Scan shift was run on the routed top of 14:02 with the routed partition of 12:45::

    make checks-scan-shift CHECKS_TOP_DB=<routed top> CHECKS_PART_DB=<routed partition>

The final partition netlist first failed to compile, since it holds fill and decap cells that
have no model (``Unknown module type: DECAPx10_ASAP7_75t_L``). The chain tracer now leaves
them out of the netlist it writes, as it did taps. The top's chains are now grouped by clock,
and chain 16 passes from its ``hclk`` flops to its ``clk`` flops through the lockup latch
``scan_lockup_16``, which both chain tracers follow from D to Q.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - result
     - time
   * - partition, 4 chains
     - pass, 1,160 flops the longest
     - 4.4 min
   * - top, 20 chains through the four copies
     - pass, 1,315 flops the longest, 0 mismatches
     - 33.8 min

On the final databases of the rebuilt top
-----------------------------------------

The checks were run again on the partition's final database (15:58) and the top's rebuilt
final database (21:42, commit ``89a0af1``), with ``CHECKS_TOP_DB`` set to the top's
``14_final.odb`` as ``make signoff`` sets it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - scan shift (``make checks-scan-shift``)
     - pass: the partition's 4 chains, longest 1,160 flops, and the top's 20 chains through
       the top netlist and four partition netlists (5,257 top scan flops)
   * - SLVT share
     - pass: partition 16.8%, top 18.7%, whole block 17.3% of 181,059 cells
   * - partition utilization
     - pass: 51.4%
   * - channels
     - pass: spine 9.96 um
   * - flat timing
     - fail: setup -1.3 ps at SS on one min-tree endpoint; hold +5.1 ps at FF
   * - bus plan (``make checks-bus-plan``)
     - pass: 20 buses as the plan's generated table gives them
   * - port budgets (``make checks-port-budgets``)
     - fail: 11 misses on the root and result buses (pending list)
   * - key unit proof, four-state reset check
     - pass, in CI at commit ``184da94``
   * - reset stage negative case (``make checks-reset-negative``)
     - the registered stage fails ``+test=core_reset`` as expected

Fourth build
------------

``make signoff-checks`` ran on the fourth build's final databases (partition of 01:50, top of
04:02; logs in ``build/signoff_runs/checks``), after the two whole runs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - scan shift
     - pass: the partition's 4 chains and the top's 20 chains (5,257 top scan flops)
   * - four-state reset check, key unit proof
     - pass
   * - SLVT share
     - pass: partition 16.7%, top 20.1%, whole block 17.5% of 176,539 cells
   * - partition utilization
     - pass: 51.2%
   * - channels
     - failed in that run: the spine band's fillers made the spine an occupied gap, and the
       floorplan check stopped on the routed wires (finding I22). After the fix, ``make
       checks-channels`` on the same database: pass, both spine halves 9.96 um; the
       widened-spine case still fails
   * - flat timing
     - fail: setup -17.2 ps at SS on the top's scan hop to chain 16's head; hold +2.8 ps at FF
   * - bus plan
     - failed against the table of the third build; after ``make bus-plan-table`` wrote the
       table from this top, ``make checks-bus-plan`` passes (20 buses)
   * - port budgets
     - fail: the core reset of ``u_part0`` and ``u_part2``, 442.1 and 441.7 ps against
       440 ps; the root and result buses pass in all four copies

Run from an empty build
-----------------------

The project's checks ran as the last steps of ``make signoff`` at ``303ff3b``, in a clean
checkout with ``build/`` empty, on that run's final databases (logs in
``build/signoff_runs``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - flat timing
     - pass: setup +6.1 ps at SS, hold +4.4 ps at FF (shift) and +7.1 ps (functional), no
       endpoint unconstrained (record *Flat timing of both levels*)
   * - bus plan
     - failed against the fourth build's table (slack and layers of the new top); ``make
       bus-plan-table`` then wrote the table from this top, and ``make checks-bus-plan``
       passes (20 buses)
   * - port budgets
     - pass in all four copies; the core reset takes 369.4 ps of its 440 at worst
       (``u_part0``), the root bus 731.2 ps of 820
   * - scan shift
     - pass: the partition's 4 chains (4,638 flops) and the top's 20 chains (5,257 flops,
       longest 1,315)
   * - four-state reset check, key unit proof
     - pass
   * - SLVT share
     - pass: partition 16.6%, top 18.6%, whole block 17.2% of 180,869 cells
   * - partition utilization
     - pass: 51.3%
   * - channels
     - pass: both spine halves 9.96 um, the SRAM gap 2.04 um
