========
Bus plan
========

The long buses of CLOVERDALE-TMR run between the four partitions, the centre column and the
two strips. West-east traffic uses the 10 um spine on M4 and M6, and everything else leaves
a partition on its pin edge straight into the centre column, so no bus crosses a partition
and there are no feedthroughs. Each leg between registers is one cycle. The floorplan and the
cycle tables behind this are in the *CLOVERDALE-TMR specification*, sections Floorplan and
Pipeline and latency.

Bit counts are for ``TENANTS_PER_PART`` = 6. Every partition pin is on M4, so the partition
ends of the operation, root and result buses are on M4 and the top may take them up to M6.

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
     - worst flat slack, ps
   * - command in
     - 98
     - west edge pins to the input register in the west strip (``cmd_valid``, ``cmd_ready``
       and ``cmd_data``, whose 13 reserved bits are not used)
     - M4
     - none
     - 0
     - +110.6 / -11.8
   * - command
     - 84
     - west input register to the centre register through the spine's west half, about
       150 um
     - M4, M6
     - none
     - 1
     - +547.5 / +13.7
   * - ready control
     - 2
     - centre column to the ready register in the west strip (all partitions' ``init_done``,
       registered, and the grant stage's hold-back request, after its logic)
     - M4, M6
     - none
     - 1
     - +286.0 / +65.2
   * - operation and release, each partition
     - 57
     - op registers in the centre column to the partition's pin edge, under 20 um
       (``op_*``, ``rel_*``)
     - M4
     - none
     - 1
     - +340.2 / +42.1
   * - root, each partition
     - 182
     - partition pin edge to the min-tree, under 20 um (``root_*``, ``purge_req``,
       ``init_done``). The deadlines end in the key registers after one 28-bit subtractor
     - M4
     - none
     - 1
     - +147.9 / +26.9
   * - result, each partition
     - 46
     - partition pin edge to the centre result registers, under 20 um (``res_*``)
     - M4
     - none
     - 1
     - +304.6 / +15.3
   * - response
     - 17
     - centre result register to the response register in the west strip through the
       spine's west half, about 150 um
     - M4, M6
     - none
     - 1
     - +646.7 / +53.4
   * - response out
     - 17
     - response register in the west strip to the west edge pins
     - M4
     - none
     - 0
     - +272.6 / +121.4
   * - expiry
     - 31
     - centre result register to the cookie read register in the east logic column through
       the spine's east half, about 155 um
     - M4, M6
     - none
     - 1
     - +643.0 / +32.6
   * - cookie write
     - 45
     - centre result register to the first cookie write register in the east logic column
       through the spine's east half, about 155 um, then a second register before the macro
     - M4, M6
     - none
     - 1, then 1 in the strip
     - +526.0 / +25.9
   * - release
     - 13
     - release register in the east logic column through two spine registers to the op
       registers of the centre column
     - M4, M6
     - none
     - 3 legs
     - +792.4 / +19.1
   * - ECC and FIFO status
     - 11
     - east logic column to the status counters at the north end of the centre column
       (corrected and uncorrectable pulses, FIFO level)
     - M4, M6
     - none
     - 1
     - +318.9 / +231.8
   * - event taken
     - 1
     - ``evt_ready`` port through the output stage's handshake to the release strobe
       register in the east logic column, which frees the FIFO place a cycle later
     - M4
     - none
     - 0, port to register
     - +321.6 / +20.0
   * - event out
     - 66
     - output register in the east logic column to the east edge pins, about 56 um, over
       both cookie macros
     - M6
     - none
     - 0
     - +137.0 / +142.9
   * - AHB
     - 86
     - north edge pins to the AHB registers at the north end of the centre column
     - M5
     - none
     - 0
     - +218.1 / +10.3
   * - configuration image
     - 289
     - AHB registers to the tick, credit gate and intake, inside the centre column
     - any
     - none
     - handshake
     - not reported by bus
   * - status image
     - 261
     - tick and counters to the AHB registers, inside the centre column
     - any
     - none
     - handshake
     - not reported by bus
   * - key
     - 928
     - key registers of the min-tree to the command checks, inside the centre column
     - any
     - none
     - 1
     - +591.7 / +73.2
   * - core reset, each partition
     - 1
     - reset register beside the synchronizer to the partition's pin edge
     - M4, M6
     - none
     - 1
     - +47.2 / +142.8
   * - scan, partitions
     - 32
     - south edge pins up the centre column to the partitions' pin edges
     - M5, M7
     - none
     - 0, shift only
     - +7501.0 / +48.2 (shift)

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
     - 100
     - 27%
     - expiry, cookie write, release, ECC and FIFO status

Notes
=====

* The command carries op, tenant, deadline, cookie and handle with a valid bit. The expiry
  carries the partition, local tenant, index, generation and 14 deadline bits with a valid
  bit, and the cookie write carries tenant, index and cookie with a valid bit. The SEC-DED
  encoder sits on the cookie write leg, so 52 bits cross if placement puts it in the centre
  column. The release carries tenant and index with a valid bit.
* The four root buses bring 728 bits into the centre column, half from each side. The
  deadlines feed the key subtractors and, for a key at the floor, the granted deadline.
* The release leg has two spine registers, so a release reaches its partition 4 cycles after
  its event is taken. An arm accepted 2 or more cycles after that event then sees the index
  free, and one accepted earlier never does.
* The event taken pulse and the ready control are the two legs that start or end in logic
  rather than a register. The event taken leg was the worst path of the placed top, at
  -27.0 ps after a global route (run ``tmr_top_route_estimate``), until the grant stage took
  the release strobe from a register in the east strip. It now has a cycle of its own.
* The expiry path has 8 or 9 spare cycles and the arm path 1. A leg whose flat slack calls
  for it gets one more stage, and the latency tables of the specification change with it.
* The two images cross between ``clk`` and ``hclk`` through their handshakes. Their data
  bits are bounded to one period of the receiving clock, so their slack is read against that
  bound and not against a register stage.
* Worst flat slack is setup at SS and hold at FF in the functional mode (the scan bus in
  the shift mode), from the flat timing of both levels with extracted parasitics on the
  routed top of 14:02 and the routed partition of 12:45 (``make checks-flat-timing``, record
  *Flat timing of both levels*, table ``runs/flat_timing.csv``). The image buses are bounded
  by their handshakes and are not reported by bus. The command in leg misses hold at FF by
  11.8 ps, one of the top's open hold misses.
