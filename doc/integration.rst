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
   :widths: 35 65

   * - item
     - value
   * - outline
     - 379.73 x 230.58 um, following the partition outline and the strip contents (see the
       specification, section Die)
   * - signal layers
     - M1 to M7 at the top, M1 to M6 inside the partitions
   * - supply layers
     - M7, M8 and M9 straps over the whole top, M5 and M6 straps in the partitions
   * - supply nets
     - ``VDD``, ``VSS``, one domain, always on
   * - corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF
   * - cells and macros
     - 4 x 28,546 cells in the placed partitions and 44,428 in the placed top, and 47 SRAM
       macros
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
phase relation, since every crossing between them is synchronized inside. The insertion
delay of each clock and the skew at the port registers are taken from the routed block and
are not yet measured.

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
     - ``cmd_ready`` and ``evt_valid`` low at once, until the block is ready again
   * - ``hresetn``
     - 16 ``hclk`` cycles
     - ``ahb_hreadyout`` low at once while no transfer is captured

After ``rst_n`` rises the block clears its memories for about 260 ``clk`` cycles before
``cmd_ready`` rises. From then on ``cmd_ready`` is high at most every other cycle.

Note that ``ahb_hreadyout`` is low in fabric reset, unlike the usual AHB-Lite convention. An
interconnect that muxes ``ahb_hready`` from the selected slave will see the bus wait until
the block leaves reset, which is harmless because the master is held in reset too.

Port timing budgets
===================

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
   * - ``scan_*``
     - shift
     - timed at 10 ns
     - timed at 10 ns
     - shift mode only

The block's own share of each path is derived in the specification, section Port budgets.
Every port is registered inside, except that ``cmd_ready`` and ``evt_valid`` pass the reset
gate after their registers. No port is combinational to another port.

Pin sides
=========

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - edge
     - ports
     - layer
     - place
   * - west
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - M4
     - south of the spine line
   * - west
     - ``rsp_valid``, ``rsp_data``
     - M4
     - north of the spine line
   * - east
     - ``evt_valid``, ``evt_ready``, ``evt_data``
     - M6
     - from just north of the spine, over the cookie macros
   * - north
     - ``ahb_*``
     - M5
     - over the centre column
   * - south
     - ``clk``
     - M5
     - centre of the edge
   * - south
     - ``rst_n``, ``hclk``, ``hresetn``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``
     - M5
     - on both sides of ``clk``

Power
=====

* The top's straps on M7, M8 and M9 run over the whole die, and the M7 straps reach the
  partitions' M6 supply pins through via stacks. The chip feeds the mesh from bumps over
  the block. The feed points of the block's own sign-off are the bump positions given in
  its configuration.
* The static IR limit is 2% of the supply per rail inside the block, split into 1.5% for
  the top and 0.5% for the partitions. A drop outside the block comes on top.
* The SRAMs have no power model. Their share is taken as 1.5 mW per 256x64 or 2048x39 macro
  and 0.6 mW per smaller one, 38.1 mW for the 47 macros (estimates). The logic power comes
  from the workload run on the final netlist and is not yet measured.

Hand-off views
==============

The Makefile's ``views`` target builds the views of both levels from the routed
databases.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - view
     - contents
   * - GDS
     - each level's layout, the top merged with its four partitions
   * - LEF
     - abstract with pins and obstructions (the top over M1 to M9, the partition over M1 to
       M6)
   * - Liberty
     - slow and fast views of each level, each written in a session with its one corner
       loaded and from constraints without a driving cell on the clock port, so that no
       fixed input driver is counted into the arcs
   * - netlist
     - Verilog of each level after routing, with the scan cells
   * - SPEF
     - each level at each corner
   * - SDC
     - ``func`` and ``shift`` constraints of each level
   * - bus plan
     - the *Bus plan*, with each bus's route, stages and worst flat slack

Timing views that include the SRAMs rest on their typical-only Liberty, derated by 10%, and
are estimates for those paths.

Scan
====

* 20 chains: ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` serve partition p, and bits
  [19:16] are the top's own. Shift runs at 100 MHz on both clocks.
* ``scan_en`` selects shift and is the test enable of every clock gate. ``scan_mode`` makes
  the reset pins drive the logic directly, bypassing the synchronizers, so that ATPG
  controls reset. In functional mode both are 0.
* ``scan_en`` may change only 8 or more ``clk`` cycles after its last change. The flow
  times its paths as an eight-cycle multicycle path, and the scan shift check asserts the
  rule.
* The reset synchronizers' flops are asynchronous and are kept out of the chains.
* ASAP7's scan flop has only QN, so each chain inverts along its length. The chain list
  (order, length, inversions) is traced from the placed database. Each partition chain holds
  1,159 or 1,160 flops and each of the top's own four holds 1,314 or 1,315, 23,810 flops in
  all. The chains change with every placement, and the scan shift check traces the list
  again from each placed database.
