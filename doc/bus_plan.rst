========
Bus plan
========

The long buses of CLOVERDALE-TMR run between the four partitions, the centre column and the
two strips. West-east traffic uses the 10 um spine on M4 and M6, and everything else leaves
a partition on its pin edge straight into the centre column, so no bus crosses a partition
and there are no feedthroughs. Every bus is registered at both ends of each leg, and each
leg is one cycle. The floorplan and the cycle counts behind this are in the
*CLOVERDALE-TMR specification*, sections Floorplan and Pipeline and latency.

Buses
=====

.. list-table::
   :header-rows: 1
   :widths: 16 8 28 8 10 12 18

   * - bus
     - bits
     - route
     - layers
     - feed-throughs
     - stages per leg
     - worst flat slack
   * - command in
     - 98
     - west edge pins to the input register in the west strip
     - M4
     - none
     - 0
     - not yet measured
   * - command
     - 84
     - west strip to the centre column through the spine's west half, about 150 um
     - M4, M6
     - none
     - 1
     - not yet measured
   * - ready control
     - 2
     - centre column to the west strip (``init_done`` of all partitions, command hold-back)
     - M4, M6
     - none
     - 1
     - not yet measured
   * - operation, each partition
     - 57
     - centre column to the partition's pin edge, under 20 um (``op_*``, ``rel_*``)
     - M4, M6
     - none
     - 1
     - not yet measured
   * - root, each partition
     - 242
     - partition pin edge to the root registers of the min-tree, under 20 um
       (``root_*``, ``purge_req``, ``init_done``)
     - M4, M6
     - none
     - 1
     - not yet measured
   * - result, each partition
     - 46
     - partition pin edge to the centre column, under 20 um (``res_*``)
     - M4, M6
     - none
     - 1
     - not yet measured
   * - response
     - 17
     - centre column to the west strip through the spine's west half, about 150 um
     - M4, M6
     - none
     - 1
     - not yet measured
   * - response out
     - 17
     - output register in the west strip to the west edge pins
     - M4
     - none
     - 0
     - not yet measured
   * - expiry
     - 31
     - centre column to the east logic column through the spine's east half, about 155 um
     - M4, M6
     - none
     - 1
     - not yet measured
   * - cookie write
     - 45
     - centre column to the east logic column through the spine's east half, about 155 um
     - M4, M6
     - none
     - 1
     - not yet measured
   * - release and ECC
     - 15
     - east logic column to the centre column through the spine's east half, about 155 um
     - M4, M6
     - none
     - 1
     - not yet measured
   * - event out
     - 66
     - output register in the east logic column to the east edge pins, about 56 um, over
       both cookie macros
     - M6
     - none
     - 0
     - not yet measured
   * - AHB
     - 86
     - north edge pins to the AHB registers at the north end of the centre column
     - M5
     - none
     - 0
     - not yet measured
   * - configuration image
     - 289
     - AHB registers to the tick, credit gate and intake, inside the centre column
     - any
     - none
     - handshake
     - not yet measured
   * - status image
     - 261
     - tick and counters to the AHB registers, inside the centre column
     - any
     - none
     - handshake
     - not yet measured
   * - core reset, each partition
     - 1
     - reset synchronizer to the partition's pin edge
     - M4, M6
     - none
     - up to 2
     - not yet measured
   * - scan, partitions
     - 32
     - south edge pins up the centre column to the partitions' pin edges
     - M5, M7
     - none
     - 0, shift only
     - not yet measured

Spine use
=========

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - half
     - bits
     - of 364 tracks
     - buses
   * - west
     - 103
     - 28%
     - command, ready control, response
   * - east
     - 91
     - 25%
     - expiry, cookie write, release and ECC

Notes
=====

* The bit counts follow the field lists. The command carries op, tenant, deadline, cookie
  and handle with a valid bit. The expiry carries the handle and 14 deadline bits with a
  valid bit, and the cookie write carries tenant, index and cookie with a valid bit. The
  release carries tenant and index with a valid bit, plus one pulse each for corrected and
  uncorrectable cookies.
* The four root buses bring 968 bits into the centre column, half from each side. They end
  in flops next to the pin edges, so the min-tree starts from registers.
* The expiry path has 6 spare cycles and the arm path 1. A leg whose flat slack calls for it
  gets one more stage, and the latency tables of the specification change with it.
* The two images cross between ``clk`` and ``hclk`` through their handshakes. Their data
  bits are bounded to one period of the receiving clock, so their slack is read against that
  bound and not against a register stage.
* Worst flat slack is read from flat timing of both levels with extracted parasitics, at SS
  for setup and at FF for hold, once the top is routed.
