=================
Integration notes
=================

CLOVERDALE-TMR is handed over as one hard block, ``tmr_top``, that contains four placed
copies of the hardened partition ``tmr_part``. It sits between the work-queue engine on its
west side and the completion engine on its east side, with the fabric's AHB-Lite on its
north side. Its behaviour at the ports is given in the *CLOVERDALE-TMR interface* and its
floorplan in the *CLOVERDALE-TMR specification*, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 381.564 x 230.580 um, following the partition outline and the strip contents (see the
       specification, section Die)
   * - partition outline
     - 132.192 x 109.104 um, placed R0, MY, MX and R180
   * - signal layers
     - M1 to M7 at the top, M1 to M6 inside the partitions
   * - supply layers
     - M7, M8 and M9 straps over the whole top, M5 and M6 straps in the partitions
   * - supply nets
     - ``VDD``, ``VSS``, one domain, always on
   * - corners
     - setup at SS (0.63 V, 100 C), hold at SS, TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - macros
     - 47 SRAM macros, 11 in each partition and 3 at the top
   * - tenants
     - 24, numbered ``{partition[1:0], local[2:0]}`` with local 0 to 5. Commands to local 6
       and 7 are refused

Nothing of the chip may be routed over the block, since it uses every layer.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - clock
     - functional
     - shift
     - notes
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - core clock, enters at the centre of the south edge
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - fabric clock, asynchronous to ``clk``, south edge

Uncertainty is 35 ps for setup and 8 ps for hold on both clocks. The two clocks need no
phase relation, since every crossing between them is synchronized inside. In shift mode
both come from the tester in phase, and the one scan chain that changes clock does so
through a lockup latch (see Scan and test mode).

Each timing model gives its clock pins a ``min_clock_tree_path`` and ``max_clock_tree_path``
equal to the earliest and latest arrival at the block's own registers at that corner. For the
top, the partitions' registers count with their own insertion, which the partition model
gives. The chip's tree balances against these figures. ``make handoff-views`` writes them
from the routed databases and stops unless they agree with each model's own arcs (design
review I30). In the committed top models ``clk`` reaches the registers in 398.3 to 483.1 ps
at SS, 299.7 to 373.0 ps at TT and 242.4 to 311.1 ps at FF, rising (build on ``9a494cd``,
record *Layout after the RTL repair*).

Resets
======

``rst_n`` and ``hresetn`` are asynchronous, active low, and independent. Either can be
asserted at any time and released in any order. Each is synchronized inside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum low time
     - ports held
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``cmd_ready`` and ``evt_valid`` low from the second or third ``clk`` edge, until the
       block is ready again
   * - ``hresetn``
     - 16 ``hclk`` cycles
     - ``ahb_hreadyout`` low from the second or third ``hclk`` edge

Every port changes only in step with its clock, also when a reset asserts. Inside, ``rst_n``
clears the core reset synchronizer and, through it, the partitions' reset register, and
``hresetn`` reaches the first flop of the fabric reset synchronizer, the AHB capture
register and the register file's write enables. Those flops may take the pin in any cycle,
which the minimum low time covers. The constraints bound these paths to one period of the
reset's own clock (1,176 ps for ``rst_n``, 2,000 ps for ``hresetn``) and give them no hold
check, so the chip needs no timing relation between a reset and either clock. The one
exception is a write whose data phase ends at the very ``hclk`` edge at which ``hresetn``
falls: its register can take the new value in part, and the image then carries that value
until the reset values follow. A chip that asserts ``hresetn`` from an ``hclk`` register, or
only with the bus idle, never meets it.

After ``rst_n`` rises the block clears its memories for about 260 ``clk`` cycles before
``cmd_ready`` rises. From then on ``cmd_ready`` is high at most every other cycle.

Note that ``ahb_hreadyout`` is low in fabric reset, unlike the usual AHB-Lite convention. An
interconnect that muxes ``ahb_hready`` from the selected slave will see the bus wait until
the block leaves reset, which is harmless because the master is held in reset too.

Pins
====

The positions are the pin centres in the committed abstract of the routed top. West and
east pins are given by their y coordinate, north and south pins by their x coordinate, from
the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 18 44 10 28

   * - interface, edge
     - ports
     - layer
     - place, um
   * - commands, west
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[95:0]``
     - M4
     - y = 68.124 to 114.684, every 0.48, south of the spine line
   * - responses, west
     - ``rsp_data[15:0]``, ``rsp_valid``
     - M4
     - y = 115.644 to 123.324, every 0.48, north of the spine line
   * - events, east
     - ``evt_data[63:0]``, ``evt_ready``, ``evt_valid``
     - M6
     - y = 122.128 to 142.928, every 0.32, over the cookie macros
   * - AHB-Lite, north
     - ``ahb_*``
     - M5
     - x = 151.116 to 175.596, every 0.288, over the centre column
   * - core clock, south
     - ``clk``
     - M5
     - x = 163.356
   * - fabric clock and resets, south
     - ``hclk``, ``hresetn``, ``rst_n``
     - M5
     - x = 162.876, 162.396 and 163.836
   * - test, south
     - ``scan_in[19:0]``, ``scan_en``, ``scan_mode``, ``scan_out[19:0]``
     - M5
     - ``scan_in`` x = 152.796 to 161.916, ``scan_en`` 164.316, ``scan_mode`` 164.796,
       ``scan_out`` 165.276 to 174.396, every 0.48

Every partition pin is on M4 on the partition's east edge (in R0), between y = 2.028 um
(``clk``) and 30.444 um, on the top's 48 nm M4 grid in every orientation. Its supply pins
are on M6.

Port budgets
============

The budgets are the delays outside the block, counted from the mean clock arrival at the
block's port registers. Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 32

   * - ports
     - clock
     - input delay, ps
     - output delay, ps
     - note
   * - ``cmd_valid``, ``cmd_data``
     - ``clk``
     - 0 to 470
     -
     - the engine is close, west edge
   * - ``cmd_ready``, ``rsp_valid``, ``rsp_data``
     - ``clk``
     -
     - 0 to 470
     -
   * - ``evt_ready``
     - ``clk``
     - 0 to 530
     -
     - east edge
   * - ``evt_valid``, ``evt_data``
     - ``clk``
     -
     - 0 to 530
     -
   * - ``ahb_*`` inputs
     - ``hclk``
     - 0 to 1,000
     -
     - north edge
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``hclk``
     -
     - 0 to 1,000
     -
   * - ``rst_n``, ``hresetn``
     -
     - asynchronous
     -
     - no timing relation to either clock
   * - every port, shift mode
     - both
     - 0 to 2,000
     - 0 to 2,000
     - a fifth of the 10 ns tester period

The block's own share of each path is derived in the specification, section Port budgets.
Every port is registered inside, except that ``cmd_ready`` and ``evt_valid`` pass the reset
gate after their registers. No port is combinational to another port.

Inside the block, each partition pin faces a register of the centre column through one leg.
The split of those paths between the top and the partition is derived in the specification,
section Port budgets. In shift mode each side takes 5,000 ps. ``make handoff`` writes the
budgets, as the partition's input and output delays, to an SDC file a mode, derived from the
partition's own constraints. The generated budget tables of both levels follow.

.. include:: port_budgets.rst

Power grid
==========

The partitions have M1 and M2 rails under M5 and M6 straps and their supply pins on M6. The
top's M8 and M9 straps run over the whole die, 1.6 um wide with a strap of each rail every
5.4 um. Its M7 straps stand every 21.6 um over the strips and every 5.4 um over each
partition, and where an M7 strap crosses a partition's M6 supply pin, a via stack joins them.
The chip feeds the mesh from bumps over the block, 43.2 um apart for each rail in rows
centred on the die, and the top's sign-off reads its feed points at those bumps. The drops of
the two levels add, so the 2% static IR limit per rail is split into 1.5% at the top and 0.5%
in the partitions.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - level
     - grid and feed points
     - drop limit a rail
   * - ``tmr_part``
     - M5 0.408 um and M6 0.544 um straps every 2.7 um. Fed at 960 (VDD) and 1,000 (VSS)
       points where the top's M7 straps cross the M6 pins of P0
     - 0.5%
   * - ``tmr_top``
     - M5 0.12 um and M6 0.288 um every 5.4 um, M7 0.544 um, M8 and M9 1.6 um every 5.4 um.
       45 VDD and 40 VSS bumps of 16 um, 1,215 and 1,080 points
     - 1.5%

The drop budget per segment is derived in the specification, section Power, and the measured
power and drops are given in its section Measured results. The SRAMs have no power model, so
those figures are estimates.

Hand-off views
==============

``make handoff`` builds both levels to GDS through their own targets, which keep every
stage whose inputs are unchanged, and then writes the views of both levels into
``build/handoff``. ``make handoff-copy`` writes the views from the final databases as they
stand, without building the levels, and copies the small ones into ``handoff/`` in the
repository. Sign-off's rebuilt check then compares ``handoff/`` with ``build/handoff``. The
file ``MANIFEST`` lists every file with the target that wrote it, the commit of the tree and
its checksum.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - file, for each of ``tmr_part`` and ``tmr_top``
     - contents
     - target
   * - ``NAME.gds``
     - layout, the top merged with its four partitions
     - ``tmr_part-handoff``, ``tmr_top-final``
   * - ``NAME.lef``, committed
     - abstract with pins and obstructions (the top over M1 to M9, the partition over M1 to
       M6)
     - ``tmr_part-handoff``, ``handoff-views``
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``, committed
     - timing models at SS, TT and FF
     - ``tmr_part-handoff`` and ``tmr_top-part-typical``, ``handoff-views``
   * - ``NAME.v``
     - netlist after routing, with the scan cells and fill
     - ``tmr_part-handoff``, ``tmr_top-final``
   * - ``NAME.spef``
     - parasitics of the routed level, one file for every corner
     - ``tmr_part-handoff``, ``tmr_top-final``
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, committed
     - constraints of the two modes
     - ``tmr_part-handoff``, ``handoff-views``
   * - ``tmr_part_budget_func.sdc``, ``tmr_part_budget_shift.sdc``, committed
     - the partition's port budgets (see Port budgets)
     - ``handoff-views``

Each timing model is written in an OpenROAD session with only its own corner loaded, since
with several corners loaded the fast model takes the slow clock-to-output. The constraints
that the models are written from leave the clock ports without a driving cell, because
``write_timing_model`` would count that driver into every arc. The partition's flow
constraints already do so. The top's functional constraints drive every input, so its views
read a copy whose driving cell leaves out ``clk`` and ``hclk``. The top's models read the
partition's model of the same corner.

The kit's extraction rules hold a single model, so each level has one SPEF, extracted with
those rules and read at every corner. The SRAMs have typical Liberty only, derated by 10% in
the constraints, so models whose paths pass an SRAM are estimates for those paths. The SDC
files source the sign-off tool's clock arrival procedures for their ``-reference_pin``
budgets, so a reader needs them too.

The views in ``handoff/`` must come from the final databases of both levels. After the
final builds, ``make handoff-copy`` refreshes them, and the sign-off runs of both levels
then show them equal to the build.

Scan and test mode
==================

* 20 chains: ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` serve partition p, and bits
  [19:16] are the top's own. Shift runs at 100 MHz on both clocks.
* ``scan_en`` selects shift and is the test enable of every clock gate. ``scan_mode`` makes
  the reset pins drive the logic directly, bypassing the synchronizers, so that ATPG
  controls reset. In functional mode both are 0.
* ``scan_en`` may change only 8 or more ``clk`` cycles after its last change. The flow
  times its paths as an eight-cycle multicycle path, and the scan shift check asserts the
  rule.
* The core reset synchronizer's flops and the partitions' reset register clear
  asynchronously and are kept out of the chains. The port and fabric reset synchronizers
  are clocked and scanned.
* The top's own chains are cut from one order of its flops, ``clk`` flops first and ``hclk``
  flops last. Chain 19 changes clock once, from ``clk`` to ``hclk`` through the lockup latch
  ``scan_lockup_19``, and ends on ``hclk`` flops, so ``scan_out[19]`` is timed against
  ``hclk`` in both modes and every other ``scan_out`` against ``clk``. Every other chain
  stays in one clock.
* ASAP7's scan flop has only QN, so each chain inverts along its length. The chain list
  (order, length, inversions) changes with every placement, and the scan shift check traces
  it again from each database.

Known limits and open items
===========================

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - item
     - figure
     - run
   * - thin margins
     - the top's setup at SS and the shift-mode hold of ``scan_out[19]`` at FF, each under
       10 ps
     - record *Release runs*
   * - repeatable top build
     - three checkouts gave the same top (global route database, routed SPEF, netlist and
       views); the top's ECO may restart once on a pin without an access point, which adds
       about 15 minutes to its build
     - record *Release runs*, design review I24
   * - SRAM views
     - typical Liberty only and estimated power, so timing through an SRAM and every IR
       figure are estimates
     -

The sign-off pending list is empty. Release 1.1 (commit ``74cad5d``) passed ``make signoff
SIGNOFF_FLAGS=--release`` from an empty ``build/`` at both levels and in every project check
(record *Release runs*).
